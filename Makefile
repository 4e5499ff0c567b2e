FLOW := build/flow
LOGS := $(FLOW)/logs
FILE_LIST ?= rtl/files.f
export FLOW_FILE_LIST := $(FILE_LIST)

YOSYS := yosys
OPENROAD := openroad -no_init -exit

# A derivative's settings file counts as a setting of every stage.
VARIANT_SETTINGS := $(if $(FLOW_VARIANT),flow/variants/$(FLOW_VARIANT).tcl)
FLOW_SETTINGS := flow/settings.tcl flow/scripts/common.tcl $(VARIANT_SETTINGS)
RTL := $(shell cat $(FILE_LIST) 2>/dev/null)

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn place flow route-estimate check-constraints check-constraint-cases
.PHONY: check-floorplan check-floorplan-cases clean-flow

# FLOW THROUGH PLACEMENT
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
flow: place check-constraints check-floorplan

$(FLOW)/synth.v: $(FILE_LIST) $(RTL) flow/scripts/synth.tcl flow/synth/abc.script flow/synth/unbuffer.v flow/settings.tcl $(VARIANT_SETTINGS)
	@mkdir -p $(LOGS)
	$(YOSYS) -q -l $(LOGS)/synth.log -c flow/scripts/synth.tcl

$(FLOW)/floorplan.odb: $(FLOW)/synth.v flow/scripts/floorplan.tcl $(FLOW_SETTINGS)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/scripts/floorplan.tcl

$(FLOW)/scan.odb: $(FLOW)/floorplan.odb flow/scripts/scan_swap.tcl $(FLOW_SETTINGS)
	$(OPENROAD) -log $(LOGS)/scan.log flow/scripts/scan_swap.tcl

$(FLOW)/pdn.odb: $(FLOW)/scan.odb flow/scripts/pdn.tcl $(FLOW_SETTINGS)
	$(OPENROAD) -log $(LOGS)/pdn.log flow/scripts/pdn.tcl

$(FLOW)/place.odb: $(FLOW)/pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/constraints/func.sdc $(FLOW_SETTINGS)
	$(OPENROAD) -log $(LOGS)/place.log flow/scripts/place.tcl

# Global route of the placed design, for its overflow only.
route-estimate: $(FLOW)/place.odb
	$(OPENROAD) -log $(LOGS)/route_estimate.log flow/scripts/route_estimate.tcl

# CONSTRAINTS ON THE STITCHED DESIGN
check-constraints: $(FLOW)/place.odb
	FLOW_SDC=flow/constraints/func.sdc $(OPENROAD) -log $(LOGS)/check_func_sdc.log flow/scripts/check_constraints.tcl
	FLOW_SDC=flow/constraints/shift.sdc $(OPENROAD) -log $(LOGS)/check_shift_sdc.log flow/scripts/check_constraints.tcl

# Each case must make the constraint check fail.
check-constraint-cases: $(FLOW)/place.odb
	@for sdc in tests/cases/sdc_*.sdc; do \
	    if FLOW_SDC=$$sdc $(OPENROAD) -log $(LOGS)/check_$$(basename $$sdc .sdc).log flow/scripts/check_constraints.tcl >/dev/null; then \
	        echo "$$sdc: the constraint check passed a bad input"; exit 1; \
	    else \
	        echo "$$sdc: failed as it must"; \
	    fi; \
	done

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Each case must make the check fail.
check-floorplan-cases: $(FLOW)/place.odb
	@for settings in tests/cases/floorplan_*.tcl; do \
	    if FLOORPLAN_CHECK_SETTINGS=$$settings $(OPENROAD) -log $(LOGS)/check_$$(basename $$settings .tcl).log scripts/check_floorplan.tcl >/dev/null; then \
	        echo "$$settings: the floorplan check passed a bad input"; exit 1; \
	    else \
	        echo "$$settings: failed as it must"; \
	    fi; \
	done

clean-flow:
	rm -rf $(FLOW)

# CLOCK TREE, ROUTING AND HAND-OFF
VIEWS := $(FLOW)/views
KLAYOUT := klayout -zz
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lef/$(master).lef)
STREAM_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/gds/$(master).gds)
STAGE_SCRIPTS := flow/scripts/report.tcl flow/scripts/repair.tcl flow/constraints/func.sdc $(FLOW_SETTINGS)
VIEW_FILES := $(VIEWS)/rovereto_ce.gds $(VIEWS)/rovereto_ce.lef $(VIEWS)/rovereto_ce.v \
	$(VIEWS)/rovereto_ce.spef $(VIEWS)/rovereto_ce_func.sdc $(VIEWS)/rovereto_ce_shift.sdc \
	$(VIEWS)/rovereto_ce_slow.lib $(VIEWS)/rovereto_ce_typ.lib $(VIEWS)/rovereto_ce_fast.lib

.PHONY: cts grt route eco finish gds views signoff layout-image

cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
finish: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
views: $(VIEW_FILES)

$(FLOW)/cts.odb: $(FLOW)/place.odb flow/scripts/cts.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) -log $(LOGS)/cts.log flow/scripts/cts.tcl

$(FLOW)/grt.odb: $(FLOW)/cts.odb flow/scripts/route.tcl $(STAGE_SCRIPTS)
	ROUTE_STEP=global $(OPENROAD) -log $(LOGS)/grt.log flow/scripts/route.tcl

$(FLOW)/route.odb: $(FLOW)/grt.odb flow/scripts/route.tcl $(STAGE_SCRIPTS)
	ROUTE_STEP=detailed $(OPENROAD) -log $(LOGS)/route.log flow/scripts/route.tcl

# Repair on extracted parasitics at both corners, with incremental routing. The routed
# database is extracted in a session of its own, since extraction rewrites its wires.
$(FLOW)/route.spef: $(FLOW)/route.odb flow/scripts/extract.tcl $(FLOW_SETTINGS)
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(LOGS)/extract_route.log flow/scripts/extract.tcl

# One round. A second round on the first's extraction was tried: it reached -0.031 ns where the
# first had left -0.038, and stopped on a padding check, so it is not part of the flow.
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/scale_spef.py $(STAGE_SCRIPTS)

$(FLOW)/eco.odb: $(FLOW)/route.odb $(FLOW)/route.spef $(ECO_SCRIPTS)
	ECO_IN=route ECO_OUT=eco $(OPENROAD) -log $(LOGS)/eco.log flow/scripts/eco.tcl

# The DEF and the netlist are written with the final database.
$(FLOW)/final.odb: $(FLOW)/eco.odb flow/scripts/finish.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) -log $(LOGS)/finish.log flow/scripts/finish.tcl

$(FLOW)/final.gds: $(FLOW)/final.odb flow/scripts/gds.py
	$(KLAYOUT) -r flow/scripts/gds.py -rd in_def=$(FLOW)/final.def -rd out=$@ -rd top=rovereto_ce \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" > $(LOGS)/gds.log 2>&1 || (tail $(LOGS)/gds.log; exit 1)

