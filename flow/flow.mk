FLOW_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DAC_ROOT    := $(patsubst %/,%,$(dir $(FLOW_MK_DIR)))

export FLOW_HOME ?= /opt/orfs/flow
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

.PHONY: synth floorplan place cts global-route route final outline floorplan-check \
	floorplan-check-bad layout-image route-image spare-image spare-picture spare-check-final clock-report clock-report-bad reserved-tracks-check \
	reserved-tracks-check-bad clean-floorplan clean-place eco bump-sources \
	routed-picture

# A fresh checkout gives every source a new date. While the synthesis inputs
# hash as before, the kept results are made newer than their sources, so the
# stock flow's date rules redo nothing and only content decides below.
DAC_SYNTH_INPUTS = $(sort $(wildcard $(DAC_ROOT)/rtl/*.v)) $(FLOW_MK_DIR)/synthesis.mk \
	$(FLOW_MK_DIR)/sdc/dac.sdc $(FLOW_MK_DIR)/scripts/synth_cells.tcl \
	$(FLOW_MK_DIR)/scripts/synth_keep.tcl $(DAC_ROOT)/scripts/cell_list.tcl

synth:
	$(call stage-settings,synth,floorplan)
	@cat $(DAC_SETTINGS)/synth.mk $(DAC_SYNTH_INPUTS) | md5sum > $(DAC_SETTINGS)/synth.sum.new
	@if [ -f $(DAC_RESULTS)/1_synth.odb ] && cmp -s $(DAC_SETTINGS)/synth.sum.new $(DAC_SETTINGS)/synth.sum; then \
		find $(DAC_WORK)/results $(DAC_WORK)/logs $(DAC_WORK)/reports $(DAC_WORK)/objects \
			-type f -exec touch -c {} + 2>/dev/null; \
	elif [ -f $(DAC_RESULTS)/1_synth.odb ]; then \
		echo "synth: inputs changed, flow restarted"; \
		$(ORFS) clean_synth; \
	fi
	$(ORFS) synth
	@mv $(DAC_SETTINGS)/synth.sum.new $(DAC_SETTINGS)/synth.sum
	@mkdir -p $(DAC_BUILD)
	cp $(DAC_RESULTS)/1_2_yosys.v $(DAC_BUILD)/1_synth.v
	cp $(DAC_RESULTS)/1_synth.odb $(DAC_RESULTS)/1_synth.sdc $(DAC_BUILD)/

# The stock flow follows only a few of the hook scripts, so a stage whose
# settings or scripts hash differently from its last run starts again. Each
# stage sees config.mk up to the heading of the next stage.
DAC_SETTINGS = $(DAC_WORK)/settings
define stage-settings
	@mkdir -p $(DAC_SETTINGS)
	@sed '/^# $(2)$$/,$$d' $(FLOW_MK_DIR)/config.mk > $(DAC_SETTINGS)/$(1).new
	@if cmp -s $(DAC_SETTINGS)/$(1).new $(DAC_SETTINGS)/$(1).mk; then \
		rm $(DAC_SETTINGS)/$(1).new; \
	else \
		mv $(DAC_SETTINGS)/$(1).new $(DAC_SETTINGS)/$(1).mk; \
	fi
endef

# $(1) stage settings, $(2) result, $(3) further inputs, $(4) ORFS clean targets
define restart-if-changed
	@cat $(DAC_SETTINGS)/$(1).mk $(3) | md5sum > $(DAC_SETTINGS)/$(1).sum.new
	@if [ -f $(DAC_RESULTS)/$(2) ] && ! cmp -s $(DAC_SETTINGS)/$(1).sum.new $(DAC_SETTINGS)/$(1).sum; then \
		echo "$(1): inputs changed, stage restarted"; \
		$(ORFS) $(4); \
	fi
	@mv $(DAC_SETTINGS)/$(1).sum.new $(DAC_SETTINGS)/$(1).sum
endef

DAC_CTS_SCRIPTS = clock_tree.tcl clock_wire.tcl clock_arrival.tcl clock_trunk.tcl clock_gates.tcl macro_clock.tcl clock_leaves.tcl clock_repair.tcl scan_stitch.tcl
# The scripts of the hand-off views read the routed database only.
DAC_VIEWS_SCRIPTS = views_layout.tcl views_sdc.tcl views_timing.tcl port_constraints.tcl lef_shapes.tcl
DAC_FLOORPLAN_INPUTS = $(FLOW_MK_DIR)/outline.mk $(wildcard $(FLOW_MK_DIR)/synthesis.mk) \
	$(filter-out $(addprefix %/,$(DAC_CTS_SCRIPTS) $(DAC_VIEWS_SCRIPTS) route_image.tcl spare_image.tcl bump_sources.tcl eco.tcl), \
		$(wildcard $(FLOW_MK_DIR)/scripts/*.tcl))
DAC_CTS_INPUTS = $(FLOW_MK_DIR)/sdc/dac.sdc $(wildcard $(addprefix $(FLOW_MK_DIR)/scripts/,$(DAC_CTS_SCRIPTS)))

floorplan: synth
	$(call stage-settings,place,clock tree)
	$(call restart-if-changed,place,2_1_floorplan.odb,$(DAC_FLOORPLAN_INPUTS),clean_floorplan clean_place)
	$(ORFS) floorplan
	cp $(DAC_RESULTS)/2_floorplan.odb $(DAC_RESULTS)/2_floorplan.sdc $(DAC_BUILD)/

place: floorplan
	$(ORFS) place
	cp $(DAC_RESULTS)/3_place.odb $(DAC_RESULTS)/3_place.sdc $(DAC_BUILD)/
	$(MAKE) -f $(FLOW_MK_DIR)/flow.mk layout-image spare-image

cts: place
	$(call stage-settings,cts,routing)
	$(call restart-if-changed,cts,4_1_cts.odb,$(DAC_CTS_INPUTS),clean_cts)
	$(ORFS) cts
	cp $(DAC_RESULTS)/4_cts.odb $(DAC_RESULTS)/4_cts.sdc $(DAC_BUILD)/

# Global routing alone, where timing and congestion are judged before the
# long detailed routing. The kept results all carry fresh dates, so a tree
# redone by changed scripts must restart routing through its inputs here.
global-route: cts
	$(call stage-settings,route,final)
	$(call restart-if-changed,route,5_1_grt.odb,$(DAC_CTS_INPUTS),clean_route)
	$(ORFS) grt

route: global-route
	$(ORFS) route
	cp $(DAC_RESULTS)/5_route.odb $(DAC_RESULTS)/5_route.sdc $(DAC_BUILD)/

final: route
	$(ORFS) finish
	cp $(DAC_RESULTS)/6_final.odb $(DAC_RESULTS)/6_final.gds $(DAC_RESULTS)/6_final.v \
		$(DAC_RESULTS)/6_final.sdc $(DAC_BUILD)/
	$(MAKE) -f $(FLOW_MK_DIR)/flow.mk route-image

# picture of the routed design, with the wiring below the M8 and M9 straps
route-image:
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/route_image.tcl \
		IMAGE_ODB=$(DAC_BUILD)/6_final.odb IMAGE_FILE=$(DAC_BUILD)/6_final.png

# the committed picture of the routed design, made smaller
routed-picture:
	convert $(DAC_BUILD)/6_final.png -resize 640x -colors 256 $(DAC_ROOT)/runs/dac_routed.png

# clock latency and skew by branch, clock slew, macro clock lead and hold
# buffers, from the extracted parasitics of the final stage (after the hold
# stage, once it has run) or the placement estimate of an earlier one. The
# typical corner is loaded too, since the clock slew limit holds there.
CLOCK_REPORT_STAGE ?= 6_final
DAC_CLOCK_REPORT = $(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/clock_report.tcl \
	CORNERS="slow typical fast" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
clock-report:
	$(DAC_CLOCK_REPORT) \
		CLOCK_REPORT_ODB=$(DAC_BUILD)/$(CLOCK_REPORT_STAGE).odb \
		CLOCK_REPORT_SDC=$(DAC_BUILD)/$(CLOCK_REPORT_STAGE).sdc \
		$(if $(filter 6_final,$(CLOCK_REPORT_STAGE)),CLOCK_REPORT_SPEF=$(firstword \
			$(wildcard $(DAC_ECO_RESULTS)/6_final.spef) $(DAC_RESULTS)/6_final.spef)) \
		RUN_LOG_NAME_STEM=clock_report_$(CLOCK_REPORT_STAGE) \
		> $(DAC_BUILD)/clock_report_$(CLOCK_REPORT_STAGE).txt; status=$$?; \
		grep -v "^read_\|^\[\|^(" $(DAC_BUILD)/clock_report_$(CLOCK_REPORT_STAGE).txt; exit $$status

# The same report must fail on the built tree with one leaf buffer weakened
# and moved away from its sinks, so that a crash or a missing section fails
# here too.
clock-report-bad:
	$(DAC_CLOCK_REPORT) CLOCK_REPORT_ODB=$(DAC_BUILD)/4_cts.odb CLOCK_REPORT_SDC=$(DAC_BUILD)/4_cts.sdc \
		CLOCK_REPORT_MODIFY=$(DAC_ROOT)/tests/cases/clock_slew_bad.tcl RUN_LOG_NAME_STEM=clock_report_bad \
		> $(DAC_BUILD)/clock_report_bad.txt 2>&1; test $$? -ne 0
	grep "^clock_slew_bad: " $(DAC_BUILD)/clock_report_bad.txt
	grep -F "over 60 ps at typical: $$(sed -n 's/^clock_slew_bad: .*, sink //p' $(DAC_BUILD)/clock_report_bad.txt)" \
		$(DAC_BUILD)/clock_report_bad.txt
	grep -E "^clock_report: FAIL [0-9]+ clock pins over 60.0 ps at typical" $(DAC_BUILD)/clock_report_bad.txt

# no metal on the reserved M7 tracks of the routed design
reserved-tracks-check:
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_reserved_tracks.tcl \
		CHECK_ROUTED_ODB=$(DAC_BUILD)/6_final.odb RUN_LOG_NAME_STEM=check_reserved_tracks

# The same check must reject a routed design with metal of each kind planted
# on reserved tracks, so that a crash or a missing database fails here too.
reserved-tracks-check-bad:
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_reserved_tracks.tcl \
		CHECK_ROUTED_ODB=$(DAC_BUILD)/6_final.odb RUN_LOG_NAME_STEM=check_reserved_tracks_bad \
		CHECK_MODIFY=$(DAC_ROOT)/tests/cases/reserved_tracks_bad.tcl \
		> $(DAC_BUILD)/check_reserved_tracks_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL  signal: 2 M7 shapes on reserved tracks" $(DAC_BUILD)/check_reserved_tracks_bad.log
	grep -q "FAIL  supply: 1 M7 shapes on reserved tracks" $(DAC_BUILD)/check_reserved_tracks_bad.log
	grep -q "FAIL  fill: 1 M7 shapes on reserved tracks" $(DAC_BUILD)/check_reserved_tracks_bad.log

# IR-drop feed points of the bumps, written into the sign-off configuration
bump-sources:
	BUMP_DB=$(DAC_BUILD)/6_final.odb BUMP_TOML=$(DAC_ROOT)/signoff/dac.bumps.toml \
		openroad -exit -no_init $(FLOW_MK_DIR)/scripts/bump_sources.tcl

# outline from the synthesized area; rewrites flow/outline.mk
OUTLINE_FILE ?= $(FLOW_MK_DIR)/outline.mk
outline: synth
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/outline.tcl OUTLINE_FILE=$(OUTLINE_FILE)

# picture of the placed spare groups, and its committed copy
spare-image:
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/spare_image.tcl \
		IMAGE_ODB=$(DAC_BUILD)/3_place.odb IMAGE_FILE=$(DAC_BUILD)/3_place_spares.png

spare-picture:
	convert $(DAC_BUILD)/3_place_spares.png -resize 640x -colors 64 $(DAC_ROOT)/runs/dac_spares.png

# picture of the placed design
layout-image:
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/layout_image.tcl \
		IMAGE_ODB=$(DAC_BUILD)/3_place.odb IMAGE_FILE=$(DAC_BUILD)/3_place.png

# floorplan, scan and spare cell targets on the placed design
floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_floorplan.tcl \
		CHECK_FLOORPLAN_ODB=$(DAC_BUILD)/2_floorplan.odb CHECK_PLACED_ODB=$(DAC_BUILD)/3_place.odb

# The same check must reject a known bad floorplan for each planted fault,
# so that a crash or a missing database fails here too.
floorplan-check-bad:
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_floorplan.tcl \
		CHECK_FLOORPLAN_ODB=$(DAC_BUILD)/2_floorplan.odb CHECK_PLACED_ODB=$(DAC_BUILD)/3_place.odb \
		CHECK_MODIFY="$(DAC_ROOT)/tests/cases/floorplan_bad.tcl $(DAC_ROOT)/tests/cases/spare_bad.tcl" \
		> $(DAC_BUILD)/check_floorplan_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL  macro row 1" $(DAC_BUILD)/check_floorplan_bad.log
	grep -q "FAIL  pin sides: check0_req_valid" $(DAC_BUILD)/check_floorplan_bad.log
	grep -q "FAIL  reserved M7 tracks" $(DAC_BUILD)/check_floorplan_bad.log
	grep -q "FAIL  spares groups: 31 groups" $(DAC_BUILD)/check_floorplan_bad.log
	grep -q -E "FAIL  spares ties: spare_g[0-9]+_nand0/A is on no net" $(DAC_BUILD)/check_floorplan_bad.log
	grep -q -E "FAIL  spares outputs: spare_g[0-9]+_nor0/Y is on the loaded net" $(DAC_BUILD)/check_floorplan_bad.log

# the spare cell groups on the routed design, with the spare flops on their
# clock leaves and scan chains
spare-check-final:
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_floorplan.tcl \
		CHECK_PLACED_ODB=$(DAC_BUILD)/6_final.odb CHECK_SPARES_FINAL=1 RUN_LOG_NAME_STEM=check_spares_final

clean-floorplan:
	$(ORFS) clean_floorplan clean_place

clean-place:
	$(ORFS) clean_place

# Hold repair on the routed design, as a variant of the final stage whose
# report and GDS the stock flow then writes. It replaces the final results,
# and is redone only when its inputs hash differently. A kept wire may
# change only within ECO_ROUTE_REACH (um) of a violation that the router
# repaired. Hold is repaired to 4 ps beyond the constraints'
# own 8 ps of uncertainty. With 8 ps, R6 took 38 buffers, and 11 markers on
# M2 at four of them stayed through three attempts; R5's sign-off read hold
# at FF 1.3 ps below the stage's own figure.
ECO_HOLD_MARGIN ?= 4
ECO_CLOCK_SLEW ?= 60
ECO_ROUTE_REACH ?= 5
DAC_ECO_RESULTS = $(DAC_WORK)/results/asap7/dac/eco
DAC_ECO_INPUTS = $(DAC_RESULTS)/6_final.odb $(DAC_RESULTS)/6_final.spef \
	$(FLOW_MK_DIR)/scripts/eco.tcl $(FLOW_MK_DIR)/scripts/clock_leaves.tcl $(FLOW_MK_DIR)/sdc/dac.sdc
eco:
	@mkdir -p $(DAC_ECO_RESULTS)
	@{ cat $(DAC_ECO_INPUTS); echo $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_ROUTE_REACH); } | md5sum > $(DAC_ECO_RESULTS)/inputs.sum.new
	if [ -f $(DAC_ECO_RESULTS)/6_final.gds ] && \
		cmp -s $(DAC_ECO_RESULTS)/inputs.sum.new $(DAC_ECO_RESULTS)/inputs.sum; then \
		echo "eco: inputs unchanged"; \
	else \
		rm -f $(DAC_ECO_RESULTS)/inputs.sum $(DAC_ECO_RESULTS)/6_* && \
		$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
			ECO_ODB=$(DAC_RESULTS)/6_final.odb ECO_SPEF=$(DAC_RESULTS)/6_final.spef \
			ECO_OUT=$(DAC_ECO_RESULTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
			ECO_ROUTE_REACH=$(ECO_ROUTE_REACH) && \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
		mv $(DAC_ECO_RESULTS)/inputs.sum.new $(DAC_ECO_RESULTS)/inputs.sum; \
	fi
	cp $(DAC_ECO_RESULTS)/6_final.odb $(DAC_ECO_RESULTS)/6_final.gds $(DAC_ECO_RESULTS)/6_final.v \
		$(DAC_ECO_RESULTS)/6_final.sdc $(DAC_BUILD)/
	$(MAKE) -f $(FLOW_MK_DIR)/flow.mk route-image
