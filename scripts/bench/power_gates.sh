#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
mutants=0
tree=""
while [ $# -gt 0 ]; do
    case "$1" in
        --mutants) mutants=1; shift ;;
        -*) echo "usage: $0 [--mutants] [TREE]"; exit 2 ;;
        *) tree=$1; shift ;;
    esac
done
tree_name=${tree:-build/compact_lp/src}
tree=$(cd "$tree_name" 2>/dev/null && pwd) || { echo "POWER GATES FAIL: no tree $tree_name"; exit 2; }
root=$(pwd)

# KIT AND TOOLS
: "${PDK_ROOT:?POWER GATES FAIL: PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=""
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist; do
    [ -f "$sram/$macro.v" ] || { echo "POWER GATES FAIL: no model $sram/$macro.v"; exit 2; }
    models="$models $sram/$macro.v"
done
models="$models $root/scripts/scan/sg13g2_slgcp_1.v"
command -v verilator >/dev/null || { echo "POWER GATES FAIL: verilator not found"; exit 2; }
for file in rtl/files.f rtl/ce_tail_conv.sv tb/rovereto_ce_tb.sv; do
    [ -f "$tree/$file" ] || { echo "POWER GATES FAIL: $tree has no $file"; exit 2; }
done
grep -q 'tap_load' "$tree/rtl/ce_tail_conv.sv" || { echo "POWER GATES FAIL: $tree has no tap stage gates"; exit 2; }

# Runs are kept by tree, so build/compact_lp/src runs in build/power_gates/compact_lp.
work_root=$root/build/power_gates/$(basename "${tree%/src}")
mkdir -p "$work_root"
start=$(date +%s)

# The C++ is built without optimization, which saves about 45 s a build and costs about 11 s a
# workload run.
build_bench() {
    local rtl=$1 work=$2
    local sources=""
    while read -r line; do
        case "$line" in ''|'#'*) continue ;; esac
        sources="$sources $rtl/${line#rtl/}"
    done < "$rtl/files.f"
    rm -rf "$work/obj"
    mkdir -p "$work"
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$work/obj" --top-module rovereto_ce_tb -o bench \
        $models $sources "$tree/tb/rovereto_ce_tb.sv" "$root/tb/ce_power_gates.sv" \
        > "$work/build.log" 2>&1
}

# The bench opens its cases relative to the tree. Every variable starts at zero, so that the
# macro's power-up word and the tap stages agree until the first read, as two X values do in
# a four-state simulator. The error limit lets a run go on past the first violation, so that
# the summary and every gate's count are printed.
run_test() {
    local work=$1 test=$2
    (cd "$tree" && "$work/obj/bench" +verilator+seed+1 +verilator+rand+reset+0 +verilator+error+limit+1000000 \
        +test="$test" +period_ns=8.2672) > "$work/run_$test.log" 2>&1
}

