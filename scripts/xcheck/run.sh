#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
patch_files=()
netlist=""
name=""
run_args=""
suffix=""
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) patch_files+=("$2"); shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --name) name=$2; shift 2 ;;
        --frame) run_args=+frame; suffix=_frame; shift ;;
        *) echo "usage: $0 [--patch FILE ... | --netlist FILE] [--frame] [--name NAME]"; exit 2 ;;
    esac
done

# KIT
: "${PDK_ROOT:?XCHECK FAIL: PDK_ROOT is not set}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_models=$kit/sg13g2_stdcell/verilog
sram_models=$kit/sg13g2_sram/verilog
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"
for tool in yosys iverilog vvp; do
    command -v $tool >/dev/null || { echo "XCHECK FAIL: $tool not found"; exit 2; }
done

if [ -z "$name" ]; then
    if [ -n "$netlist" ]; then name=$(basename "$netlist" .v)
    elif [ ${#patch_files[@]} -gt 0 ]; then name=$(basename "${patch_files[-1]}" .patch)
    else name=rtl
    fi
fi
name=$name$suffix
work=build/checks/xcheck/$name
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

sram_files=""
for macro in $macros; do sram_files="$sram_files $sram_models/$macro.v"; done
sram_files="$sram_files $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

if [ -z "$netlist" ]; then
    # RTL COPY
    rtl_root=.
    # Patches apply in the order given, as a revision's do on the one before it.
    if [ ${#patch_files[@]} -gt 0 ]; then
        rtl_root=$work/tree
        mkdir -p "$rtl_root"
        cp -r rtl "$rtl_root/"
        for patch_file in "${patch_files[@]}"; do
            patch -s -p1 -d "$rtl_root" < "$patch_file" || { echo "XCHECK FAIL: $patch_file does not apply"; exit 2; }
        done
    fi
    sources=""
    while read -r line; do
        case "$line" in ''|'#'*) continue ;; esac
        sources="$sources $rtl_root/$line"
    done < rtl/files.f

    # ELABORATION
    # Icarus 13 rejects some of the RTL's SystemVerilog (whole unpacked arrays
    # in nonblocking assignments among it), so it runs on the design as
    # elaborated by the synthesis front end, before any optimization. Its
    # multiplexers pass an unknown select on as X, where the RTL's if would
    # take the else branch, so this is the stricter of the two.
    {
        echo "read_liberty -lib $cell_lib"
        for macro in $macros; do
            echo "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
        done
        echo "read_slang --compat=vcs --ignore-assertions --keep-hierarchy --top rovereto_ce $sources"
        echo "hierarchy -check -top rovereto_ce"
        echo "bwmuxmap"
        echo "write_verilog -noattr $work/design.v"
    } > "$work/elaborate.ys"
    yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys" >/dev/null \
        || { echo "XCHECK FAIL: elaboration failed, see $work/elaborate.log"; exit 1; }
    design=$work/design.v
    cells=$cell_models/sg13g2_stdcell.v
else
    [ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 2; }
    design=$netlist

    # The kit's flops update Q in the same step as the clock edge, so a flop
    # behind a clock gate would see its neighbours' new values. A run-time copy
    # of the models gives every flop and latch output 0.1 ns of delay.
    cells=$work/sg13g2_stdcell_delayed.v
    sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
        "$cell_models/sg13g2_stdcell.v" > "$cells"
    grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$cells" || { echo "XCHECK FAIL: no flop output found in the cell models"; exit 2; }
fi

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -o "$work/sim.vvp" -s xcheck_tb \
    scripts/xcheck/xcheck_tb.sv "$design" $sram_files "$cell_models/sg13g2_udp.v" "$cells" \
    > "$work/compile.log" 2>&1 || { echo "XCHECK FAIL: compile failed, see $work/compile.log"; exit 1; }

status=0
vvp -n "$work/sim.vvp" $run_args > "$work/sim.log" 2>&1 || status=$?
grep '^XCHECK' "$work/sim.log" || true
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -qx 'XCHECK PASS' "$work/sim.log"; then
    echo "xcheck $name: PASS in ${elapsed} s"
    exit 0
fi
echo "xcheck $name: FAIL in ${elapsed} s (vvp exit $status), see $work/sim.log"
exit 1
