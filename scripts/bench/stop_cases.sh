#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
tree=${1:-build/compact_eco3/src}
tests="stop_in_flight stop_late"

# KIT AND TOOLS
: "${PDK_ROOT:?STOP CASES FAIL: PDK_ROOT is not set}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for model in $models; do
    [ -f "$model" ] || { echo "STOP CASES FAIL: no model $model"; exit 2; }
done
command -v verilator >/dev/null || { echo "STOP CASES FAIL: verilator not found"; exit 2; }
[ -f "$tree/rtl/files.f" ] || { echo "STOP CASES FAIL: no rtl/files.f in $tree"; exit 2; }

name=$(echo "$tree" | sed -E 's|^build/||; s|/src/?$||; s|/|_|g')
work=build/stop_cases/$name
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

sources=""
while read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    sources="$sources $tree/$line"
done < "$tree/rtl/files.f"

# BUILD
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL --top-module ce_stop_cases_tb --Mdir "$work/obj" -o bench \
    $models $sources tb/ce_stop_cases_tb.sv > "$work/build.log" 2>&1 \
    || { echo "STOP CASES FAIL: build failed, see $work/build.log"; exit 2; }

# RUNS
# Both tests run side by side, one thread each.
for test in $tests; do
    "$work/obj/bench" +test=$test > "$work/$test.log" 2>&1 &
    echo $! > "$work/$test.pid"
done
status=0
for test in $tests; do
    code=0
    wait "$(cat "$work/$test.pid")" || code=$?
    grep -E '^(PASS|FAIL) ' "$work/$test.log" || true
    if [ $code -eq 0 ] && grep -q "^STOP CASES PASS $test\$" "$work/$test.log"; then
        echo "stop cases $name $test: PASS"
    else
        echo "stop cases $name $test: FAIL (exit $code), see $work/$test.log"
        status=1
    fi
done
echo "stop cases $name: $([ $status -eq 0 ] && echo PASS || echo FAIL) in $(( $(date +%s) - start )) s"
exit $status
