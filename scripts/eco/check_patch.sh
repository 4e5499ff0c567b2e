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

# APPLY IN OPENROAD
apply() {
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
}

# PROVE WITH YOSYS
prove() {
    local edits=$1 name=$2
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

# TIED RESETS
# A new register whose patched twin has its reset tied high must have its reset on a tie
# cell too. A logic net that is always 1 passes the proof but can glitch the reset.
tied() {
    python3 - $out/patched.v $out/edited_$1.v <<'PYTHON'
import re
import sys


def cells(path):
    text = open(path).read()
    found = {}
    for master, name, body in re.findall(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        found[name] = (master, dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body)))
    return found


def tie_nets(found):
    return {pins['L_HI'] for master, pins in found.values() if master == 'sg13g2_tiehi'}


patched, edited = cells(sys.argv[1]), cells(sys.argv[2])
patched_ties, edited_ties = tie_nets(patched), tie_nets(edited)
twins = {pins['Q']: pins for master, pins in patched.values() if 'RESET_B' in pins}
checked, untied = 0, []
for name, (master, pins) in sorted(edited.items()):
    if not name.startswith('eco1_') or 'RESET_B' not in pins:
        continue
    twin = twins.get(pins['Q'].removeprefix('eco1_'))
    if twin is None:
        print(f'no patched twin for {name}')
        sys.exit(2)
    if twin['RESET_B'] in patched_ties:
        checked += 1
        if pins['RESET_B'] not in edited_ties:
            untied.append(f'{name} has RESET_B on {pins["RESET_B"]}')
if not checked:
    print('no new register with a tied reset')
    sys.exit(2)
if untied:
    print('\n'.join(untied))
    sys.exit(1)
PYTHON
}

apply $out/edits.tcl right
prove $out/edits.tcl right || fail "the edited netlist is not equivalent to the patched one ($out/equiv_right.log)"
echo "netlist patch check: the edit gives a netlist equivalent to the patched one"
tied right || fail "a new register's reset is not on a tie cell"
echo "netlist patch check: the reset pins of new registers without reset are on tie cells"

apply $out/edits_wrong.tcl wrong
if prove $out/edits_wrong.tcl wrong; then
    fail "the proof passed a wrong edit"
fi
echo "netlist patch check: the wrong edit is caught"

# An untied edit moves the new register's reset from its tie to the base's logic net that is
# always 1. The proof cannot see this edit, because that net is constant in function.
sed 's/^\(eco_connect {[^}]*} RESET_B\) {eco1_net_tie_[0-9]*}$/\1 {always_high}/' $out/edits.tcl > $out/edits_untied.tcl
cmp -s $out/edits.tcl $out/edits_untied.tcl && fail "the edit ties no reset pin of a new register"

apply $out/edits_untied.tcl untied
untied=$(tied untied)
[ $? -eq 1 ] && [[ $untied == *"RESET_B on always_high"* ]] || fail "a reset on a logic net passed: $untied"
echo "netlist patch check: a tied reset moved to a logic net is caught"
grep -E '^(targets|cells added|cells removed|guard)' $out/summary.txt
