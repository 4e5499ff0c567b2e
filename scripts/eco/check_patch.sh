#!/bin/bash
set -u
out=${1:-build/eco_patch_check}
cases=tests/cases/eco_patch
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p $out

fail() { echo "netlist patch check: $*"; exit 1; }
for tool in yosys openroad z3 python3; do
    command -v $tool > /dev/null || fail "no $tool"
done

# SYNTHESIS WITH THE KIT
for design in base patched; do
    yosys -q -l $out/synth_$design.log -p "
        read_liberty -lib $lib
        read_verilog -sv $cases/$design.sv
        synth -top eco_small -flatten -run :fine
        synth -top eco_small -run fine:check -noabc
        splitnets
        rename -wire t:*DFF*
        dfflibmap -liberty $lib -dont_use sg13g2_sdf* -dont_use sg13g2_dfrbp_2
        abc -liberty $lib -dont_use sg13g2_sdf* -dont_use sg13g2_dlygate* -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1
        hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
        opt_clean -purge
        write_verilog -noattr -noexpr -nohex -nodec $out/$design.v" || fail "synthesis of $design failed"
done

# PATCH
python3 scripts/eco/patch.py --database $out/base.v --patched $out/patched.v --revision eco1 \
    --edits $out/edits.tcl --summary $out/summary.txt --work $out/work --ignore-ports > $out/patch.log 2>&1 \
    || { tail -5 $out/patch.log; fail "the patch engine failed"; }

# The engine's own guard: with 64 patterns and no refinement the solver must refuse the targets.
if python3 scripts/eco/patch.py --database $out/base.v --patched $out/patched.v --revision eco1 \
    --edits $out/edits_unproved.tcl --summary $out/summary_unproved.txt --work $out/work --ignore-ports \
    --words 1 --refinements 1 > $out/patch_unproved.log 2>&1; then
    fail "the engine passed a patch from 64 patterns without refinement"
fi
echo "netlist patch check: the engine refuses targets that its proof contradicts"

# A wrong edit: the last rewired database pin keeps its old net.
last=$(grep -n '^eco_connect {[^e]' $out/edits.tcl | tail -1 | cut -d: -f1)
[ -n "$last" ] || fail "the edit rewires no database pin"
sed "${last}d" $out/edits.tcl > $out/edits_wrong.tcl

# APPLY IN OPENROAD AND PROVE WITH YOSYS
prove() {
    local edits=$1 name=$2
    cat > $out/apply_$name.tcl <<TCL
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $lib
read_verilog $out/base.v
link_design eco_small
source scripts/eco/edit_stub.tcl
source $edits
write_verilog $out/edited_$name.v
TCL
    openroad -no_init -exit -threads 4 $out/apply_$name.tcl > $out/apply_$name.log 2>&1 \
        || { tail -5 $out/apply_$name.log; fail "OpenROAD could not apply $edits"; }
    # New registers take the name of their patched twin, so that the proof pairs them. Net
    # names that synthesis made up are hidden, since they mean nothing across the two netlists.
    local renames=""
    for register in $(sed -n 's/^eco_new_register {\([^}]*\)}.*/\1/p' $edits); do
        local q=$(sed -n "s/^eco_connect {$register} Q {\([^}]*\)}/\1/p" $edits)
        renames="$renames rename $q ${q#eco1_};"
    done
    yosys -q -l $out/equiv_$name.log -p "
        read_liberty -ignore_miss_func $lib
        read_verilog $out/patched.v
        rename eco_small gold
        read_verilog $out/edited_$name.v
        rename eco_small gate
        cd gate; $renames cd ..
        flatten; async2sync; opt_clean
        rename -hide gold/w:_* gold/w:*.* gate/w:_* gate/w:*.* gate/w:eco1_*
        equiv_make gold gate equiv
        hierarchy -top equiv
        equiv_simple -seq 4
        equiv_induct -seq 4
        equiv_status -assert" > /dev/null 2>&1
}

prove $out/edits.tcl right || fail "the edited netlist is not equivalent to the patched one ($out/equiv_right.log)"
echo "netlist patch check: the edit gives a netlist equivalent to the patched one"
if prove $out/edits_wrong.tcl wrong; then
    fail "the proof passed a wrong edit"
fi
echo "netlist patch check: the wrong edit is caught"
grep -E '^(targets|cells added|cells removed|guard)' $out/summary.txt
