#!/bin/bash
set -u
out=${1:-build/spare_map_check}
cases=tests/cases/eco_patch
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rm -rf $out
mkdir -p $out

fail() { echo "spare map check: $*"; exit 1; }
for tool in yosys openroad python3; do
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

# SPARE CELLS
# Eight sets of the derivative's spare kinds, inputs tied low and flop resets high, on a grid
# beside the design's cells, which are spread on rows so that the mapping has distances to go by.
cat > $out/spares.tcl <<TCL
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $lib
read_verilog $out/base.v
link_design eco_small
set block [ord::get_db_block]
set db [ord::get_db]
set index 0
foreach inst [\$block getInsts] {
    \$inst setLocation [expr {(\$index % 12) * 10000}] [expr {(\$index / 12) * 3780}]
    \$inst setPlacementStatus PLACED
    incr index
}
set low [odb::dbInst_create \$block [\$db findMaster sg13g2_tielo] spare_small_tie_low]
set high [odb::dbInst_create \$block [\$db findMaster sg13g2_tiehi] spare_small_tie_high]
set low_net [odb::dbNet_create \$block spare_small_tie_low_net]
set high_net [odb::dbNet_create \$block spare_small_tie_high_net]
[\$low findITerm L_LO] connect \$low_net
[\$high findITerm L_HI] connect \$high_net
set clock [\$block findNet clk]
set count 0
foreach set_index {0 1 2 3 4 5 6 7} {
    foreach {kind number} {sg13g2_sdfrbp_1 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_4 2 sg13g2_buf_4 1
                           sg13g2_mux2_2 2 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1} {
        for {set i 0} {\$i < \$number} {incr i} {
            set inst [odb::dbInst_create \$block [\$db findMaster \$kind] spare_small_\${set_index}_\${kind}_\$i]
            \$inst setLocation [expr {150000 + \$set_index * 40000}] [expr {\$count % 14 * 3780}]
            \$inst setPlacementStatus PLACED
            incr count
            foreach iterm [\$inst getITerms] {
                if {![\$iterm isInputSignal]} continue
                set pin [[\$iterm getMTerm] getName]
                if {\$pin eq "CLK"} {
                    \$iterm connect \$clock
                } elseif {\$pin eq "RESET_B"} {
                    \$iterm connect \$high_net
                } else {
                    \$iterm connect \$low_net
                }
            }
        }
    }
}
write_db $out/base_spares.odb
write_verilog $out/base_spares.v
TCL
openroad -no_init -exit -threads 2 $out/spares.tcl > $out/spares.log 2>&1 || { tail -5 $out/spares.log; fail "spare cells not added"; }
SPARE_ODB=$out/base_spares.odb SPARE_CELLS=$out/cells.tsv openroad -no_init -exit -threads 2 scripts/eco/spare_cells.tcl \
    > $out/cells.log 2>&1 || { tail -5 $out/cells.log; fail "cell list not written"; }

# PATCH AND MAPPING
python3 scripts/eco/patch.py --database $out/base_spares.v --patched $out/patched.v --revision eco1 \
    --edits $out/edits.tcl --summary $out/summary.txt --work $out/work --ignore-ports > $out/patch.log 2>&1 \
    || { tail -5 $out/patch.log; fail "the patch engine failed"; }
# The small design has no fanout repair, so some of its nets are over the kit's limit of 8
# already, and the mapping runs here without the limit.
python3 scripts/eco/spare_map.py --edits $out/edits.tcl --cells $out/cells.tsv --revision eco1 --fanout-limit 1000 \
    --out $out/mapped.tcl --plan $out/plan.txt > $out/map.log 2>&1 || { tail -5 $out/map.log; fail "the mapping failed"; }
grep -q '^eco_new_cell\|^eco_new_register' $out/mapped.tcl && fail "the mapped edit adds cells"
grep -q '^eco_new_cell' $out/edits.tcl || fail "the patch adds no gate, so the mapping is not exercised"