# The picture of the routed layout that the records show, of the base unless LAYOUT_GDS names a
# revision's GDS.
LAYOUT_GDS ?= $(FLOW)/final.gds
LAYOUT_PNG ?= runs/layout.png
layout-image: $(LAYOUT_GDS) flow/scripts/layout_image.py
	$(KLAYOUT) -r flow/scripts/layout_image.py -rd gds=$(LAYOUT_GDS) -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$(LAYOUT_PNG)

# The GCell usage map of a clock-tree database, global-routed again as the stage does it, for the
# records. The database is read as it stands and is no prerequisite, so that no stage is rebuilt.
CONGESTION_ODB ?= $(FLOW)/cts.odb
CONGESTION_PNG ?= runs/congestion.png
CONGESTION_CSV ?= build/congestion/$(notdir $(CONGESTION_PNG:.png=.csv))
.PHONY: congestion-image
congestion-image:
	@mkdir -p $(dir $(CONGESTION_CSV))
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_CSV=$(CONGESTION_CSV) \
	    $(OPENROAD) -log $(CONGESTION_CSV:.csv=.log) flow/scripts/congestion_map.tcl
	$(KLAYOUT) -r flow/scripts/congestion_image.py -rd gcells=$(CONGESTION_CSV) \
	    -rd outlines=$(CONGESTION_CSV:.csv=_outlines.csv) -rd out=$(CONGESTION_PNG)

# The picture of a placed or global-routed database, streamed with the cells' layout, for the
# records. The database is read as it stands and is no prerequisite.
PLACED_ODB ?= $(FLOW)/grt.odb
PLACED_PNG ?= runs/placed.png
PLACED_WORK := build/pictures/$(notdir $(PLACED_PNG:.png=))
.PHONY: placed-image
placed-image:
	@mkdir -p $(dir $(PLACED_WORK))
	PICTURE_ODB=$(PLACED_ODB) PICTURE_DEF=$(PLACED_WORK).def $(OPENROAD) -threads 2 flow/scripts/write_def.tcl > $(PLACED_WORK).log
	$(KLAYOUT) -r flow/scripts/gds.py -rd in_def=$(PLACED_WORK).def -rd out=$(PLACED_WORK).gds -rd top=rovereto_ce \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" >> $(PLACED_WORK).log 2>&1
	$(KLAYOUT) -r flow/scripts/layout_image.py -rd gds=$(PLACED_WORK).gds -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$(PLACED_PNG)

# Where the spare cells of a level lie, each group in a colour of its own, for the records.
SPARE_ODB ?= $(FLOW)/final.odb
SPARE_PNG ?= runs/spare_cells.png
SPARE_CSV := build/pictures/$(notdir $(SPARE_PNG:.png=.csv))
.PHONY: spare-image
spare-image:
	@mkdir -p build/pictures
	SPARE_ODB=$(SPARE_ODB) SPARE_CSV=$(SPARE_CSV) $(OPENROAD) -threads 2 flow/scripts/spare_map.tcl
	$(KLAYOUT) -r flow/scripts/spare_image.py -rd cells=$(SPARE_CSV) -rd out=$(SPARE_PNG)

# HAND-OFF VIEWS
$(VIEWS)/rovereto_ce.gds: $(FLOW)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rovereto_ce.lef $(VIEWS)/rovereto_ce.v $(VIEWS)/rovereto_ce.spef &: $(FLOW)/final.odb flow/scripts/views.tcl
	VIEW=abstract $(OPENROAD) -log $(LOGS)/views_abstract.log flow/scripts/views.tcl

$(VIEWS)/rovereto_ce_%.sdc: $(FLOW)/final.odb flow/scripts/views.tcl flow/constraints/%.sdc
	VIEW=$* $(OPENROAD) -log $(LOGS)/views_$*_sdc.log flow/scripts/views.tcl

$(VIEWS)/rovereto_ce_%.lib: $(FLOW)/final.odb $(VIEWS)/rovereto_ce.spef flow/scripts/views.tcl flow/scripts/scale_spef.py flow/constraints/func.sdc
	VIEW=$* $(OPENROAD) -log $(LOGS)/views_$*_lib.log flow/scripts/views.tcl

# Pins by side, layer and offset for the integration notes. The database is read as it stands
# and is no prerequisite, because make would rebuild every stage before it (even order-only);
# the script fails when the database is missing.
PINS_ODB ?= $(FLOW)/final.odb
PINS_REPORT ?= build/handoff/pins.rpt
.PHONY: pins
pins:
	PINS_ODB=$(PINS_ODB) PINS_REPORT=$(PINS_REPORT) $(OPENROAD) -threads 2 scripts/handoff/pins.tcl

# SIGN-OFF
SIGNOFF_FLAGS ?=                            # --release for the release run; --record renews runs/signoff.csv
# The base, both revisions and the compact derivative, each rebuilt as needed, then judged by the
# sign-off command and the project's own checks. Within a level all of them run even when one
# fails, and the level's target fails if any did. 'make -k -j4 signoff' judges a level as soon as
# its database is built, while the next revision's stage and the derivative's flow run: 8 sign-off
# threads for the base and the derivative and 6 for a revision, beside the stages' 4 and 8.
.PHONY: signoff signoff-base signoff-eco1 signoff-eco2
signoff: signoff-base signoff-eco1 signoff-eco2 signoff-compact signoff-compact-eco3 signoff-compact-lp signoff-eco4 \
	signoff-compact-lp-eco4 signoff-eco5 signoff-compact-lp-eco5

signoff-base: views
	@status=0; \
	signoff run signoff/rovereto_ce.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-constraints || status=1; \
	$(MAKE) check-xcheck || status=1; \
	$(MAKE) check-scan SCAN_ODB=$(FLOW)/final.odb || status=1; \
	$(MAKE) measure || status=1; \
	exit $$status

# A revision's own checks: scan shift through every chain of its netlist, the four-state run on
# its patched RTL (ECO 2 on top of ECO 1), and the measurement on its database.
define signoff_revision
	@status=0; \
	signoff run signoff/rovereto_ce_$(1).toml -j 6 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(1)-scan || status=1; \
	scripts/xcheck/run.sh $(2) --name $(1) || status=1; \
	mkdir -p build/$(1)/measure; \
	MEASURE_ODB=build/$(1)/flow/final.odb MEASURE_SPEF=build/$(1)/flow/final.spef \
	    MEASURE_REPORT=build/$(1)/measure/measure.rpt \
	    $(OPENROAD) -log build/$(1)/measure/measure.log scripts/measure/measure.tcl || status=1; \
	exit $$status
endef

signoff-eco1: build/eco1/flow/final.odb eco1-synth
	$(call signoff_revision,eco1,--patch eco/eco1/rtl.patch)

signoff-eco2: build/eco2/flow/final.odb eco2-synth
	$(call signoff_revision,eco2,--patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch)

# OWN CHECKS
# A failing case must end in a check failure (exit 1), not in a setup error (exit 2).
define expect_failure
	@$(1) > $(LOGS)/$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2): failed as it must"; \
	else echo "$(2): exit $$status, a check failure was expected"; tail -5 $(LOGS)/$(2).log; exit 1; fi
