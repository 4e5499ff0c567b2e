#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || { echo "usage: $0 TREE"; exit 2; }
tree=$1
tests="core_reset_during_read reg_reset_during_transfer reset_recovery write_in_flight"

# KIT AND TOOLS
[ -n "${PDK_ROOT:-}" ] || { echo "RESET CROSS FAIL: PDK_ROOT is not set"; exit 2; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for model in $models; do
    [ -f "$model" ] || { echo "RESET CROSS FAIL: no model $model"; exit 2; }
done
command -v verilator >/dev/null || { echo "RESET CROSS FAIL: verilator not found"; exit 2; }
[ -f tb/ce_reset_cross_tb.sv ] || { echo "RESET CROSS FAIL: no tb/ce_reset_cross_tb.sv"; exit 2; }
[ -f "$tree/rtl/files.f" ] || { echo "RESET CROSS FAIL: no rtl/files.f in $tree"; exit 2; }

name=$(echo "$tree" | sed -E 's|^build/||; s|/src/?$||; s|/|_|g')
work=build/reset_cross/$name
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

sources=""
while read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    [ -f "$tree/$line" ] || { echo "RESET CROSS FAIL: no $tree/$line"; exit 2; }
    sources="$sources $tree/$line"
done < "$tree/rtl/files.f"

# BUILD
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL --top-module ce_reset_cross_tb --Mdir "$work/obj" -o bench \
    $models $sources tb/ce_reset_cross_tb.sv > "$work/build.log" 2>&1 \
    || { echo "RESET CROSS FAIL: build failed, see $work/build.log"; exit 2; }

# RUNS
# The tests run side by side, one thread each.
for test in $tests; do
    "$work/obj/bench" +test=$test > "$work/$test.log" 2>&1 &
    echo $! > "$work/$test.pid"
done
status=0
for test in $tests; do
    code=0
    wait "$(cat "$work/$test.pid")" || code=$?
    grep -E '^FAIL ' "$work/$test.log" | head -n 20 || true
    if [ $code -eq 0 ] && grep -q "^RESET CROSS PASS $test\$" "$work/$test.log"; then
        echo "reset cross $name $test: PASS"
    else
        echo "reset cross $name $test: FAIL (exit $code), see $work/$test.log"
        status=1
    fi
done
echo "reset cross $name: $([ $status -eq 0 ] && echo PASS || echo FAIL) in $(( $(date +%s) - start )) s"
exit $status
