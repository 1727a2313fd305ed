DAC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DAC_ROOT := $(abspath $(DAC_FLOW_DIR)/..)

# approved cell list, built from the kit's Liberty on first use
DAC_CELLS_DIR ?= $(DAC_ROOT)/build/dac/cells
DAC_KIT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

ifeq ($(wildcard $(DAC_CELLS_DIR)/dont_use.txt),)
  DAC_CELLS_LOG := $(shell tclsh $(DAC_ROOT)/scripts/cell_list.tcl $(DAC_KIT_LIBERTY) $(DAC_CELLS_DIR) 2>&1)
  ifneq ($(.SHELLSTATUS),0)
    $(error $(DAC_CELLS_LOG))
  endif
endif

# DFFHQx4 is on the list but has no scan twin, so every flop must map to DFFHQN
DAC_APPROVED := $(strip $(file < $(DAC_CELLS_DIR)/approved.txt))
DAC_DONT_USE_CELLS := $(strip $(file < $(DAC_CELLS_DIR)/dont_use.txt)) $(filter DFFHQx4_%,$(DAC_APPROVED))

# threshold voltages
# The first flavour gives flops, clock buffers, ties and fill. Synthesis maps
# logic to DAC_SYNTH_VT alone, and the later stages may use every flavour.
export ASAP7_USE_VT = RVT LVT SLVT
DAC_FLOP_VT ?= R
DAC_SYNTH_VT ?= L
DAC_SEQUENTIAL := DFF% DHL% DLL% ICG% SDF%
export DAC_SYNTH_DONT_USE = $(DAC_DONT_USE_CELLS) \
  $(filter-out $(DAC_SEQUENTIAL),$(filter-out $(addprefix %_ASAP7_75t_,$(DAC_SYNTH_VT)),$(DAC_APPROVED))) \
  $(filter $(DAC_SEQUENTIAL),$(filter-out %_ASAP7_75t_$(DAC_FLOP_VT),$(DAC_APPROVED)))

# macros, blackboxes from the platform's views
DAC_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_32x46
export ADDITIONAL_LEFS += $(foreach macro,$(DAC_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(DAC_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# constraints, one file for the flow and both sign-off modes
export DAC_SDC_FILE = $(DAC_FLOW_DIR)/sdc/dac.sdc

# synthesis
# The stock adder map uses FAx1 and HAxp5, which are off the list. ABC maps
# once, with the script of ABC_AREA, which sizes and buffers for delay. Its
# clock period comes from clk_period in the SDC.
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(firstword $(DAC_SYNTH_VT))
export SYNTH_SCRIPT = $(DAC_FLOW_DIR)/scripts/synth_cells.tcl
export SYNTH_CANONICALIZE_TCL = $(DAC_FLOW_DIR)/scripts/synth_keep.tcl
# The early reset sample has the same input as the first stage of the core
# reset synchronizer, and the two would be merged into one flip-flop that
# feeds both the second stage and the axi_arvalid gate.
export DAC_KEEP_REGISTERS ?= dac_pipe/fill_* dac_reset_sample/sample dac_reset_sync/sync_meta

# list checks, outside the stock flow
.PHONY: dac-cells dac-check-netlist dac-check-netlist-case
dac-cells:
	tclsh $(DAC_ROOT)/scripts/cell_list.tcl $(DAC_KIT_LIBERTY) $(DAC_CELLS_DIR)

DAC_NETLIST ?= $(RESULTS_DIR)/6_final.v
dac-check-netlist:
	tclsh $(DAC_ROOT)/scripts/check_netlist.tcl $(DAC_NETLIST) $(DAC_CELLS_DIR)/approved.txt

# A netlist with off-list cells and too much SLVT must be refused for those
# reasons. A crash also exits with 1, hence the look at the report.
DAC_CASE_LOG = $(DAC_CELLS_DIR)/off_list_cells.log
dac-check-netlist-case:
	tclsh $(DAC_ROOT)/scripts/check_netlist.tcl $(DAC_ROOT)/tests/cases/off_list_cells.v \
		$(DAC_CELLS_DIR)/approved.txt > $(DAC_CASE_LOG) 2>&1; test $$? -eq 1
	grep -q "off list   3 instances" $(DAC_CASE_LOG)
	grep -q "slvt       2 (40.0%" $(DAC_CASE_LOG)
	grep -q "check_netlist: FAIL" $(DAC_CASE_LOG)
