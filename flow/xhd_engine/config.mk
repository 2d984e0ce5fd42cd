ENGINE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ENGINE_REPO_DIR := $(abspath $(ENGINE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = xhd_engine
export DESIGN_NICKNAME = xhd_engine
export NUM_CORES ?= 8

# design
# The engine's own modules, so that a change to the top's RTL leaves the engine's stamps alone
ENGINE_RTL_DIR ?= $(ENGINE_REPO_DIR)/rtl
ENGINE_MODULES = xhd_engine xhd_input_buffer xhd_table_builder xhd_huffman_decoder xhd_match_decoder \
                 xhd_copy_unit xhd_bank_channel xhd_line_assembly xhd_job_queue xhd_reset_sync \
                 xhd_clock_gate xhd_sram_256x128 xhd_sram_256x32
export VERILOG_FILES = $(foreach module,$(ENGINE_MODULES),$(ENGINE_RTL_DIR)/$(module).v)
export SDC_FILE = $(ENGINE_REPO_DIR)/constraints/xhd_engine.sdc
export XHD_CONSTRAINTS_DIR = $(ENGINE_REPO_DIR)/constraints
export ENGINE_SDC_FILE = $(SDC_FILE)

# kit
# LVT comes first, so flops and clock buffers are LVT. SLVT stays available to synthesis
# and repair, within the limit of 32% of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export ENGINE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ENGINE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS += $(ENGINE_MACRO_LEFS)
export ADDITIONAL_LIBS += $(ENGINE_MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW_DIR)/parasitics.tcl

# corners
# Synthesis maps at the slow corner, and every later stage repairs at slow and fast. The
# fakerams have one view, which serves each corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ENGINE_MACRO_LIBS)

# synthesis
# The stock adder map (FAx1, HAxp5) and ABC's generic pass give slow arithmetic at this
# size, so both are left out and ABC's speed script maps the whole design.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
export DIE_AREA = 0 0 230 230
export CORE_AREA = 1.08 1.08 228.96 228.96
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(ENGINE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6
# Clock nets route on M5 and M6, where the tree's wire estimate puts them. On M4 and up the
# gated trees in the bank channels came 62 ps later at global route than at the tree stage,
# against 5 to 25 ps for the others, and the engine's clock spread grew from 33 to 65 ps;
# on M5 and up it is 38 ps (run engine-clock-3).
export MIN_CLK_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/global_placed.tcl
export POST_RESIZE_TCL = $(ENGINE_FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW_DIR)/supplies.tcl

# repair
# Hold is repaired 10 ps past zero, because flat timing at the top reads hold inside the
# engine 4 to 6 ps worse than the engine alone.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Transitions on the routed wires read up to 12% above the global route's estimate (317 to
# 355 ps on a 50 um net of the copy unit), so slew repair aims 15% below the limit.
export SLEW_MARGIN = 15
export TNS_END_PERCENT = 100

# clock tree
# Timing repair waits for post_cts.tcl, which hangs the SRAMs on the tree and reads the
# port budgets against it first.
export PRE_CTS_TCL = $(ENGINE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# One SLVT buffer size throughout. The clock gates hang on a tree of their own, whose stock
# clusters (4 gates over 168 um) left 77 ps between the earliest and latest flops at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx24_ASAP7_75t_SL -macro_clustering_size 10 -macro_clustering_max_diameter 50

# routing
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/supplies.tcl

# final
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW_DIR)/final_names.tcl
