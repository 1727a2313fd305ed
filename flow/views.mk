# hand-off views of the routed block, under build/views
# The LEF and the Liberty models are also committed under views/ (make
# views-update), and sign-off compares the two.

VIEWS_DIR = $(DAC_ROOT)/build/views
VIEWS_ODB = $(DAC_BUILD)/6_final.odb
VIEWS_SPEF = $(firstword $(wildcard $(DAC_ECO_RESULTS)/6_final.spef) $(DAC_RESULTS)/6_final.spef)
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_COMMITTED = dac.lef dac_ss.lib dac_tt.lib dac_ff.lib
MODEL_CHECK_DIR = $(VIEWS_DIR)/model_check

# The models' nominal port timing may differ from the block's by 5 ps, for
# the reason that the integration notes give.
MODEL_CHECK_BOUND_PS = 5.0

.PHONY: views views-layout views-sdc views-timing views-spef views-update \
	lef-check lef-check-bad model-check model-check-bad

views: views-layout views-sdc views-timing views-spef lef-check lef-check-bad model-check model-check-bad

# GDS, netlists and the abstract
views-layout:
	@mkdir -p $(VIEWS_DIR)
	cp $(DAC_BUILD)/6_final.gds $(VIEWS_DIR)/dac.gds
	cp $(DAC_BUILD)/6_final.v $(VIEWS_DIR)/dac.v
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/views_layout.tcl RUN_LOG_NAME_STEM=views_layout \
		VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_DIR)/dac.lef VIEWS_NETLIST=$(VIEWS_DIR)/dac_pg.v

# Constraints of each mode, and those of the timing models: func without
# drivers and loads. write_timing_model counts a driving cell into every
# arc, and sets the loads aside only after the parasitics have been
# annotated with them, so that output arcs would count the load twice.
views-sdc:
	@mkdir -p $(VIEWS_DIR)
	for mode in $(VIEWS_MODES); do \
		$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			VIEWS_MODE=$$mode VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
			VIEWS_SOURCE_SDC=$(FLOW_MK_DIR)/sdc/dac.sdc VIEWS_SDC=$(VIEWS_DIR)/dac_$$mode.sdc || exit 1; \
	done
	grep -q '^set_driving_cell ' $(VIEWS_DIR)/dac_func.sdc
	grep -q '^set_load ' $(VIEWS_DIR)/dac_func.sdc
	grep -v '^set_driving_cell \|^set_load ' $(VIEWS_DIR)/dac_func.sdc > $(VIEWS_DIR)/dac_model.sdc
	! grep -q 'set_driving_cell\|set_load' $(VIEWS_DIR)/dac_model.sdc

# Liberty models, one session a corner
views-timing: views-sdc
	for corner in $(VIEWS_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$$corner \
			VIEWS_CORNER=$$corner VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
			VIEWS_SDC=$(VIEWS_DIR)/dac_model.sdc \
			VIEWS_LIB=$(VIEWS_DIR)/dac_$$(echo $$corner | tr A-Z a-z).lib || exit 1; \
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

# Port timing of the routed block and of each Liberty model in a wrapper,
# at every corner and mode. $(1) work directory.
define block-port-timing
	@mkdir -p $(1)
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			$(ORFS) run RUN_SCRIPT=$(DAC_ROOT)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_$${corner}_$$mode \
				PORT_TIMING_CORNER=$$corner PORT_TIMING_MODE=$$mode PORT_TIMING_ODB=$(VIEWS_ODB) \
				PORT_TIMING_SPEF=$(VIEWS_SPEF) PORT_TIMING_OUT=$(1)/block_$${corner}_$$mode.txt > /dev/null || exit 1; \
		done; \
	done
endef

# $(1) model directory, $(2) work directory
define model-port-timing
	@mkdir -p $(2)
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			PORT_TIMING_MODEL=$(1)/dac_$$(echo $$corner | tr A-Z a-z).lib PORT_TIMING_NETLIST=$(VIEWS_DIR)/dac.v \
				PORT_TIMING_MODE=$$mode PORT_TIMING_OUT=$(2)/model_$${corner}_$$mode.txt \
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

# Models 10 ps optimistic on a setup arc and a clock-to-output arc must
# fail the same comparison.
model-check-bad: model-check
	@mkdir -p $(MODEL_CHECK_DIR)_bad/models
	for corner in $(VIEWS_CORNERS); do \
		lib=dac_$$(echo $$corner | tr A-Z a-z).lib; \
		tclsh $(DAC_ROOT)/tests/cases/timing_model_bad.tcl $(VIEWS_DIR)/$$lib $(MODEL_CHECK_DIR)_bad/models/$$lib || exit 1; \
	done
	$(call model-port-timing,$(MODEL_CHECK_DIR)_bad/models,$(MODEL_CHECK_DIR)_bad)
	$(MODEL_CHECK) --model $(MODEL_CHECK_DIR)_bad > $(MODEL_CHECK_DIR)_bad/check.log 2>&1; test $$? -eq 1
	grep -q "FAIL check0_ setup" $(MODEL_CHECK_DIR)_bad/check.log
	grep -q "FAIL axi_ setup" $(MODEL_CHECK_DIR)_bad/check.log
	@echo "model-check-bad: moved arcs caught"