# A wrong mapping: a gate mapped onto one spare of its own function, with every pin on an input,
# gets a free spare of another function that has the same pins.
used=""
while read -r kind; do
    case $kind in
        sg13g2_nand2_2) other=sg13g2_nor2_2 ;;
        sg13g2_nor2_2) other=sg13g2_nand2_2 ;;
        sg13g2_a21oi_2) other=sg13g2_o21ai_1 ;;
        sg13g2_o21ai_1) other=sg13g2_a21oi_2 ;;
        *) continue ;;
    esac
    name=$(grep -A1 "^# .* as $kind([A-Z0-9_]*=[A-Z0-9_]*\(, [A-Z0-9_]*=[A-Z0-9_]*\)*)$" $out/mapped.tcl \
        | sed -n 's/^eco_connect {\(spare_small_[^}]*\)}.*/\1/p' | head -1)
    free=$(grep -o "spare_small_[0-9]_${other}_[0-9]" $out/cells.tsv | sort -u | while read spare; do
        grep -q "{$spare}" $out/mapped.tcl || echo $spare; done | head -1)
    if [ -n "$name" ] && [ -n "$free" ]; then
        used=$name
        break
    fi
done < <(sed -n 's/^# .* as \(sg13g2_[a-z0-9]*_[0-9]\)([^()]*)$/\1/p' $out/mapped.tcl | sort -u)
[ -n "$used" ] || fail "no gate mapped onto one spare with a free counterpart of another function"
sed "s/{$used}/{$free}/" $out/mapped.tcl > $out/mapped_wrong.tcl
echo "spare map check: the wrong mapping puts $free in place of $used"

# APPLY IN OPENROAD
apply() {
    local edits=$1 name=$2
    cat > $out/apply_$name.tcl <<TCL
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $lib
read_db $out/base_spares.odb
source scripts/eco/edit_stub.tcl
source $edits
write_verilog $out/edited_$name.v
TCL
    openroad -no_init -exit -threads 2 $out/apply_$name.tcl > $out/apply_$name.log 2>&1 \
        || { tail -5 $out/apply_$name.log; fail "OpenROAD could not apply $edits"; }
}

# PROVE WITH YOSYS
# A new register is a spare flop, whose output net takes its patched twin's name for the proof.
# Its scan enable is tied low, so it compares as a plain flop.
prove() {
    local edits=$1 name=$2
    local renames=""
    for register in $(sed -n 's/^eco_new_register {\([^}]*\)}.*/\1/p' $out/edits.tcl); do
        local q=$(sed -n "s/^eco_connect {$register} Q {\([^}]*\)}/\1/p" $out/edits.tcl)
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
        rename -hide gold/w:_* gold/w:*.* gate/w:_* gate/w:*.* gate/w:eco1_* gate/w:spare_*
        equiv_make gold gate equiv
        hierarchy -top equiv
        equiv_simple -seq 4
        equiv_induct -seq 4
        equiv_status -assert" > /dev/null 2>&1
}

python3 scripts/eco/spare_map.py --edits $out/edits.tcl --cells $out/cells.tsv --revision eco1 --fanout-limit 1000 --check $out/mapped.tcl \
    > $out/check_right.log 2>&1 || { cat $out/check_right.log; fail "the mapping's own check failed on the mapped edit"; }
apply $out/mapped.tcl right
prove $out/mapped.tcl right || fail "the mapped netlist is not equivalent to the patched one ($out/equiv_right.log)"
echo "spare map check: the edit on spare cells alone gives a netlist equivalent to the patched one"

python3 scripts/eco/spare_map.py --edits $out/edits.tcl --cells $out/cells.tsv --revision eco1 --fanout-limit 1000 --check $out/mapped_wrong.tcl \
    > $out/check_wrong.log 2>&1
status=$?
[ $status -eq 1 ] && grep -q '^FAIL .*another function' $out/check_wrong.log \
    || { cat $out/check_wrong.log; fail "the mapping's check passed a spare of another function (exit $status)"; }
echo "spare map check: the mapping's check fails the spare of another function"
apply $out/mapped_wrong.tcl wrong
if prove $out/mapped_wrong.tcl wrong; then
    fail "the proof passed a spare of another function"
fi
echo "spare map check: the proof fails it too"
grep -E '^(spare cells used|nets added|cells added)' $out/plan.txt
