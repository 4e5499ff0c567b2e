#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
odb=build/flow/place.odb
report=build/flow/reports/scan_chains.rpt
fault=""
name=""
overrides=""
while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        --expect) overrides="$overrides $2"; shift 2 ;;
        --name) name=$2; shift 2 ;;
        *) echo "usage: $0 [--odb FILE] [--report FILE] [--fault TCL] [--expect CHAIN:[+-]LENGTH] [--name NAME]"; exit 2 ;;
    esac
done

: "${PDK_ROOT:?SCAN FAIL: PDK_ROOT is not set}"
for tool in openroad yosys verilator; do
    command -v $tool >/dev/null || { echo "SCAN FAIL: $tool not found"; exit 2; }
done
[ -f "$odb" ] || { echo "SCAN FAIL: no database $odb"; exit 2; }
[ -f "$report" ] || { echo "SCAN FAIL: no chain report $report"; exit 2; }
[ -z "$fault" ] || [ -f "$fault" ] || { echo "SCAN FAIL: no fault script $fault"; exit 2; }

if [ -z "$name" ]; then
    name=$(basename "$odb" .odb)
    [ -z "$fault" ] || name=$(basename "$fault" .tcl)
fi
work=build/checks/scan/$name
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# EXPECTED CHAINS
# Chains 0 to 7 shift on clk_core and chain 8 on clk_reg.
declare -A expected
while read -r word chain domain count unit rest; do
    [ "$word" = chain ] || { echo "SCAN FAIL: unparsed line in $report: $word $chain $domain $count $unit $rest"; exit 1; }
    want=clk_core
    [ "$chain" -lt 8 ] || want=clk_reg
    [ "$domain" = "$want" ] || { echo "SCAN FAIL: chain $chain is on $domain, the testbench shifts it on $want"; exit 1; }
    expected[$chain]=$count
done < "$report"
[ ${#expected[@]} -eq 9 ] || { echo "SCAN FAIL: $report lists ${#expected[@]} chains, 9 expected"; exit 1; }
# An override such as 3:+1 moves the report's length, and 3:862 replaces it.
for override in $overrides; do
    chain=${override%%:*}
    value=${override##*:}
    case "$value" in
        [+-]*) expected[$chain]=$(( ${expected[$chain]} $value )) ;;
        *) expected[$chain]=$value ;;
    esac
done

# NETLIST AND TRACE
SCAN_ODB=$odb SCAN_WORK=$work SCAN_FAULT=$fault \
    openroad -no_init -exit scripts/scan/trace_chains.tcl > "$work/trace.log" 2>&1 \
    || { echo "SCAN FAIL: the netlist was not written, see $work/trace.log"; exit 1; }
grep '^SCAN' "$work/trace.log" || true
problems=0
while read -r chain count inversions state first last; do
    if [ "$count" != "${expected[$chain]}" ] || [ "$inversions" != 0 ] || [ "$state" != closed ]; then
        echo "SCAN: chain $chain: traced $count flops ($state, $inversions inversions), expected ${expected[$chain]}"
        problems=$((problems + 1))
    fi
done < "$work/chains.txt"
[ "$(wc -l < "$work/chains.txt")" -eq 9 ] || { echo "SCAN: the database has $(wc -l < "$work/chains.txt") chains"; problems=$((problems + 1)); }

# CELL MODELS
# Two-state models from the kit's Liberty, and the clock gate's stand-in.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" > /dev/null \
    || { echo "SCAN FAIL: no cell models, see $work/cells.log"; exit 1; }
sram=$kit/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# SIMULATION
verilator --binary --timing -j "$(nproc)" --top-module scan_tb -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --Mdir "$work/obj" -o scan_sim \
    scripts/scan/scan_tb.sv "$work/netlist.v" "$work/cells.v" scripts/scan/sg13g2_slgcp_1.v $macros \
    > "$work/build.log" 2>&1 || { echo "SCAN FAIL: Verilator build failed, see $work/build.log"; exit 1; }

args=""
for chain in "${!expected[@]}"; do args="$args +length$chain=${expected[$chain]}"; done
status=0
"$work/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+7 $args > "$work/sim.log" 2>&1 || status=$?
grep '^SCAN' "$work/sim.log" || true
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && [ $problems -eq 0 ] && grep -q '^SCAN PASS' "$work/sim.log"; then
    echo "scan $name: PASS in ${elapsed} s"
    exit 0
fi
echo "scan $name: FAIL in ${elapsed} s ($problems trace problems, simulation exit $status), see $work"
exit 1
