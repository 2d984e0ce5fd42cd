export DESIGN_NAME = xhd_top
export PLATFORM = asap7

export XHD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(XHD_ROOT)/flow/xhd_top

# engine abstracts
ENGINE_VIEWS ?= $(XHD_ROOT)/build/xhd_engine/results/asap7/xhd_engine/base
export ENGINE_LEF ?= $(ENGINE_VIEWS)/xhd_engine.lef
export ENGINE_LIB_SLOW ?= $(ENGINE_VIEWS)/xhd_engine_slow.lib
export ENGINE_LIB_FAST ?= $(ENGINE_VIEWS)/xhd_engine_fast.lib
# The port-to-sink latency (ps) that the engine views contain, 0 for views written before
# the engine's clock tree. The SDC takes it off the engine clock pins until the top's tree.
export ENGINE_CLOCK_LATENCY ?= 0
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB_SLOW)
# The engine's port-to-flop clock latency per corner, which the top's tree balances to.
export ENGINE_LATENCY_FILE ?= $(ENGINE_VIEWS)/xhd_engine_latency.txt
export ENGINE_GDS ?= $(ENGINE_VIEWS)/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)

# sources
# The engine is read from its Liberty view, so none of its files is listed.
TOP_RTL_DIR ?= $(XHD_ROOT)/rtl
TOP_FILES = xhd_top.v xhd_core_reset.v xhd_ahb_regs.v xhd_async_fifo.v xhd_dispatch.v \
            xhd_input_router.v xhd_input_lane.v xhd_merge.v xhd_merge_lane.v xhd_sync.v \
            xhd_reset_sync.v xhd_clock_gate.v
export VERILOG_FILES = $(addprefix $(TOP_RTL_DIR)/,$(TOP_FILES))
export SDC_FILE = $(XHD_ROOT)/constraints/xhd_top.sdc
export XHD_CONSTRAINTS_DIR = $(XHD_ROOT)/constraints

# synthesis
export CORNER = WC
# SLVT is loaded for the clock buffers that the tree scripts place, and is in
# DONT_USE_CELLS for synthesis and repair.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(TOP_DIR)/synth.tcl

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_LIB_FAST)

# floorplan
# The die is the L of the engine partitions and the two strips, with the host DMA
# station in the notch above (261.63, 275.13). The horizontal strip is 45 um high, because
# every horizontal wire between the corner and engines 1 to 3 runs in it (M7 runs only
# vertically over the partitions), and at 30 um its M4 and M6 tracks overflowed. Edges lie
# on whole rows (0.27 um) and sites (0.054 um). The width leaves room for the 0.04 um that
# place_macro adds to put the mirrored engines' pins on track.
# The vertical notch edge also lies on a boundary of global routing's 0.57 um gcells. At
# 260.01 um a gcell column kept only 0.09 um inside the die; global routing gave its crossing
# at the corner a capacity of 3, sent 10 to 17 nets through it and, in its last iterations,
# some through gcells outside the die, and did not converge there after 50 extra iterations.
export TOP_OUTLINE = 0 0 950.4 0 950.4 275.13 261.63 275.13 261.63 720.09 0 720.09
export DIE_AREA = $(TOP_OUTLINE)

# The rows of the horizontal strip stop one row short of the notch. A rail on the notch
# edge itself would be cut by the notch's obstruction and leave that row unpowered.
export CORE_AREA = 0 0 950.4 0 950.4 274.86 261.63 274.86 261.63 720.09 0 720.09
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_TAPCELL_TCL = $(TOP_DIR)/strips.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
# The clock nets route on M5 to M7, as the tree scripts' wire estimate assumes. On M4 the
# skid registers' clocks came over 100 ps later at global route than after the tree.
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# placement
# At a density of 0.40 in 30 um strips the top's cells packed near the corner, where
# global routing overflowed by about 26,000 tracks. At 0.25 the input lanes spread along
# the arms, which lengthened their load paths and their gated clock trees. The wider
# strip takes 0.35, and the placer inflates cells where it sees congestion.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/placed.tcl

# clock tree
# cts_pre.tcl takes the engines off the clk net, so the tree builder clocks only the
# top's registers. cts_post.tcl gives the engines their trunks, holds the registers back
# to the engines' flops, reads the port budgets against the tree and then repairs timing.
export TOP_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
# Slew repair aims 30% under the limit (0.224 ns). On the routed top of run top-route-11
# the ECO stage's extraction read up to 522 ps at placement buffers on long wires, which the
# repair at global route had passed, and on the routed engine of run engine-build-2 the
# extracted slew of pins over 0.2 ns was 1.08 times global route's in the median and 1.32
# times at the ninetieth percentile.
export SLEW_MARGIN = 30

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_pre.tcl
# repeaters on global routes whose detours make slew that the repair does not see
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_slew.tcl
export TOP_GRT_SLEW_LIMIT ?= 0.24
# The last overflows, single gcells at the notch corner, cleared after 28 and 29 extra
# iterations in two runs, so the router gets more than the stock 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/routed.tcl
# Repair on the routed top's extracted parasitics (eco_repair.tcl). Sign-off's slack came within
# 1 ps of the flow's on the layout of run top-route-6, so the margins only cover the wires
# that detailed routing gives the new nets.
export TOP_ECO_SETUP_MARGIN ?= 8
export TOP_ECO_HOLD_MARGIN ?= 4
# The ECO's first routing pass. Without a limit the router's count fell from 2,029 to 31 in
# its first four iterations (30 minutes on six threads), then to 10, 10 and 9 in
# iterations of nine minutes each; the nets named in what is left after four are routed
# again in a second pass (eco_route.tcl).
export TOP_ECO_ROUTE_ITERATIONS ?= 4
# Passes of the ECO's routing, and the reach round each violation left after a pass inside
# which held nets are released for the next: releasing only the nets that the router named
# left 44 violations after the next pass's first iteration (run top-eco-repair-1). With a
# reach of 0.5 um, passes two to four ended with 10, 3 and 19 violations, all in one spot of
# about 6 by 20 um (run top-eco-repair-2); the last pass therefore gets a reach of 2 um and
# more iterations.
export TOP_ECO_ROUTE_PASSES ?= 5
export TOP_ECO_RELEASE_MARGIN ?= 0.5
export TOP_ECO_LAST_RELEASE_MARGIN ?= 2.0
export TOP_ECO_LAST_ITERATIONS ?= 16
# The slew repeaters (eco_slew.tcl) keep out of the inner corner of the L, boxes in um
# ({x0 y0 x1 y1} each): the corner square of the two strips and 40 um of the lower strip
# and 25 um of the column beyond the notch corner (261.63, 275.13).
export TOP_SLEW_ECO_KEEPOUT ?= {230 230 300 300}
# and the guides of the nets that they split keep out of 10 um round the notch corner
export TOP_SLEW_ECO_ROUTE_KEEPOUT ?= {252 265 272 285}

# finishing
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final.tcl
