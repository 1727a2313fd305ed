NUM_CORES ?= 8
SIGNOFF := signoff run signoff/dac.toml

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/test.mk

.PHONY: ci test bench coverage early checks signoff

# lock, design, bench, coverage, mutants and the bench goals
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,goals -j $(NUM_CORES) --out build/signoff/test

bench:
	$(SIGNOFF) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

coverage:
	$(SIGNOFF) --only coverage -j $(NUM_CORES) --out build/signoff/coverage

# constraints and taps of the placed design
early: place
	$(SIGNOFF) --early build/dac/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# own checks of what sign-off does not measure
checks: place
	$(MAKE) -f flow/flow.mk floorplan-check floorplan-check-bad
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/dac/orfs \
		dac-check-netlist DAC_NETLIST=$(CURDIR)/build/dac/1_synth.v
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/dac/orfs \
		dac-check-netlist-case
	$(MAKE) reset-sim reset-sim-bad

ci: test place early checks

signoff:
	$(SIGNOFF) -j $(NUM_CORES)
