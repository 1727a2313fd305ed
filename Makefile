NUM_CORES ?= 8
SIGNOFF := signoff run signoff/dac.toml

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/views.mk
include flow/test.mk
include flow/eco.mk
-include model/model.mk

.PHONY: ci test bench coverage early checks layout signoff final-checks views

# Lock, design, bench, coverage and mutants, and every goal. The die area is
# measured on the placed design, which has the outline of the routed one.
test: place
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,placement,goals -D odb=build/dac/3_place.odb \
		-j $(NUM_CORES) --out build/signoff/test

bench:
	$(SIGNOFF) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

coverage:
	$(SIGNOFF) --only coverage -j $(NUM_CORES) --out build/signoff/coverage

# constraints and taps of the placed design
early: place
	$(SIGNOFF) --early build/dac/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# own checks of what sign-off does not measure
DAC_FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/dac/orfs
checks: place
	$(MAKE) -f flow/flow.mk floorplan-check floorplan-check-bad
	$(DAC_FLOW_MAKE) dac-check-netlist DAC_NETLIST=$(CURDIR)/build/dac/1_synth.v
	$(DAC_FLOW_MAKE) dac-check-netlist-case
	$(MAKE) reset-sim reset-sim-bad

ci: test early checks

# the routed design with its hold repair
layout:
	$(MAKE) final
	$(MAKE) eco

# The whole sign-off, then the project's own checks of the routed design. The
# checks run whatever the verdict, and either failure fails the target. The
# hand-off views are built first, because the sign-off run compares them with
# the committed ones.
SIGNOFF_ARGS ?= --record
signoff: layout
	status=0; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/dac || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status

final-checks:
	$(MAKE) -f flow/flow.mk floorplan-check spare-check-final reserved-tracks-check reserved-tracks-check-bad clock-report
	$(DAC_FLOW_MAKE) dac-check-netlist DAC_NETLIST=$(CURDIR)/build/dac/6_final.v
	$(MAKE) scan-sim scan-sim-bad SCAN_DB=$(CURDIR)/build/dac/6_final.odb SCAN_DIR=$(CURDIR)/build/scan/final \
		SCAN_CHAINS=$(CURDIR)/build/dac/orfs/reports/asap7/dac/base/scan_chains.txt
	$(MAKE) reset-sim
