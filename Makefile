FLOW := build/flow
LOGS := $(FLOW)/logs
FILE_LIST ?= rtl/files.f
export FLOW_FILE_LIST := $(FILE_LIST)

YOSYS := yosys
OPENROAD := openroad -no_init -exit

FLOW_SETTINGS := flow/settings.tcl flow/scripts/common.tcl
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

$(FLOW)/synth.v: $(FILE_LIST) $(RTL) flow/scripts/synth.tcl flow/synth/abc.script flow/synth/unbuffer.v flow/settings.tcl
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
