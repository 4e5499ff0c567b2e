#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
if [ $# -ne 4 ]; then
    echo "usage: $0 NAME START_FLOW_DIR EDIT_FILE OUT_FLOW_DIR"
    exit 2
fi
name=$1
start=$2
edits=$3
out=$4
for file in "$start/final.odb" "$start/final.gds" "$start/final.spef" "$edits"; do
    [ -f "$file" ] || { echo "ECO FAIL: no file $file"; exit 2; }
done
: "${FLOW_HOME:?ECO FAIL: FLOW_HOME is not set}"
: "${PDK_ROOT:?ECO FAIL: PDK_ROOT is not set}"

root=$PWD
rm -rf "$out"
mkdir -p "$out/logs" "$out/reports"
out=$(cd "$out" && pwd)
export ECO_NAME=$name ECO_DIR=$out ECO_EDITS=$edits ECO_START_ODB=$start/final.odb ECO_THREADS=${ECO_THREADS:-8}

step() {
    local log=$1
    shift
    local begin=$SECONDS
    if ! "$@" > "$out/logs/$log.log" 2>&1; then
        tail -20 "$out/logs/$log.log"
        echo "ECO FAIL: step $log, see $out/logs/$log.log"
        exit 1
    fi
    echo "$name: $log in $((SECONDS - begin)) s"
}
openroad_step() {
    local log=$1
    shift
    step "$log" openroad -no_init -exit -threads "$ECO_THREADS" "$@"
}

# TIMING OF THE START
ECO_TIMING_ODB=$start/final.odb ECO_TIMING_SPEF=$start/final.spef ECO_TIMING_TAG=before \
    openroad_step timing_before scripts/eco/eco_timing.tcl

# EDIT, ROUTE OF THE CHANGED NETS, SPLICE
openroad_step edit scripts/eco/metal_edit.tcl
openroad_step route scripts/eco/metal_route.tcl
step splice python3 scripts/eco/metal_splice.py --patched "$out/patched.def" --routed "$out/routed_changed.def" \
    --changed "$out/changed_nets.txt" --violations "$out/reports/route_drc.rpt" \
    --out "$out/final.def" --report "$out/reports/route_nets.rpt"
rm -f "$out/patched.def" "$out/routed_changed.def"
openroad_step finish scripts/eco/metal_finish.tcl

# EXTRACTED TIMING
EXTRACT_ODB=$out/final.odb EXTRACT_SPEF=$out/final.spef openroad_step extract flow/scripts/extract.tcl
ECO_TIMING_ODB=$out/final.odb ECO_TIMING_SPEF=$out/final.spef ECO_TIMING_TAG=after \
    ECO_TOUCHED=$out/eco_touched.tcl ECO_REPAIR=0 openroad_step timing_after scripts/eco/eco_timing.tcl

# GDS AND MASKS
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
gds=$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
for master in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    lefs="$lefs $kit/sg13g2_sram/lef/$master.lef"
    gds="$gds $kit/sg13g2_sram/gds/$master.gds"
done
step gds klayout -zz -r flow/scripts/gds.py -rd in_def="$out/final.def" -rd out="$out/final.gds" -rd top=rovereto_ce \
    -rd tech="$platform/sg13g2.lyt" -rd layer_map="$platform/sg13g2.map" -rd lefs="$lefs" -rd gds="$gds"
step masks klayout -zz -r scripts/eco/mask_diff.py -rd before="$start/final.gds" -rd after="$out/final.gds" \
    -rd layer_map="$platform/sg13g2.map" -rd report="$out/reports/masks.rpt"

# VIEWS
# The base's view script reads and writes build/flow. It runs here in a folder of its own where
# build/flow is this revision's folder, so that it is used unchanged.
run=$out/views_run
rm -rf "$run"
mkdir -p "$run/build" "$out/views"
ln -s "$root/flow" "$run/flow"
ln -s "$out" "$run/build/flow"
cp "$out/final.gds" "$out/views/rovereto_ce.gds"
for view in abstract func shift slow typ fast; do
    (cd "$run" && VIEW=$view openroad_step views_$view flow/scripts/views.tcl)
done
rm -rf "$run"

cat "$out/reports/eco_cells.rpt" "$out/reports/route_nets.rpt" "$out/reports/masks.rpt"
grep -h '' "$out/reports/before_timing.rpt" | sed 's/^/before /'
grep -h '' "$out/reports/after_timing.rpt" | sed 's/^/after /'
head -2 "$out/reports/after_touched.rpt"
