export DESIGN_NAME     = kudus_ddp
export DESIGN_NICKNAME = kudus_ddp
export PLATFORM        = asap7

KUDUS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export KUDUS_FLOW := $(KUDUS_ROOT)/flow
KUDUS_BUILD ?= $(KUDUS_ROOT)/build

# The rules script's copy of the kit, never the installed one
export PLATFORM_DIR ?= $(KUDUS_BUILD)/platform/asap7
export KUDUS_RULES  ?= $(KUDUS_BUILD)/platform

# SOURCES
KUDUS_RTL ?= $(KUDUS_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(KUDUS_RTL)/*.sv))
export SDC_FILE     ?= $(KUDUS_FLOW)/constraints/flow.sdc

# The flow drops SDC_FILE after the floorplan, so the post-tree hook reads it under this name
export KUDUS_SDC    := $(SDC_FILE)

# MACROS
KUDUS_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(KUDUS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(KUDUS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register file ships no GDS
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner; every later step times slow and fast together.
# The macros have a typical view only, so the same file serves both corners.
export CORNER          = WC
export CORNERS         = slow fast
# RVT buffers are read only for the port driver that the SDC names; the Makefile bars them.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The first threshold gives the flops, clock buffers and tie cells, and SLVT is for repair
export ASAP7_USE_VT    = LVT SLVT

# SYNTHESIS
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# DONT_USE_CELLS comes from the Makefile's command line, since the platform overwrites it

# FLOORPLAN
# Placeholder outline from the synthesized area; the floorplan script replaces it with the
# designed outline, which also counts scan and padding.
export CORE_UTILIZATION  = 50
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN       = 2.16
export FOOTPRINT_TCL     = $(KUDUS_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(KUDUS_FLOW)/pdn.tcl

# ROUTING LAYERS
# M1 holds only cell pins and rails, so signals route on M2 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY             = 0.55
export GPL_TIMING_DRIVEN         = 1
export GPL_ROUTABILITY_DRIVEN    = 1

# TIMING
export HOLD_SLACK_MARGIN         = 10
export SKIP_CTS_REPAIR_TIMING    = 1
export SKIP_INCREMENTAL_REPAIR   = 1
export SKIP_REPORT_METRICS       = 1

# CLOCK TREE
# Built by structure before the tree builder runs (flow/clock, specification, Clock tree for
# release 1.1). Leaf drivers: a clock gate copy or a BUFx12 for every group of at most
# KUDUS_LEAF_SIZE registers within KUDUS_LEAF_SPAN um, and a buffer beside each macro clock pin.
# Above them a binary trunk of KUDUS_TRUNK_DEPTH levels, and one of KUDUS_TRUNK_REGISTER_DEPTH
# below the divider gate, which hangs KUDUS_TRUNK_DIVIDER_LEVEL levels below the port. The builder
# itself builds nothing, since every clock net is left out; its settings stay as the flow's
# defaults for the nets that the repair may add. Dummy loads would only slow leaves.
export CTS_BUF_LIST         = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_BUF_DISTANCE     = 80
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 25
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-buf_list "$(CTS_BUF_LIST)" -dont_use_dummy_load
export KUDUS_LEAF_SIZE            = 16
export KUDUS_LEAF_SPAN            = 20
export KUDUS_LEAF_BUFFER          = BUFx12_ASAP7_75t_SL
export KUDUS_LEAF_GATE            = ICGx4_ASAP7_75t_SL
export KUDUS_MACRO_CLOCK_CELL     = BUFx12_ASAP7_75t_SL
export KUDUS_TRUNK_DEPTH          = 6
export KUDUS_TRUNK_REGISTER_DEPTH = 4
export KUDUS_TRUNK_DIVIDER_LEVEL  = 0
export KUDUS_DIVIDER_GATE         = ICGx5_ASAP7_75t_SL
export KUDUS_TRUNK_CLUSTER        = BUFx16f_ASAP7_75t_SL
export KUDUS_TRUNK_BRANCH         = BUFx16f_ASAP7_75t_SL
# Clusters wider than KUDUS_TRUNK_SPAN um get several cluster buffers under the same branch buffer.
# Ladders for equal stage delay (flow/clock/tree_sizing.tcl), ':' between ladders: each starts at
# the tree's own cell and goes to slower cells of the same or smaller input capacitance, and the
# divider gate's ladder sets reg_clk's mean arrival against core_clk's.
export KUDUS_TRUNK_SPAN           = 40
export KUDUS_SIZING_LEVELS        = cluster leaf
export KUDUS_SIZING_LADDERS       = BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L:BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_SL:ICGx4_ASAP7_75t_SL ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L
export KUDUS_SIZING_QUANTILES     = cluster 0.9 leaf 0.9
export KUDUS_DIVIDER_LADDER       = ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L
# Delay cell of the hold repair at a pin (flow/repair/hold_pins.tcl, flow/eco/hold_branch.tcl)
export KUDUS_HOLD_CELL         = BUFx2_ASAP7_75t_SL
export KUDUS_PORT_BUFFER       = BUFx4_ASAP7_75t_L

# HOOKS
export POST_FLOORPLAN_TCL    = $(KUDUS_FLOW)/hooks/post_floorplan.tcl
export PRE_GLOBAL_PLACE_TCL  = $(KUDUS_FLOW)/hooks/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(KUDUS_FLOW)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL        = $(KUDUS_FLOW)/hooks/pre_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(KUDUS_FLOW)/hooks/pre_place.tcl
export POST_DETAIL_PLACE_TCL = $(KUDUS_FLOW)/hooks/post_place.tcl
export PRE_CTS_TCL           = $(KUDUS_FLOW)/hooks/pre_cts.tcl
export POST_CTS_TCL          = $(KUDUS_FLOW)/hooks/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(KUDUS_FLOW)/hooks/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(KUDUS_FLOW)/hooks/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(KUDUS_FLOW)/hooks/route_trunk.tcl
export PRE_FINAL_REPORT_TCL  = $(KUDUS_FLOW)/hooks/pre_final_report.tcl

# THREADS
# A fixed count keeps placement and routing repeatable from run to run; the Makefile passes
# the same number.
export NUM_CORES ?= 8