# RTL OF THE TREE
status=0
work=$work_root/rtl
rm -rf "$work"
build_bench "$tree/rtl" "$work" || { echo "POWER GATES FAIL: the bench does not build, see $work/build.log"; exit 1; }
for test in workload few_taps core_reset; do
    test_start=$(date +%s)
    run_status=0
    run_test "$work" $test || run_status=$?
    log=$work/run_$test.log
    summary=$(grep '^POWER GATES \(PASS\|FAIL\):' "$log" || true)
    grep 'POWER GATES FAIL' "$log" | grep -v '^POWER GATES FAIL:' | head -8 || true
    if [ $run_status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && [ -n "$summary" ] \
        && ! grep -q 'POWER GATES FAIL' "$log"; then
        echo "power-gates $test: PASS in $(( $(date +%s) - test_start )) s, ${summary#POWER GATES PASS: }"
    else
        echo "power-gates $test: FAIL (exit $run_status), ${summary:-no summary}, see $log"
        status=1
    fi
done

# MUTANTS
# Each mutant changes one gate enable in a scratch copy of the RTL and must trip that gate's
# check. The early mutants rewrite the enable shift so that one stage loads on the same edge
# as the stage ahead of it (stage 3 on the capture edge itself). The late mutant loads stage 3
# with stage 4. The last mutant holds every gate on, which is the ungated design, so only the
# count of checked edges can catch it.
load_line='tap_load <= {tap_load[2:0], table_read_1};'
mutant_names=(early_tap_3 early_tap_4 early_tap_5 early_tap_6 late_tap_3 always_on)
declare -A mutant_from mutant_to mutant_expect
mutant_from[early_tap_3]=$load_line
mutant_to[early_tap_3]='tap_load <= {tap_load[2:0], table_read};'
mutant_expect[early_tap_3]='POWER GATES FAIL tap_3:'
mutant_from[early_tap_4]=$load_line
mutant_to[early_tap_4]='tap_load <= {tap_load[2:1], table_read_1, table_read_1};'
mutant_expect[early_tap_4]='POWER GATES FAIL tap_4:'
mutant_from[early_tap_5]=$load_line
mutant_to[early_tap_5]='tap_load <= {tap_load[2], tap_load[0], tap_load[0], table_read_1};'
mutant_expect[early_tap_5]='POWER GATES FAIL tap_5:'
mutant_from[early_tap_6]=$load_line
mutant_to[early_tap_6]='tap_load <= {tap_load[1], tap_load[1:0], table_read_1};'
mutant_expect[early_tap_6]='POWER GATES FAIL tap_6:'
mutant_from[late_tap_3]='if (tap_load[0]) tap_3 <= table_rdata[41:10];'
mutant_to[late_tap_3]='if (tap_load[1]) tap_3 <= table_rdata[41:10];'
mutant_expect[late_tap_3]='POWER GATES FAIL tap_3:'
mutant_from[always_on]='logic [3:0] tap_load;'$'\n'$load_line
mutant_to[always_on]="logic [3:0] tap_load = '1;"$'\n'"tap_load <= '1;"
mutant_expect[always_on]='POWER GATES FAIL: 0 edges off checked for tap_3, 0 for tap_4, 0 for tap_5, 0 for tap_6;'

if [ $mutants -eq 1 ]; then
    for name in "${mutant_names[@]}"; do
        mutant_start=$(date +%s)
        work=$work_root/mutant_$name
        rm -rf "$work"
        mkdir -p "$work"
        cp -r "$tree/rtl" "$work/rtl"

        # A mutant is applied line by line, and each line must match exactly once.
        mapfile -t from_lines <<< "${mutant_from[$name]}"
        mapfile -t to_lines <<< "${mutant_to[$name]}"
        for index in "${!from_lines[@]}"; do
            FROM=${from_lines[$index]} TO=${to_lines[$index]} perl -0777 -i -pe \
                '$count = () = /\Q$ENV{FROM}\E/g; die "matches $count times\n" if $count != 1; s/\Q$ENV{FROM}\E/$ENV{TO}/' \
                "$work/rtl/ce_tail_conv.sv" 2> "$work/apply.log" \
                || { echo "POWER GATES FAIL: mutant $name does not apply ($(cat "$work/apply.log"))"; status=1; continue 2; }
        done
        diff "$tree/rtl/ce_tail_conv.sv" "$work/rtl/ce_tail_conv.sv" > "$work/mutant.diff" || true
        build_bench "$work/rtl" "$work" \
            || { echo "POWER GATES FAIL: mutant $name does not build, see $work/build.log"; status=1; continue; }
        run_status=0
        run_test "$work" workload || run_status=$?
        log=$work/run_workload.log
        grep -q '^test workload' "$log" || { echo "POWER GATES FAIL: mutant $name did not run, see $log"; status=1; continue; }

        gates=""
        for stage in 3 4 5 6; do
            count=$(grep -c "POWER GATES FAIL tap_$stage:" "$log" || true)
            [ "$count" -eq 0 ] || gates="$gates tap_$stage"
        done
        bench=FAIL
        grep -qx 'BENCH PASS' "$log" && bench=PASS
        elapsed=$(( $(date +%s) - mutant_start ))
        if grep -qF "${mutant_expect[$name]}" "$log"; then
            echo "mutant $name: killed in $elapsed s, gate checks failed:${gates:- none}, bench $bench (exit $run_status)"
        else
            echo "mutant $name: SURVIVED in $elapsed s, gate checks failed:${gates:- none}, bench $bench, see $log"
            status=1
        fi
    done
fi

elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
    echo "power-gates: PASS in ${elapsed} s"
    exit 0
fi
echo "power-gates: FAIL in ${elapsed} s"
exit 1
