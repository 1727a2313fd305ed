# hand-off views of the routed block, under build/views
# The LEF and the Liberty models are also committed under views/ (make
# views-update), and sign-off compares the two.

VIEWS_DIR = $(DAC_ROOT)/build/views
VIEWS_ODB = $(DAC_BUILD)/6_final.odb
VIEWS_SPEF = $(firstword $(wildcard $(DAC_ECO_RESULTS)/6_final.spef) $(DAC_RESULTS)/6_final.spef)
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
# an early and a late Liberty model for each mode and corner
VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,ss tt ff,$(foreach role,early late,dac_$(mode)_$(corner)_$(role).lib)))
VIEWS_COMMITTED = dac.lef $(VIEWS_LIBS)
VIEWS_MODEL_WORK = $(VIEWS_DIR)/model_work
MODEL_CHECK_DIR = $(VIEWS_DIR)/model_check

# The models' port timing, OCV included, may differ from the block's by 5 ps,
# 0.4% of the core period; the integration notes give what the models leave
# out.
MODEL_CHECK_BOUND_PS = 5.0

.PHONY: views views-layout views-sdc views-timing views-spef views-update \
	lef-check lef-check-bad model-check model-check-bad model-crosstalk

views: views-layout views-sdc views-timing views-spef lef-check lef-check-bad model-check model-check-bad model-crosstalk

# GDS, netlists and the abstract
views-layout:
	@mkdir -p $(VIEWS_DIR)
	cp $(DAC_BUILD)/6_final.gds $(VIEWS_DIR)/dac.gds
	cp $(DAC_BUILD)/6_final.v $(VIEWS_DIR)/dac.v
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/views_layout.tcl RUN_LOG_NAME_STEM=views_layout \
		VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_DIR)/dac.lef VIEWS_NETLIST=$(VIEWS_DIR)/dac_pg.v

# Constraints of each mode
views-sdc:
	@mkdir -p $(VIEWS_DIR)
	for mode in $(VIEWS_MODES); do \
		$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			VIEWS_MODE=$$mode VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
			VIEWS_SOURCE_SDC=$(FLOW_MK_DIR)/sdc/dac.sdc VIEWS_SDC=$(VIEWS_DIR)/dac_$$mode.sdc || exit 1; \
	done

# Liberty models: the block's early and late port timing, one session a
# corner and mode (at two threads each, all six side by side), then an early
# and a late library from each.
views-timing:
	@mkdir -p $(VIEWS_MODEL_WORK)
	pids=""; \
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			$(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/views_timing.tcl \
				RUN_LOG_NAME_STEM=views_timing_$${corner}_$$mode VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
				VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_WORK=$(VIEWS_MODEL_WORK) \
				VIEWS_RAW=$(VIEWS_MODEL_WORK)/raw_$${mode}_$$corner.lib \
				VIEWS_FIGURES=$(VIEWS_MODEL_WORK)/figures_$${mode}_$$corner.txt \
				> $(VIEWS_MODEL_WORK)/views_timing_$${corner}_$$mode.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^views_timing:' $(VIEWS_MODEL_WORK)/views_timing_*.log; test $$status -eq 0
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			lib=$(VIEWS_DIR)/dac_$${mode}_$$(echo $$corner | tr A-Z a-z); \
			python3 $(FLOW_MK_DIR)/scripts/views_liberty.py --raw $(VIEWS_MODEL_WORK)/raw_$${mode}_$$corner.lib \
				--figures $(VIEWS_MODEL_WORK)/figures_$${mode}_$$corner.txt --corner $$corner --mode $$mode \
				--early $${lib}_early.lib --late $${lib}_late.lib || exit 1; \
		done; \
	done

# ASAP7 has one set of extraction rules, so every corner has the same
# parasitics.
views-spef:
	@mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_SPEF) $(VIEWS_DIR)/dac_$$corner.spef || exit 1; \
	done

# the built LEF and Liberty become the committed ones
views-update:
	mkdir -p $(DAC_ROOT)/views
	cd $(VIEWS_DIR) && cp $(VIEWS_COMMITTED) $(DAC_ROOT)/views/

# pins, layers and reserved tracks of the written abstract
lef-check: views-layout
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_lef.tcl RUN_LOG_NAME_STEM=check_lef \
		CHECK_ROUTED_ODB=$(VIEWS_ODB) CHECK_LEF=$(VIEWS_DIR)/dac.lef

# The same check must reject an abstract with a fault of each kind.
lef-check-bad: views-layout
	@mkdir -p $(VIEWS_DIR)/lef_bad
	tclsh $(DAC_ROOT)/tests/cases/lef_bad.tcl $(VIEWS_DIR)/dac.lef $(VIEWS_DIR)/lef_bad/dac.lef
	$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/check_lef.tcl RUN_LOG_NAME_STEM=check_lef_bad \
		CHECK_ROUTED_ODB=$(VIEWS_ODB) CHECK_LEF=$(VIEWS_DIR)/lef_bad/dac.lef \
		> $(VIEWS_DIR)/lef_bad/check.log 2>&1; test $$? -ne 0
	grep -q "FAIL  reserved tracks: 2 M7 shapes" $(VIEWS_DIR)/lef_bad/check.log
	grep -q "FAIL  pins: 1 wrong, e.g. check0_req_valid" $(VIEWS_DIR)/lef_bad/check.log
	grep -q "FAIL  coverage M3" $(VIEWS_DIR)/lef_bad/check.log
	@echo "lef-check-bad: reserved track, pin and coverage faults caught"

