export DESIGN_NAME = dac
export PLATFORM    = asap7

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE      ?= $(FLOW_DIR)/sdc/dac.sdc

# synthesis, cell list and scan
-include $(FLOW_DIR)/synthesis.mk

# macros
DAC_MACROS = fakeram_256x64 fakeram7_256x32 fakeram_32x46
export ADDITIONAL_LEFS := $(sort $(ADDITIONAL_LEFS) \
  $(foreach macro,$(DAC_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef))
export ADDITIONAL_LIBS := $(sort $(ADDITIONAL_LIBS) \
  $(foreach macro,$(DAC_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib))

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(FLOW_DIR)/outline.mk
export FOOTPRINT_TCL        = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl
ifneq ($(wildcard $(FLOW_DIR)/scripts/scan_swap.tcl),)
export POST_FLOORPLAN_TCL  ?= $(FLOW_DIR)/scripts/scan_swap.tcl
endif

# power grid
export PDN_TCL      = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_stacks.tcl

# placement
export PLACE_DENSITY     = 0.55
export GPL_TIMING_DRIVEN = 1
# Spare cell groups take their sites once the logic has spread, ahead of
# legalization (flow/scripts/spare_cells.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
# Output port buffers move to their pins ahead of placement repair, so that
# the Liberty models see a short wire at each output (scripts/port_buffers.tcl).
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/port_buffers.tcl

# Repair here and at global routing keeps slew and capacitance a fifth inside
# the Liberty limits, because a net routed again can come out longer than its
# estimate (R2-H2: a scan-out net at 321.2 ps after the hold stage's route).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# clock tree
# The macro clock pins leave the tree for its synthesis and join an early leaf
# afterwards. Repair waits for that and for the port budgets of the built tree.
# The sizes are derived in the specification (Clock tree). A BUFx12f at the
# root and the middle sizes on the trunk and branches; leaves of at most 12
# registers within 20 um on a BUFx8 each.
DAC_CTS_ROOT_BUFFER      ?= BUFx12f_ASAP7_75t_R
DAC_CTS_BUFFERS          ?= BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
DAC_CTS_SINK_BUFFER      ?= BUFx8_ASAP7_75t_R
DAC_CTS_CLUSTER_SIZE     ?= 12
DAC_CTS_CLUSTER_DIAMETER ?= 20
DAC_CTS_BALANCE_LEVELS   ?= 0
export CTS_BUF_LIST = $(DAC_CTS_BUFFERS)
# Trunk and branch nets get double spacing on M4 to M7. With 0 the builder's
# own rule stands. M5 and M6 alone made the register trunk zigzag in global
# routing, 28 ps later than the tree stage's estimate.
export DAC_CLOCK_TRUNK        ?= 1
export DAC_CLOCK_TRUNK_LAYERS ?= M4-M7
# The tree builder puts the clock gates on a tree of their own, clustered by
# four within 84 um, and their clock pins then arrived 150 ps apart at SS. A
# diameter of 30 um keeps the gate leaves short. CTS_ARGS replaces the stock
# arguments, so those are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_max_diameter 30 \
  -root_buf $(DAC_CTS_ROOT_BUFFER) -buf_list {$(CTS_BUF_LIST)} -sink_clustering_buffer $(DAC_CTS_SINK_BUFFER) \
  -sink_clustering_size $(DAC_CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(DAC_CTS_CLUSTER_DIAMETER) \
  $(if $(filter 1,$(DAC_CLOCK_TRUNK)),-apply_ndr none) $(if $(filter 1,$(DAC_CTS_BALANCE_LEVELS)),-balance_levels)
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to what sign-off adds at FF beyond the flow's estimate:
# in R12 the flow repaired to 10 ps and sign-off read 5.8 ps at FF, so
# 4.2 ps, rounded up (specification, Clock tree).
export HOLD_SLACK_MARGIN ?= 5
ifneq ($(wildcard $(FLOW_DIR)/scripts/scan_stitch.tcl),)
export DAC_SCAN_STITCH_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
endif

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
