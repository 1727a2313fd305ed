FLOW_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DAC_ROOT    := $(patsubst %/,%,$(dir $(FLOW_MK_DIR)))

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 4
DAC_BUILD  ?= $(DAC_ROOT)/build/dac
DAC_WORK   := $(DAC_BUILD)/orfs
DAC_RESULTS = $(DAC_WORK)/results/asap7/dac/base

# The platform sets DONT_USE_CELLS outright, so the approved cell list can
# only reach repair and the clock tree from the command line. The reference is
# resolved inside the flow, where flow/synthesis.mk defines it.
DAC_FLOW_DONT_USE = $$(DAC_DONT_USE_CELLS) *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
	WORK_HOME=$(DAC_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DAC_FLOW_DONT_USE)'

.PHONY: synth floorplan place outline floorplan-check floorplan-check-bad layout-image \
	clean-floorplan clean-place

synth:
	$(ORFS) synth
	@mkdir -p $(DAC_BUILD)
	cp $(DAC_RESULTS)/1_2_yosys.v $(DAC_BUILD)/1_synth.v
	cp $(DAC_RESULTS)/1_synth.odb $(DAC_RESULTS)/1_synth.sdc $(DAC_BUILD)/

# The stock flow follows only a few of the hook scripts, so any newer setting
# or script starts the floorplan and placement again.
DAC_FLOORPLAN_INPUTS = $(FLOW_MK_DIR)/config.mk $(FLOW_MK_DIR)/outline.mk \
	$(wildcard $(FLOW_MK_DIR)/synthesis.mk $(FLOW_MK_DIR)/scripts/*.tcl)

floorplan: synth
	if [ -n "$$(find $(DAC_FLOORPLAN_INPUTS) -newer $(DAC_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
		$(ORFS) clean_floorplan clean_place; \
	fi
	$(ORFS) floorplan
	cp $(DAC_RESULTS)/2_floorplan.odb $(DAC_RESULTS)/2_floorplan.sdc $(DAC_BUILD)/

place: floorplan
	$(ORFS) place
	cp $(DAC_RESULTS)/3_place.odb $(DAC_RESULTS)/3_place.sdc $(DAC_BUILD)/
	$(MAKE) -f $(FLOW_MK_DIR)/flow.mk layout-image

# outline from the synthesized area; rewrites flow/outline.mk
OUTLINE_FILE ?= $(FLOW_MK_DIR)/outline.mk
outline: synth
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/outline.tcl OUTLINE_FILE=$(OUTLINE_FILE)

# picture of the placed design
layout-image:
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/layout_image.tcl \
		IMAGE_ODB=$(DAC_BUILD)/3_place.odb IMAGE_FILE=$(DAC_BUILD)/3_place.png

# floorplan and scan targets on the placed design
floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_floorplan.tcl \
		CHECK_FLOORPLAN_ODB=$(DAC_BUILD)/2_floorplan.odb CHECK_PLACED_ODB=$(DAC_BUILD)/3_place.odb

# The same check must reject a known bad floorplan for each planted fault,
# so that a crash or a missing database fails here too.
floorplan-check-bad:
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_floorplan.tcl \
		CHECK_FLOORPLAN_ODB=$(DAC_BUILD)/2_floorplan.odb CHECK_PLACED_ODB=$(DAC_BUILD)/3_place.odb \
		CHECK_MODIFY=$(DAC_ROOT)/tests/cases/floorplan_bad.tcl \
		> $(DAC_BUILD)/check_floorplan_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL  macro row 1" $(DAC_BUILD)/check_floorplan_bad.log
	grep -q "FAIL  pin sides: check0_req_valid" $(DAC_BUILD)/check_floorplan_bad.log
	grep -q "FAIL  reserved M7 tracks" $(DAC_BUILD)/check_floorplan_bad.log

clean-floorplan:
	$(ORFS) clean_floorplan clean_place

clean-place:
	$(ORFS) clean_place