endef

.PHONY: test-model bench early check-xcheck check-xcheck-cases check-scan check-scan-cases ci
.PHONY: measure measure-cases

SCAN_ODB ?= $(FLOW)/place.odb

test-model:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run signoff/rovereto_ce.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

early: $(FLOW)/place.odb
	signoff run signoff/rovereto_ce.toml --early $(FLOW)/global_place.odb -j 8 --out build/signoff/early

check-xcheck:
	scripts/xcheck/run.sh

check-xcheck-cases:
	@mkdir -p $(LOGS)
	$(call expect_failure,scripts/xcheck/run.sh --patch tests/faults/xcheck_run_no_reset.patch,xcheck_run_no_reset)

check-scan: $(SCAN_ODB)
	scripts/scan/run.sh --odb $(SCAN_ODB)

check-scan-cases: $(FLOW)/place.odb
	$(call expect_failure,scripts/scan/run.sh --odb $(FLOW)/place.odb --fault tests/faults/scan_break_chain.tcl,scan_break_chain)

# Soft-bit latency, utilization, clock insertion and skew on the routed database.
measure: $(FLOW)/final.odb
	$(OPENROAD) -log $(LOGS)/measure.log scripts/measure/measure.tcl

measure-cases: $(FLOW)/final.odb
	$(call expect_failure,MEASURE_FAULT=tests/faults/softbit_extra_stage.tcl MEASURE_REPORT=$(LOGS)/measure_fault.rpt $(OPENROAD) scripts/measure/measure.tcl,measure_softbit_extra_stage)
	$(call expect_failure,MEASURE_LIMITS=tests/cases/measure_tight_skew.tcl MEASURE_REPORT=$(LOGS)/measure_tight.rpt $(OPENROAD) scripts/measure/measure.tcl,measure_tight_skew)

# ECO REVISIONS
# Each revision is a copy of the tracked sources with its patches applied, built by the copy's
# own unchanged Makefile. ECO 2 is patched on top of ECO 1. The copy is renewed through rsync by
# content, so that an unchanged file keeps its time and the copy's synthesis is not rerun.
ECO_SOURCES := rtl tb tests model flow scripts Makefile design.json signoff

.PHONY: eco1-src eco2-src eco1-synth eco2-synth

eco1-src:
	@rm -rf build/eco1/src.next
	@mkdir -p build/eco1/src.next
	git ls-files -z $(ECO_SOURCES) | xargs -0 cp --parents -t build/eco1/src.next
	$(call eco_patch,eco1)

eco2-src: eco1-src
	@rm -rf build/eco2/src.next
	@mkdir -p build/eco2/src.next
	rsync -r --exclude=/build build/eco1/src/ build/eco2/src.next/
	$(call eco_patch,eco2)

