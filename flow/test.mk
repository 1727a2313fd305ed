DAC_TEST_ROOT := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))

FLOW_HOME ?= /opt/orfs/flow
ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DAC_MACRO_MODELS = $(addprefix $(DAC_TEST_ROOT)/tb/models/,fakeram_256x64.v fakeram7_256x32.v fakeram_32x46.v)

# scan chains on a stitched copy of the placed design
SCAN_DIR ?= $(DAC_TEST_ROOT)/build/scan
SCAN_DB ?= $(DAC_TEST_ROOT)/build/dac/3_place.odb
SCAN_CHAINS ?= $(SCAN_DIR)/scan_chains.txt
SCAN_BROKEN_CHAIN = 5

.PHONY: scan-stitch scan-sim scan-sim-bad reset-sim reset-sim-bad core-reset-seeds

scan-stitch: $(SCAN_DIR)/dac_scan.v

$(SCAN_DIR)/dac_scan.v: $(SCAN_DB) $(DAC_TEST_ROOT)/flow/scripts/scan_stitch.tcl $(DAC_TEST_ROOT)/scripts/scan_shift_sim.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_OUT_DIR=$(SCAN_DIR) SCAN_CHAIN_REPORT=$(SCAN_CHAINS) \
	SCAN_STITCH_TCL=$(DAC_TEST_ROOT)/flow/scripts/scan_stitch.tcl \
		openroad -threads 4 -no_init -exit $(DAC_TEST_ROOT)/scripts/scan_shift_sim.tcl > $(SCAN_DIR)/stitch.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/stitch.log; rm -f $@; exit 1; }
	grep "^scan_stitch:" $(SCAN_DIR)/stitch.log

SCAN_SIM = python3 $(DAC_TEST_ROOT)/scripts/scan_shift_sim.py --netlist $(SCAN_DIR)/dac_scan.v \
	--chains $(SCAN_CHAINS) --kit $(ASAP7_CELL_MODELS) --macros $(DAC_MACRO_MODELS)

scan-sim: $(SCAN_DIR)/dac_scan.v
	$(SCAN_SIM) --work $(SCAN_DIR)/shift

# One chain with a flop cut off from its neighbour must fail alone, so a
# crash or a missing netlist cannot pass here. Where buffers of the routed
# design sit in the chain, the cut already shows when the chain is traced.
scan-sim-bad: $(SCAN_DIR)/dac_scan.v
	$(SCAN_SIM) --work $(SCAN_DIR)/shift_broken --break-chain $(SCAN_BROKEN_CHAIN) \
		> $(SCAN_DIR)/shift_broken.log 2>&1; test $$? -eq 1
	grep -Eqx "chain +$(SCAN_BROKEN_CHAIN) .* FAIL|scan_shift_sim: FAIL chain $(SCAN_BROKEN_CHAIN) traces to .*" \
		$(SCAN_DIR)/shift_broken.log
	grep -Eq "^scan_shift_sim: FAIL chains? $(SCAN_BROKEN_CHAIN)( |$$)" $(SCAN_DIR)/shift_broken.log
	@echo "scan-sim-bad: chain $(SCAN_BROKEN_CHAIN) broken and caught"

# four-state reset of the RTL
RESET_DIR ?= $(DAC_TEST_ROOT)/build/scan
RESET_SIM = cd $(DAC_TEST_ROOT) && python3 scripts/reset_sim.py --design design.json \
	--bench scripts/reset_sim.v --models tb/models

reset-sim:
	$(RESET_SIM) --work $(RESET_DIR)/reset

reset-sim-bad:
	mkdir -p $(RESET_DIR)
	$(RESET_SIM) --work $(RESET_DIR)/reset_bad --remove-reset > $(RESET_DIR)/reset_bad.log 2>&1; test $$? -eq 1
	grep -q "RESET SIM FAIL: [0-9]* unknown control outputs" $(RESET_DIR)/reset_bad.log
	grep -Eq "core controls [01]{4}x[01]" $(RESET_DIR)/reset_bad.log
	@echo "reset-sim-bad: flop without reset caught"

# test=core_reset over twelve seeds, recorded in runs/
SEEDS_THREADS ?= 3
core-reset-seeds:
	cd $(DAC_TEST_ROOT) && python3 scripts/bench_seeds.py --design design.json --test core_reset --seeds 12 \
		--threads $(SEEDS_THREADS) --work build/seeds/core_reset --output runs/core_reset_seeds.txt