# Port timing of the routed block and of each pair of Liberty models in a
# wrapper, at every corner and mode. $(1) work directory.
define block-port-timing
	@mkdir -p $(1)
	pids=""; \
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			$(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(DAC_ROOT)/scripts/port_timing.tcl \
				RUN_LOG_NAME_STEM=port_timing_$${corner}_$$mode \
				PORT_TIMING_CORNER=$$corner PORT_TIMING_MODE=$$mode PORT_TIMING_ODB=$(VIEWS_ODB) \
				PORT_TIMING_SPEF=$(VIEWS_SPEF) PORT_TIMING_WORK=$(1) \
				PORT_TIMING_OUT=$(1)/block_$${corner}_$$mode.txt > $(1)/block_$${corner}_$$mode.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^port_timing:' $(1)/block_*.log; test $$status -eq 0
endef

# $(1) model directory, $(2) work directory
define model-port-timing
	@mkdir -p $(2)
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			lib=$(1)/dac_$${mode}_$$(echo $$corner | tr A-Z a-z); \
			PORT_TIMING_EARLY=$${lib}_early.lib PORT_TIMING_LATE=$${lib}_late.lib \
				PORT_TIMING_NETLIST=$(VIEWS_DIR)/dac.v PORT_TIMING_MODE=$$mode \
				PORT_TIMING_OUT=$(2)/model_$${corner}_$$mode.txt \
				sta -no_init -no_splash -exit $(DAC_ROOT)/scripts/port_timing.tcl > $(2)/model_$${corner}_$$mode.log 2>&1 \
				|| { tail -5 $(2)/model_$${corner}_$$mode.log; exit 1; }; \
		done; \
	done
endef

MODEL_CHECK = python3 $(DAC_ROOT)/scripts/check_timing_model.py --block $(MODEL_CHECK_DIR) \
	--corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --bound-ps $(MODEL_CHECK_BOUND_PS)

model-check: views-timing views-layout
	$(call block-port-timing,$(MODEL_CHECK_DIR))
	$(call model-port-timing,$(VIEWS_DIR),$(MODEL_CHECK_DIR))
	$(MODEL_CHECK) --model $(MODEL_CHECK_DIR)

# Models with a fault of each kind must fail the same comparison: an early
# output arc 10 ps later, an input hold and an input setup 10 ps smaller, a
# late output arc 10 ps earlier, and a shift arc removed. The good models
# differ from the block by up to 0.01 ps, so a fault reads 9.99 to 10.01 ps.
MODEL_FAULT = (9\.99|10\.00|10\.01)
model-check-bad: model-check
	@mkdir -p $(MODEL_CHECK_DIR)_bad/models
	python3 $(DAC_ROOT)/tests/cases/timing_model_bad.py $(VIEWS_DIR) $(MODEL_CHECK_DIR)_bad/models $(VIEWS_CORNERS)
	$(call model-port-timing,$(MODEL_CHECK_DIR)_bad/models,$(MODEL_CHECK_DIR)_bad)
	$(MODEL_CHECK) --model $(MODEL_CHECK_DIR)_bad > $(MODEL_CHECK_DIR)_bad/check.log 2>&1; test $$? -eq 1
	for corner in $(VIEWS_CORNERS); do \
		for fault in "check0_ out_hold at $$corner func: \+$(MODEL_FAULT) ps at check0_req_ready" \
				"axi_ in_hold at $$corner func: \+$(MODEL_FAULT) ps at axi_rvalid" \
				"check0_ in_setup at $$corner func: \+$(MODEL_FAULT) ps at check0_req_valid" \
				"axi_ out_setup at $$corner func: \+$(MODEL_FAULT) ps at axi_rready" \
				"scan_out out_setup at $$corner shift: scan_out\[0\] is timed in the block only"; do \
			grep -qE "FAIL $$fault" $(MODEL_CHECK_DIR)_bad/check.log || { echo "model-check-bad: not caught: $$fault"; exit 1; }; \
		done; \
	done
	@echo "model-check-bad: every fault caught at every corner"

# Size of crosstalk on the port paths, which no tool here analyses: the
# block's port timing at SS in func with its coupling capacitance left out,
# against counted to ground once (model-check's tables). The timer's
# coupling factor takes only 0 or 1: any other value read as 1 in run M1.
CROSSTALK_DIR = $(VIEWS_DIR)/crosstalk
model-crosstalk: model-check
	@mkdir -p $(CROSSTALK_DIR)/0
	$(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(DAC_ROOT)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=crosstalk \
		PORT_TIMING_CORNER=SS PORT_TIMING_MODE=func PORT_TIMING_ODB=$(VIEWS_ODB) PORT_TIMING_SPEF=$(VIEWS_SPEF) \
		PORT_TIMING_WORK=$(CROSSTALK_DIR) PORT_TIMING_COUPLING=0 \
		PORT_TIMING_OUT=$(CROSSTALK_DIR)/0/model_SS_func.txt > $(CROSSTALK_DIR)/0.log 2>&1
	@echo "model-crosstalk: port slack without coupling capacitance less port slack with it, SS func"
	python3 $(DAC_ROOT)/scripts/check_timing_model.py --block $(MODEL_CHECK_DIR) --model $(CROSSTALK_DIR)/0 \
		--corners SS --modes func --bound-ps $(MODEL_CHECK_BOUND_PS) --report-only