define eco_patch
	@for patch in eco/$(or $(2),$(1))/*.patch; do \
	    echo "patch $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -r - -d build/$(1)/src.next < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude=/build build/$(1)/src.next/ build/$(1)/src/
	@rm -rf build/$(1)/src.next
	python3 eco/design_json.py build/$(1)/src build/$(1)/design.json
endef

eco1-synth: eco1-src
	$(MAKE) -C build/eco1/src synth

eco2-synth: eco2-src
	$(MAKE) -C build/eco2/src synth

# NETLIST PATCHES
# The edit file of a revision comes from the netlist of the database it starts from and the
# revision's own synthesis. It is committed, so that the stage below can run from it, and made
# again whenever either netlist changes. The check builds two small netlists with the kit and
# proves an applied edit equivalent, and a wrong one not.
ECO_PATCH := scripts/eco/patch.py scripts/eco/netlist.py scripts/eco/liberty.py scripts/eco/smt.py

.PHONY: eco1-patch eco2-patch eco-patch-check

eco1-patch: eco1-synth
	python3 scripts/eco/patch.py --revision eco1 --database $(FLOW)/final.v \
	    --patched build/eco1/src/build/flow/synth.v --edits eco/eco1/edits.tcl \
	    --summary build/eco1/patch/summary.txt --work build/eco1/patch

eco2-patch: eco2-synth build/eco1/flow/final.odb
	python3 scripts/eco/patch.py --revision eco2 --database build/eco1/flow/final.v \
	    --patched build/eco2/src/build/flow/synth.v --edits eco/eco2/edits.tcl \
	    --summary build/eco2/patch/summary.txt --work build/eco2/patch

# The lock, design and bench checks of both revisions, on their patched copies.
.PHONY: eco-bench
eco-bench: eco2-src
	signoff run signoff/rovereto_ce_eco1.toml --only lock,design,bench -j 8 --out build/signoff/eco1_bench
	signoff run signoff/rovereto_ce_eco2.toml --only lock,design,bench -j 8 --out build/signoff/eco2_bench

eco-patch-check:
	scripts/eco/check_patch.sh build/eco_patch_check

# PHYSICAL ECO STAGE
# The edit file of each revision's netlist patch is applied to the routed database of the
# revision before it, ECO 1 to the base and ECO 2 to ECO 1. The stage writes the database, GDS
# and views into build/ecoN/flow.
ECO1_EDITS ?= eco/eco1/edits.tcl
ECO2_EDITS ?= eco/eco2/edits.tcl
ECO_STAGE := scripts/eco/run.sh scripts/eco/eco_lib.tcl scripts/eco/eco_edit.tcl scripts/eco/eco_timing.tcl \
	scripts/eco/eco_finish.tcl flow/scripts/extract.tcl flow/scripts/views.tcl flow/scripts/scale_spef.py flow/scripts/gds.py $(STAGE_SCRIPTS)

.PHONY: eco1 eco2 eco1-scan eco2-scan eco-survey eco-cases

eco1: build/eco1/flow/final.odb
eco2: build/eco2/flow/final.odb

build/eco1/flow/final.odb: $(FLOW)/final.odb $(ECO1_EDITS) $(ECO_STAGE)
	scripts/eco/run.sh eco1 $(FLOW) $(ECO1_EDITS) build/eco1/flow

build/eco2/flow/final.odb: build/eco1/flow/final.odb $(ECO2_EDITS) $(ECO_STAGE)
	scripts/eco/run.sh eco2 build/eco1/flow $(ECO2_EDITS) build/eco2/flow

# Scan shift through every chain, against the chain lengths that the revision's stage wrote.
eco1-scan: build/eco1/flow/final.odb
	scripts/scan/run.sh --odb $< --report build/eco1/flow/reports/scan_chains.rpt --name eco1

eco2-scan: build/eco2/flow/final.odb
	scripts/scan/run.sh --odb $< --report build/eco2/flow/reports/scan_chains.rpt --name eco2

# Each case must stop the stage with its own message: a new name without the prefix, a flop whose
# reference is a gate, and the trial edit against a budget of 3 cells, which fails only at the
# final comparison. Any other failure, a crash for one, fails the target.
define eco_case
	@rm -rf build/eco_cases/$(1)
	@ECO_MAX_CELLS=$(3) scripts/eco/run.sh eco1 $(FLOW) $(2) build/eco_cases/$(1) > build/eco_cases/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(4)' build/eco_cases/$(1)/logs/*.log; then echo "$(1): failed as it must"; \
	else echo "$(1): exit $$status, not the failure expected ($(4))"; tail -5 build/eco_cases/$(1).log; exit 1; fi
endef

eco-cases:
	@mkdir -p build/eco_cases
	$(call eco_case,eco_bad_prefix,tests/cases/eco_bad_prefix/edits.tcl,250,^FLOW-ERROR: edit: new name trial_inv does not start with eco1_)
	$(call eco_case,eco_bad_reference,tests/cases/eco_bad_reference/edits.tcl,250,^FLOW-ERROR: edit: eco1_case_flop: _80305_ is not a register)
	$(call eco_case,eco_cell_budget,tests/cases/eco_trial/edits.tcl,3,^ERROR [0-9]* cells added or moved. over 3$$)

# Free sites, clock leaves with room and scan chains near the ECO sites. The database is read as
# it stands and is no prerequisite, so that no stage is rebuilt; the script fails without it.
SURVEY_ODB ?= $(FLOW)/final.odb
SURVEY_REPORT ?= build/eco1/survey.rpt
eco-survey:
	SURVEY_ODB=$(SURVEY_ODB) SURVEY_REPORT=$(SURVEY_REPORT) $(OPENROAD) scripts/eco/survey.tcl

# COMPACT DERIVATIVE
# The released revision's RTL, ECO 2's patched copy, on a smaller outline: synthesized and
# implemented from scratch by the copy's own Makefile, with the settings of
# flow/variants/compact.tcl over the base's. Its flow folder is build/compact/src/build/flow.
COMPACT := build/compact/src
COMPACT_FLOW := $(COMPACT)/build/flow
COMPACT_MAKE := FLOW_VARIANT=compact $(MAKE) -C $(COMPACT)

.PHONY: compact-src compact-synth compact-place compact-grt compact signoff-compact compact-early compact-bench compact-floorplan-cases

compact-src: eco2-src
	@rm -rf build/compact/src.next
	@mkdir -p build/compact/src.next
	rsync -r --exclude=/build build/eco2/src/ build/compact/src.next/
	rsync -rc --delete --exclude=/build build/compact/src.next/ build/compact/src/
	@rm -rf build/compact/src.next
	python3 eco/design_json.py build/compact/src build/compact/design.json

compact-synth: compact-src
	$(COMPACT_MAKE) synth

compact-place: compact-src
	$(COMPACT_MAKE) place

# Clock tree and global route, where each outline attempt is judged.
compact-grt: compact-src
	$(COMPACT_MAKE) grt

compact: compact-src
	$(COMPACT_MAKE) views

# Judged like the base: the sign-off command, then the floorplan and constraint checks at the
# derivative's settings, the scan shift through every chain, the four-state run on its RTL and
# the measurement, all run even when one fails.
signoff-compact: compact
	@status=0; \
	signoff run signoff/rovereto_ce_compact.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(COMPACT_MAKE) check-floorplan || status=1; \
	$(COMPACT_MAKE) check-constraints || status=1; \
	$(COMPACT_MAKE) check-scan SCAN_ODB=build/flow/final.odb || status=1; \
	scripts/xcheck/run.sh --patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch --name compact || status=1; \
	$(COMPACT_MAKE) measure || status=1; \
	exit $$status

# Each case must make the derivative's floorplan check fail, on its tie or spare-cell lines.
compact-floorplan-cases: compact-place
	@for settings in tests/cases/compact_floorplan_*.tcl; do \
	    log=$(CURDIR)/$(COMPACT_FLOW)/logs/check_$$(basename $$settings .tcl).log; \
	    (cd $(COMPACT) && FLOW_VARIANT=compact FLOORPLAN_CHECK_SETTINGS=$(CURDIR)/$$settings \
	        $(OPENROAD) -log $$log scripts/check_floorplan.tcl >/dev/null); status=$$?; \
	    if [ $$status -eq 0 ]; then echo "$$settings: the floorplan check passed a bad input"; exit 1; fi; \
	    if grep -q '^FAIL  .*\(tie cells\|spare cells\)' $$log; then echo "$$settings: failed as it must"; \
	    else echo "$$settings: exit $$status without the expected FAIL line"; exit 1; fi; \
	done

# For CI: the lock, design and bench checks of the derivative, and the early sign-off on its
# synthesized netlist.
compact-bench: compact-src
	signoff run signoff/rovereto_ce_compact.toml --only lock,design,bench -j 8 --out build/signoff/compact_bench

compact-early: compact-synth
	signoff run signoff/rovereto_ce_compact.toml --early $(COMPACT_FLOW)/synth.v -j 8 --out build/signoff/compact_early

# ECO 3 ON THE COMPACT DERIVATIVE
# A metal-only change of the derivative's routed database: eco/eco3's patches over the
# derivative's copy (ECO 2's RTL), synthesized with the derivative's settings, patched into the
# released netlist, mapped onto its spare cells and routed on the lower masks only.
COMPACT_ECO3 := build/compact_eco3/src
COMPACT_ECO3_FLOW := build/compact_eco3/flow
COMPACT_ECO3_MAKE := FLOW_VARIANT=compact $(MAKE) -C $(COMPACT_ECO3)

.PHONY: compact-eco3-src compact-eco3-synth compact-eco3-bench

compact-eco3-src: compact-src
	@rm -rf build/compact_eco3/src.next
	@mkdir -p build/compact_eco3/src.next
	rsync -r --exclude=/build build/compact/src/ build/compact_eco3/src.next/
	$(call eco_patch,compact_eco3,eco3)

compact-eco3-synth: compact-eco3-src
	$(COMPACT_ECO3_MAKE) synth

# For CI: the lock, design and bench checks of ECO 3 on its patched copy.
compact-eco3-bench: compact-eco3-src
	signoff run signoff/rovereto_ce_compact_eco3.toml --only lock,design,bench -j 8 --out build/signoff/compact_eco3_bench

# The edit file from the derivative's netlist and ECO 3's synthesis, then its mapping onto the
# derivative's free spare cells, nearest to the cells that each gate drives and reads. Both files
# and the spare plan are committed, so that the stage below runs from them.
.PHONY: compact-eco3-patch compact-eco3 signoff-compact-eco3 spare-map-check
compact-eco3-patch: compact compact-eco3-synth
	python3 scripts/eco/patch.py --revision eco3 --database $(COMPACT_FLOW)/final.v \
	    --patched $(COMPACT_ECO3)/build/flow/synth.v --edits eco/eco3/edits.tcl \
	    --summary build/compact_eco3/patch/summary.txt --work build/compact_eco3/patch
	SPARE_ODB=$(COMPACT_FLOW)/final.odb SPARE_CELLS=build/compact_eco3/patch/cells.tsv \
	    $(OPENROAD) -threads 2 scripts/eco/spare_cells.tcl
	python3 scripts/eco/spare_map.py --edits eco/eco3/edits.tcl --cells build/compact_eco3/patch/cells.tsv \
	    --revision eco3 --out eco/eco3/spares.tcl --plan eco/eco3/spare_plan.txt \
	    --source "eco/eco3/edits.tcl and the cells of $(COMPACT_FLOW)/final.odb"

# The stage starts from the derivative's routed database, whose content the stamp follows.
COMPACT_START := build/compact_eco3/start.sha256
$(COMPACT_START): compact
	@mkdir -p $(dir $@)
	@sha256sum $(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/final.spef > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

METAL_STAGE := scripts/eco/metal_run.sh scripts/eco/metal_edit.tcl scripts/eco/metal_route.tcl \
	scripts/eco/metal_splice.py scripts/eco/metal_finish.tcl scripts/eco/mask_diff.py scripts/eco/eco_timing.tcl \
	scripts/eco/eco_lib.tcl flow/scripts/extract.tcl flow/scripts/views.tcl flow/scripts/scale_spef.py flow/scripts/gds.py $(STAGE_SCRIPTS)

compact-eco3: $(COMPACT_ECO3_FLOW)/final.odb

$(COMPACT_ECO3_FLOW)/final.odb: $(COMPACT_START) eco/eco3/spares.tcl $(METAL_STAGE)
	ECO_THREADS=8 scripts/eco/metal_run.sh eco3 $(COMPACT_FLOW) eco/eco3/spares.tcl $(COMPACT_ECO3_FLOW)

# Judged like the derivative: the sign-off command, then scan shift through every chain against
# the derivative's chain lengths (the spare flops, used or not, stay on them), the four-state run
# on the RTL with all three patches, and the measurement at the derivative's targets.
signoff-compact-eco3: compact-eco3 compact-eco3-synth
	@status=0; \
	signoff run signoff/rovereto_ce_compact_eco3.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	scripts/scan/run.sh --odb $(COMPACT_ECO3_FLOW)/final.odb --report $(COMPACT_FLOW)/reports/scan_chains.rpt \
	    --name compact_eco3 || status=1; \
	scripts/xcheck/run.sh --patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch --patch eco/eco3/rtl.patch \
	    --name compact_eco3 || status=1; \
	mkdir -p build/compact_eco3/measure; \
	FLOW_VARIANT=compact MEASURE_ODB=$(COMPACT_ECO3_FLOW)/final.odb MEASURE_SPEF=$(COMPACT_ECO3_FLOW)/final.spef \
	    MEASURE_REPORT=build/compact_eco3/measure/measure.rpt \
	    $(OPENROAD) -log build/compact_eco3/measure/measure.log scripts/measure/measure.tcl || status=1; \
	exit $$status

# The mapping on a small design with spare cells: the mapped edit must prove equivalent to the
# patched netlist, and a spare of another function in place of a mapped one must fail both the
# mapping's own check and the proof.
spare-map-check:
	scripts/eco/check_spare_map.sh build/spare_map_check

# LOW-POWER REVISION OF THE COMPACT DERIVATIVE
# ECO 3's RTL with eco/lp's power patch, implemented anew on the derivative's outline and pins
# with the settings of flow/variants/compact_lp.tcl over the derivative's.
COMPACT_LP := build/compact_lp/src
COMPACT_LP_FLOW := $(COMPACT_LP)/build/flow
COMPACT_LP_MAKE := FLOW_VARIANT=compact_lp $(MAKE) -C $(COMPACT_LP)
COMPACT_LP_ECO4_MAKE := FLOW_VARIANT=compact_lp $(MAKE) -C build/compact_lp_eco4/src

.PHONY: compact-lp-src compact-lp-synth compact-lp-place compact-lp-grt compact-lp signoff-compact-lp
.PHONY: compact-lp-bench compact-lp-early compact-lp-power

compact-lp-src: compact-eco3-src
	@rm -rf build/compact_lp/src.next
	@mkdir -p build/compact_lp/src.next
	rsync -r --exclude=/build build/compact_eco3/src/ build/compact_lp/src.next/
	$(call eco_patch,compact_lp,lp)

compact-lp-synth: compact-lp-src
	$(COMPACT_LP_MAKE) synth

compact-lp-place: compact-lp-src
	$(COMPACT_LP_MAKE) place

compact-lp-grt: compact-lp-src
	$(COMPACT_LP_MAKE) grt

compact-lp: compact-lp-src
	$(COMPACT_LP_MAKE) views

# The flow's own power report on a stage's database (STAGE=place, cts, grt or final), with the
# workload's activity from the derivative's sign-off run read in.
POWER_STAGE ?= grt
POWER_ACTIVITY ?= build/signoff/rovereto_ce_compact/activity/activity.tcl
compact-lp-power:
	@mkdir -p build/compact_lp/power
	FLOW_VARIANT=compact_lp POWER_ODB=$(COMPACT_LP_FLOW)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_REPORT=build/compact_lp/power/$(POWER_STAGE).rpt \
	    $(OPENROAD) -threads 4 -log build/compact_lp/power/$(POWER_STAGE).log flow/scripts/power_report.tcl

# Judged like the derivative, with the four-state run on the RTL with all four patches.
signoff-compact-lp: compact-lp
	@status=0; \
	signoff run signoff/rovereto_ce_compact_lp.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(COMPACT_LP_MAKE) check-floorplan || status=1; \
	$(COMPACT_LP_MAKE) check-constraints || status=1; \
	$(COMPACT_LP_MAKE) check-scan SCAN_ODB=build/flow/final.odb || status=1; \
	scripts/xcheck/run.sh --patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch --patch eco/eco3/rtl.patch \
	    --patch eco/lp/rtl.patch --name compact_lp || status=1; \
	$(COMPACT_LP_MAKE) measure || status=1; \
	exit $$status

# For CI: the lock, design and bench checks of the revision, and the early sign-off on its
# synthesized netlist.
compact-lp-bench: compact-lp-src
	signoff run signoff/rovereto_ce_compact_lp.toml --only lock,design,bench -j 8 --out build/signoff/compact_lp_bench

compact-lp-early: compact-lp-synth
	signoff run signoff/rovereto_ce_compact_lp.toml --early $(COMPACT_LP_FLOW)/synth.v -j 8 --out build/signoff/compact_lp_early

# STOP CASES
# The project's own bench for the review cases F1 and F4, on ECO 3's RTL, the low-power
# revision's and ECO 4's on ECO 2's line.
.PHONY: stop-cases
stop-cases: compact-eco3-src compact-lp-src eco4-src eco5-src
	scripts/bench/stop_cases.sh build/compact_eco3/src
	scripts/bench/stop_cases.sh build/compact_lp/src
	scripts/bench/stop_cases.sh build/eco4/src
	scripts/bench/stop_cases.sh build/eco5/src

# POWER GATES
# Hold checks on the low-power revision's four tap-stage clock gates, with the locked bench on its
# patched RTL, and the mutants of the gate enables that the checks must catch.
.PHONY: power-gates power-gates-mutants
power-gates: compact-lp-src
	scripts/bench/power_gates.sh build/compact_lp/src

power-gates-mutants: compact-lp-src
	scripts/bench/power_gates.sh --mutants build/compact_lp/src

# POWER ANALYSIS
# A signed-off database's clock network, clock gates, registers and delay cells, joined with the
# sign-off's power run at the typical corner. Both are read as they stand and nothing is
# rebuilt, so the level's sign-off must have run first.
define power_analysis
	@mkdir -p $(3)
	POWER_ODB=$(1)/final.odb POWER_SPEF=$(1)/final.spef POWER_DUMP_DIR=$(3)/dump \
	    $(OPENROAD) -threads 2 -log $(3)/tree_dump.log scripts/power/tree_dump.tcl > /dev/null
	python3 scripts/power/analysis.py --dump $(3)/dump \
	    --instances $(2)/power/instances.tsv --activity $(2)/activity/activity.tcl \
	    --report $(2)/report.json --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    > $(3)/analysis.part
	mv $(3)/analysis.part $(3)/analysis.txt
endef

.PHONY: compact-power-analysis compact-lp-power-analysis
compact-power-analysis:
	$(call power_analysis,$(COMPACT_FLOW),build/signoff/rovereto_ce_compact,build/compact_power)

compact-lp-power-analysis:
	$(call power_analysis,$(COMPACT_LP_FLOW),build/signoff/rovereto_ce_compact_lp,build/compact_lp/power_analysis)

# ECO 4: STOP AT THE END OF A HEADER AND RESETS OF THE CROSSINGS
# ECO 2's line takes ECO 3's stop fix (eco/eco3's RTL and bench patches) and eco/eco4's reset
# patch over ECO 2's copy; the low-power revision, which has the stop fix, takes the reset patch.
# Each is an ECO on the routed database of the level it starts from.
define eco_apply
	@for patch in eco/$(2)/*.patch; do \
	    echo "patch $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -r - -d build/$(1)/src.next < $$patch || exit 1; \
	done
endef

.PHONY: eco4-src eco4-synth compact-lp-eco4-src compact-lp-eco4-synth

eco4-src: eco2-src
	@rm -rf build/eco4/src.next
	@mkdir -p build/eco4/src.next
	rsync -r --exclude=/build build/eco2/src/ build/eco4/src.next/
	$(call eco_apply,eco4,eco3)
	$(call eco_patch,eco4)

eco4-synth: eco4-src
	$(MAKE) -C build/eco4/src synth

compact-lp-eco4-src: compact-lp-src
	@rm -rf build/compact_lp_eco4/src.next
	@mkdir -p build/compact_lp_eco4/src.next
	rsync -r --exclude=/build build/compact_lp/src/ build/compact_lp_eco4/src.next/
	$(call eco_patch,compact_lp_eco4,eco4)

compact-lp-eco4-synth: compact-lp-eco4-src
	$(COMPACT_LP_ECO4_MAKE) synth

# ECO 2's RTL with ECO 3's bench patch alone, on which the stop cases at E + 2 must fail.
.PHONY: eco4-before-src eco4-stop-before
eco4-before-src: eco2-src
	@rm -rf build/eco4_before/src.next
	@mkdir -p build/eco4_before/src.next
	rsync -r --exclude=/build build/eco2/src/ build/eco4_before/src.next/
	patch -p1 -s -N --no-backup-if-mismatch -r - -d build/eco4_before/src.next < eco/eco3/bench.patch
	rsync -rc --delete --exclude=/build build/eco4_before/src.next/ build/eco4_before/src/
	@rm -rf build/eco4_before/src.next
	python3 eco/design_json.py build/eco4_before/src build/eco4_before/design.json

eco4-stop-before: eco4-before-src
	@mkdir -p build/signoff
	@signoff run signoff/rovereto_ce_eco4.toml -D copy=eco4_before --only design,bench -j 8 \
	    --out build/signoff/eco4_stop_before > build/signoff/eco4_stop_before.log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS) ' build/signoff/eco4_stop_before.log; \
	if [ $$status -eq 1 ] && grep -q 'stop_limit' build/signoff/eco4_stop_before.log \
	        && grep -q 'stop_sweep' build/signoff/eco4_stop_before.log; then \
	    echo "eco4-stop-before: the stop cases failed on ECO 2's RTL, as they must"; \
	else echo "eco4-stop-before: exit $$status, the stop cases did not fail as expected"; exit 1; fi

# The edit files come from the netlists of the databases that each ECO starts from and the
# patched copies' own synthesis, and are committed, so that the stages below run from them.
.PHONY: eco4-patch compact-lp-eco4-patch eco4 compact-lp-eco4 eco4-scan signoff-eco4 signoff-compact-lp-eco4
.PHONY: eco4-bench compact-lp-eco4-bench eco4-early compact-lp-eco4-early reset-cross

# On ECO 2's line four registers have other names in the database than in the fresh synthesis
# (the empty flag that ECO 1 took as tail_empty, and ECO 2's three registers of the starved
# event), and ECO 3's fix changes the next state of the first, so they are paired by name.
eco4-patch: eco4-synth build/eco2/flow/final.odb
	python3 scripts/eco/patch.py --revision eco4 --database build/eco2/flow/final.v \
	    --patched build/eco4/src/build/flow/synth.v --edits eco/eco4/edits.tcl \
	    --summary build/eco4/patch/summary.txt --work build/eco4/patch \
	    --pair 'tail_empty=u_sequencer.empty' 'u_regs.starved=eco2_u_regs_starved_reg' \
	        'status_events[2]=eco2_status_events_2__reg' 'u_cdc_status.hold_events[2]=eco2_u_cdc_status_hold_events_2__reg'

compact-lp-eco4-patch: compact-lp compact-lp-eco4-synth
	python3 scripts/eco/patch.py --revision eco4 --database $(COMPACT_LP_FLOW)/final.v \
	    --patched build/compact_lp_eco4/src/build/flow/synth.v --edits eco/eco4/lp_edits.tcl \
	    --summary build/compact_lp_eco4/patch/summary.txt --work build/compact_lp_eco4/patch

eco4: build/eco4/flow/final.odb
compact-lp-eco4: build/compact_lp_eco4/flow/final.odb

build/eco4/flow/final.odb: build/eco2/flow/final.odb eco/eco4/edits.tcl $(ECO_STAGE)
	scripts/eco/run.sh eco4 build/eco2/flow eco/eco4/edits.tcl build/eco4/flow

# The low-power revision's stage starts from its routed database, whose content the stamp follows.
COMPACT_LP_START := build/compact_lp_eco4/start.sha256
$(COMPACT_LP_START): compact-lp
	@mkdir -p $(dir $@)
	@sha256sum $(COMPACT_LP_FLOW)/final.def $(COMPACT_LP_FLOW)/final.spef > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

build/compact_lp_eco4/flow/final.odb: $(COMPACT_LP_START) eco/eco4/lp_edits.tcl $(ECO_STAGE)
	FLOW_VARIANT=compact_lp scripts/eco/run.sh eco4 $(COMPACT_LP_FLOW) eco/eco4/lp_edits.tcl build/compact_lp_eco4/flow

eco4-scan: build/eco4/flow/final.odb
	scripts/scan/run.sh --odb $< --report build/eco4/flow/reports/scan_chains.rpt --name eco4

# Judged like ECO 2, with the four-state run on the RTL with ECO 3's and ECO 4's patches too.
signoff-eco4: build/eco4/flow/final.odb eco4-synth
	$(call signoff_revision,eco4,--patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch --patch eco/eco3/rtl.patch --patch eco/eco4/rtl.patch)

# Judged like the low-power revision, with scan shift against the chain lengths that the stage wrote.
signoff-compact-lp-eco4: build/compact_lp_eco4/flow/final.odb compact-lp-eco4-synth
	@status=0; \
	signoff run signoff/rovereto_ce_compact_lp_eco4.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	scripts/scan/run.sh --odb build/compact_lp_eco4/flow/final.odb \
	    --report build/compact_lp_eco4/flow/reports/scan_chains.rpt --name compact_lp_eco4 || status=1; \
	scripts/xcheck/run.sh --patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch --patch eco/eco3/rtl.patch \
	    --patch eco/lp/rtl.patch --patch eco/eco4/rtl.patch --name compact_lp_eco4 || status=1; \
	mkdir -p build/compact_lp_eco4/measure; \
	FLOW_VARIANT=compact_lp MEASURE_ODB=build/compact_lp_eco4/flow/final.odb \
	    MEASURE_SPEF=build/compact_lp_eco4/flow/final.spef MEASURE_REPORT=build/compact_lp_eco4/measure/measure.rpt \
	    $(OPENROAD) -log build/compact_lp_eco4/measure/measure.log scripts/measure/measure.tcl || status=1; \
	exit $$status

# The lock, design and bench checks of both, and the early sign-off on their synthesized netlists.
eco4-bench: eco4-src
	signoff run signoff/rovereto_ce_eco4.toml --only lock,design,bench -j 8 --out build/signoff/eco4_bench

compact-lp-eco4-bench: compact-lp-eco4-src
	signoff run signoff/rovereto_ce_compact_lp_eco4.toml --only lock,design,bench -j 8 --out build/signoff/compact_lp_eco4_bench

eco4-early: eco4-synth
	signoff run signoff/rovereto_ce_eco4.toml --early build/eco4/src/build/flow/synth.v -j 8 --out build/signoff/eco4_early

compact-lp-eco4-early: compact-lp-eco4-synth
	signoff run signoff/rovereto_ce_compact_lp_eco4.toml --early build/compact_lp_eco4/src/build/flow/synth.v -j 8 \
	    --out build/signoff/compact_lp_eco4_early

# RESET-DOMAIN CROSSINGS
# The project's own bench on the crossings' registers, hold registers and gate enables while
# only the other domain's reset is asserted, and on reads captured around a core reset: it must
# fail on the RTL of ECO 2, of the low-power revision and of both ECO 4 levels, and pass on both
# with ECO 5.
define expect_bench_failure
	@scripts/bench/reset_cross.sh $(1) > build/reset_cross/$(2).log 2>&1; status=$$?; \
	grep -E '^reset cross ' build/reset_cross/$(2).log; \
	if [ $$status -eq 1 ]; then echo "reset cross $(2): failed on the earlier RTL, as it must"; \
	else echo "reset cross $(2): exit $$status, a test failure was expected"; exit 1; fi
endef

reset-cross: eco5-src compact-lp-eco5-src
	@mkdir -p build/reset_cross
	$(call expect_bench_failure,build/eco2/src,eco2_released)
	$(call expect_bench_failure,build/compact_lp/src,compact_lp_released)
	$(call expect_bench_failure,build/eco4/src,eco4_released)
	$(call expect_bench_failure,build/compact_lp_eco4/src,compact_lp_eco4_released)
	scripts/bench/reset_cross.sh build/eco5/src
	scripts/bench/reset_cross.sh build/compact_lp_eco5/src

# Mutants that sign-off's draws left alive, each planted in a copy of ECO 5's RTL of the
# low-power revision: from the draw on ECO 4 of that level, a crossing synchronizer's first stage
# that is never reset and a domain synchronizer's first stage stuck at 1 (same synchronizers in
# ECO 5), and the configuration crossing's idle term stuck at 1 (req_toggle ^ ack_synced stuck
# at 0, alive in every earlier draw); from the draw on ECO 5, the configuration crossing's
# released stuck at 0. The bench must catch each with the FAIL line named.
define reset_cross_mutant
	@rm -rf build/reset_cross_mutants/$(1) && mkdir -p build/reset_cross_mutants/$(1)/src
	@cp -r build/compact_lp_eco5/src/rtl build/reset_cross_mutants/$(1)/src/
	@perl -0pi -e '$(3)' build/reset_cross_mutants/$(1)/src/rtl/$(2)
	@if cmp -s build/compact_lp_eco5/src/rtl/$(2) build/reset_cross_mutants/$(1)/src/rtl/$(2); then \
	    echo "reset cross mutant $(1): the mutant did not apply"; exit 1; fi
	@scripts/bench/reset_cross.sh build/reset_cross_mutants/$(1)/src > build/reset_cross_mutants/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL [a-z_]*: $(4)' build/reset_cross/reset_cross_mutants_$(1)/*.log; then \
	    echo "reset cross mutant $(1): caught by $(4)"; \
	else echo "reset cross mutant $(1): exit $$status, not caught by $(4)"; exit 1; fi
endef

.PHONY: reset-cross-mutants
reset-cross-mutants: compact-lp-eco5-src
	$(call reset_cross_mutant,crossing_stage1_no_reset,ce_reset_sync.sv,s/always_ff \@\(posedge clk or negedge rst_own_n\) begin\n    if \(!rst_own_n\) begin\n      stage1 <= 1.b0;\n    end else begin\n      stage1 <= rst_far_n;\n    end\n  end/always_ff \@(posedge clk) stage1 <= rst_far_n;/,crossing_reg_rst_n is )
	$(call reset_cross_mutant,domain_stage1_stuck,ce_reset_sync.sv,s/stage1 <= 1.b0;/stage1 <= 1\x27b1;/,core_rst_n is )
	$(call reset_cross_mutant,config_idle_stuck,ce_cdc_config.sv,s/assign idle = ~\(req_toggle \^ ack_synced\);/assign idle = 1\x27b1;/,u_cdc_config.hold_image loaded at .* with a transfer in flight)
	$(call reset_cross_mutant,config_released_stuck,ce_cdc_config.sv,s/assign first_load = rst_reg_side_n & ~released;/assign first_load = rst_reg_side_n;/,u_cdc_config.hold_image loaded at .* with a transfer in flight)

# ECO 5: HOLD REGISTERS THROUGH A RESET
# Each crossing's hold register loads only from a registered enable that its own side's reset
# clears, so that it keeps its value while the other side may still take it. eco/eco5's patch
# goes over both ECO 4 copies, and each level is an ECO on the routed ECO 4 database.
.PHONY: eco5-src eco5-synth compact-lp-eco5-src compact-lp-eco5-synth
COMPACT_LP_ECO5_MAKE := FLOW_VARIANT=compact_lp $(MAKE) -C build/compact_lp_eco5/src

eco5-src: eco4-src
	@rm -rf build/eco5/src.next
	@mkdir -p build/eco5/src.next
	rsync -r --exclude=/build build/eco4/src/ build/eco5/src.next/
	$(call eco_patch,eco5)

eco5-synth: eco5-src
	$(MAKE) -C build/eco5/src synth

compact-lp-eco5-src: compact-lp-eco4-src
	@rm -rf build/compact_lp_eco5/src.next
	@mkdir -p build/compact_lp_eco5/src.next
	rsync -r --exclude=/build build/compact_lp_eco4/src/ build/compact_lp_eco5/src.next/
	$(call eco_patch,compact_lp_eco5,eco5)

compact-lp-eco5-synth: compact-lp-eco5-src
	$(COMPACT_LP_ECO5_MAKE) synth

.PHONY: eco5-patch compact-lp-eco5-patch eco5 compact-lp-eco5 eco5-scan signoff-eco5 signoff-compact-lp-eco5
.PHONY: eco5-bench compact-lp-eco5-bench eco5-early compact-lp-eco5-early

# ECO 4 on ECO 2 keeps the database names of the four registers that ECO 4's patch paired, and of
# ECO 2's pending bit of the starved event, whose next state this patch changes.
eco5-patch: eco5-synth build/eco4/flow/final.odb
	python3 scripts/eco/patch.py --revision eco5 --database build/eco4/flow/final.v \
	    --patched build/eco5/src/build/flow/synth.v --edits eco/eco5/edits.tcl \
	    --summary build/eco5/patch/summary.txt --work build/eco5/patch \
	    --pair 'tail_empty=u_sequencer.empty' 'u_regs.starved=eco2_u_regs_starved_reg' \
	        'status_events[2]=eco2_status_events_2__reg' 'u_cdc_status.hold_events[2]=eco2_u_cdc_status_hold_events_2__reg' \
	        'u_cdc_status.pending[2]=eco2_u_cdc_status_pending_2__reg'

compact-lp-eco5-patch: compact-lp-eco5-synth build/compact_lp_eco4/flow/final.odb
	python3 scripts/eco/patch.py --revision eco5 --database build/compact_lp_eco4/flow/final.v \
	    --patched build/compact_lp_eco5/src/build/flow/synth.v --edits eco/eco5/lp_edits.tcl \
	    --summary build/compact_lp_eco5/patch/summary.txt --work build/compact_lp_eco5/patch

eco5: build/eco5/flow/final.odb
compact-lp-eco5: build/compact_lp_eco5/flow/final.odb

build/eco5/flow/final.odb: build/eco4/flow/final.odb eco/eco5/edits.tcl $(ECO_STAGE)
	scripts/eco/run.sh eco5 build/eco4/flow eco/eco5/edits.tcl build/eco5/flow

build/compact_lp_eco5/flow/final.odb: build/compact_lp_eco4/flow/final.odb eco/eco5/lp_edits.tcl $(ECO_STAGE)
	FLOW_VARIANT=compact_lp scripts/eco/run.sh eco5 build/compact_lp_eco4/flow eco/eco5/lp_edits.tcl \
	    build/compact_lp_eco5/flow

eco5-scan: build/eco5/flow/final.odb
	scripts/scan/run.sh --odb $< --report build/eco5/flow/reports/scan_chains.rpt --name eco5

signoff-eco5: build/eco5/flow/final.odb eco5-synth
	$(call signoff_revision,eco5,--patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch --patch eco/eco3/rtl.patch \
	    --patch eco/eco4/rtl.patch --patch eco/eco5/rtl.patch)

signoff-compact-lp-eco5: build/compact_lp_eco5/flow/final.odb compact-lp-eco5-synth
	@status=0; \
	signoff run signoff/rovereto_ce_compact_lp_eco5.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	scripts/scan/run.sh --odb build/compact_lp_eco5/flow/final.odb \
	    --report build/compact_lp_eco5/flow/reports/scan_chains.rpt --name compact_lp_eco5 || status=1; \
	scripts/xcheck/run.sh --patch eco/eco1/rtl.patch --patch eco/eco2/rtl.patch --patch eco/eco3/rtl.patch \
	    --patch eco/lp/rtl.patch --patch eco/eco4/rtl.patch --patch eco/eco5/rtl.patch --name compact_lp_eco5 || status=1; \
	mkdir -p build/compact_lp_eco5/measure; \
	FLOW_VARIANT=compact_lp MEASURE_ODB=build/compact_lp_eco5/flow/final.odb \
	    MEASURE_SPEF=build/compact_lp_eco5/flow/final.spef MEASURE_REPORT=build/compact_lp_eco5/measure/measure.rpt \
	    $(OPENROAD) -log build/compact_lp_eco5/measure/measure.log scripts/measure/measure.tcl || status=1; \
	exit $$status

# For CI: the lock, design and bench checks of both, and the early sign-off on their synthesized
# netlists.
eco5-bench: eco5-src
	signoff run signoff/rovereto_ce_eco5.toml --only lock,design,bench -j 8 --out build/signoff/eco5_bench

compact-lp-eco5-bench: compact-lp-eco5-src
	signoff run signoff/rovereto_ce_compact_lp_eco5.toml --only lock,design,bench -j 8 --out build/signoff/compact_lp_eco5_bench

eco5-early: eco5-synth
	signoff run signoff/rovereto_ce_eco5.toml --early build/eco5/src/build/flow/synth.v -j 8 --out build/signoff/eco5_early

compact-lp-eco5-early: compact-lp-eco5-synth
	signoff run signoff/rovereto_ce_compact_lp_eco5.toml --early build/compact_lp_eco5/src/build/flow/synth.v -j 8 \
	    --out build/signoff/compact_lp_eco5_early

# CONTINUOUS INTEGRATION
# The model, the bench with coverage and mutants, the flow through placement with its own
# checks, the early sign-off on the stitched global placement, the later levels' lock, design
# and bench checks with their early sign-off on the synthesized netlists, and the own benches of
# the stop cases and the reset-domain crossings. ECO 4's bench and early checks are left to
# make signoff, because ECO 5 carries the same RTL with one more patch.
ci: test-model bench check-xcheck check-xcheck-cases flow check-floorplan-cases check-constraint-cases early check-scan \
	check-scan-cases eco-patch-check spare-map-check eco-bench compact-bench compact-early compact-eco3-bench \
	compact-lp-bench compact-lp-early stop-cases power-gates-mutants eco4-stop-before eco5-bench eco5-early \
	compact-lp-eco5-bench compact-lp-eco5-early reset-cross reset-cross-mutants
