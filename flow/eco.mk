.PHONY: spare-dry-run

# Dry run of a metal-only fix on a copy of a routed database. One input of a
# spare gate and the D input of a spare flip-flop of one group are connected
# to a neighbouring net and routed with the base layers held, as a variant of
# the final stage in its own folder, which the release never reads. The
# frozen check then compares the result with the copy.
SPARE_DRY_RUN_ODB  ?= $(DAC_BUILD)/6_final.odb
SPARE_DRY_RUN_SPEF ?= $(firstword $(wildcard $(DAC_ECO_RESULTS)/6_final.spef) $(DAC_RESULTS)/6_final.spef)
SPARE_DRY_RUN_DIR  ?= $(DAC_ROOT)/build/eco_dry_run
SPARE_DRY_RUN_GATE ?= spare_g00_nand0
SPARE_DRY_RUN_FLOP ?= spare_g00_flop0
SPARE_DRY_RUN_RESULTS = $(SPARE_DRY_RUN_DIR)/orfs/results/asap7/dac/spare
SPARE_DRY_RUN_LOGS    = $(SPARE_DRY_RUN_DIR)/orfs/logs/asap7/dac/spare
SPARE_DRY_RUN_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
	WORK_HOME=$(SPARE_DRY_RUN_DIR)/orfs \
	FLOW_VARIANT=spare \
	DAC_CELLS_DIR=$(SPARE_DRY_RUN_DIR)/cells \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DAC_FLOW_DONT_USE)'

spare-dry-run:
	rm -rf $(SPARE_DRY_RUN_DIR)/orfs $(SPARE_DRY_RUN_DIR)/start.odb
	mkdir -p $(SPARE_DRY_RUN_DIR)
	cp $(SPARE_DRY_RUN_ODB) $(SPARE_DRY_RUN_DIR)/start.odb
	$(SPARE_DRY_RUN_ORFS) run RUN_SCRIPT=$(DAC_ROOT)/eco/spare_dry_run.tcl RUN_LOG_NAME_STEM=spare_dry_run \
		SPARE_DRY_RUN_ODB=$(SPARE_DRY_RUN_DIR)/start.odb SPARE_DRY_RUN_SPEF=$(SPARE_DRY_RUN_SPEF) \
		SPARE_DRY_RUN_GATE='$(SPARE_DRY_RUN_GATE)' SPARE_DRY_RUN_FLOP='$(SPARE_DRY_RUN_FLOP)' \
		SPARE_DRY_RUN_OUT=$(SPARE_DRY_RUN_RESULTS)
	$(SPARE_DRY_RUN_ORFS) do-6_report do-gds
	signoff run eco/dry_run.toml --only frozen -v -j $(NUM_CORES) --out $(SPARE_DRY_RUN_DIR)/signoff \
		-D start=$(SPARE_DRY_RUN_DIR)/start.odb -D result=$(SPARE_DRY_RUN_RESULTS)/6_final
	grep "^spare_dry_run: " $(SPARE_DRY_RUN_LOGS)/spare_dry_run.log
	grep '"finish__timing__\(setup\|hold\)__ws"' $(SPARE_DRY_RUN_LOGS)/6_report.json
