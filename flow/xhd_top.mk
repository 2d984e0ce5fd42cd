XHD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD = $(XHD_ROOT)/build/xhd_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/xhd_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/xhd_top/base
TOP_NUM_CORES ?= 4
# Placement and the tree run on four threads, detailed routing and the later stages on
# fourteen, since detailed routing of the top takes hours and runs alone. Each count is
# fixed, because a stage repeats exactly only at the same count.
TOP_ROUTE_CORES ?= 14
# The repair stage that keeps the routed wires (top-eco-repair) runs on twelve: each of its
# routing passes spends two of the router's iterations over the whole die.
TOP_ECO_CORES ?= 12

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped to SDFH after
# synthesis. The platform assigns its own list, so the whole list is given here.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -C $(XHD_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(XHD_ROOT)/flow/xhd_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-eco-repair top-picture top-clean top-clock-shares \
	top-synth-run top-floorplan-run top-place-run top-cts-run top-route-run top-eco-run top-eco-slew-route top-eco-route-passes top-eco-repair-run top-eco-repair-route top-final-run

# stages
# Each stage restarts from the saved database of the one before and runs again only when
# the content of its inputs changed (flow/scripts/stage.py), so a change to one stage's
# script reruns that stage, and the later ones once their input database differs. The
# recipes in this file are not among the inputs: remove build/xhd_top/stamps after editing
# one.
TOP_STAGE = $(or $(PYTHON),python3) $(XHD_ROOT)/flow/scripts/stage.py
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CONFIG = $(XHD_ROOT)/flow/xhd_top/config.mk
TOP_SDC_FILE = $(XHD_ROOT)/constraints/xhd_top.sdc $(XHD_ROOT)/constraints/sram_derates.sdc
TOP_ENGINE_VIEWS = $(ENGINE_VIEWS)/xhd_engine.lef $(ENGINE_VIEWS)/xhd_engine_slow.lib \
	$(ENGINE_VIEWS)/xhd_engine_fast.lib $(ENGINE_VIEWS)/xhd_engine_latency.txt
TOP_HOOK = $(XHD_ROOT)/flow/xhd_top
TOP_SCRIPT = $(XHD_ROOT)/flow/scripts

top-synth:
	$(TOP_STAGE) top-synth $(TOP_STAMPS)/synth -o $(TOP_BUILD)/synth.odb \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(XHD_ROOT)/rtl \
	     $(TOP_HOOK)/synth.tcl $(TOP_SCRIPT)/scan_swap.tcl $(addprefix $(ENGINE_VIEWS)/,xhd_engine.lef xhd_engine_slow.lib xhd_engine_fast.lib) \
	  -- $(MAKE) --no-print-directory top-synth-run

top-synth-run:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb

top-floorplan:
	$(TOP_STAGE) top-floorplan $(TOP_STAMPS)/floorplan -o $(TOP_BUILD)/floorplan.odb \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(TOP_BUILD)/synth.odb $(TOP_ENGINE_VIEWS) \
	     $(addprefix $(TOP_HOOK)/,pins.tcl macros.tcl strips.tcl pdn.tcl pdn_post.tcl centre_straps.tcl pin_clearance.tcl bumps.tcl power_sources.toml) \
	  -- $(MAKE) --no-print-directory top-floorplan-run

top-floorplan-run:
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb
	cp $(TOP_RESULTS)/power_sources.toml $(TOP_BUILD)/power_sources.toml

top-place:
	$(TOP_STAGE) top-place $(TOP_STAMPS)/place -o $(TOP_BUILD)/placed.odb \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(TOP_BUILD)/floorplan.odb $(TOP_ENGINE_VIEWS) \
	     $(addprefix $(TOP_HOOK)/,global_placed.tcl placed.tcl) \
	     $(addprefix $(TOP_SCRIPT)/,top_scan_chains.tcl top_paths.tcl top_picture.tcl) \
	  -- $(MAKE) --no-print-directory top-place-run

top-place-run:
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp $(TOP_REPORTS)/3_placed.png $(TOP_REPORTS)/3_worst_paths.txt $(TOP_REPORTS)/3_placed_timing.txt $(TOP_BUILD)/

top-cts:
	$(TOP_STAGE) top-cts $(TOP_STAMPS)/cts -o $(TOP_BUILD)/cts.odb \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(TOP_BUILD)/placed.odb $(TOP_ENGINE_VIEWS) \
	     $(addprefix $(TOP_HOOK)/,cts_pre.tcl cts_post.tcl clock_balance.tcl tree_fixes.tcl) \
	     $(addprefix $(TOP_SCRIPT)/,top_clock_tree.tcl top_clock_report.tcl top_scan_chains.tcl top_paths.tcl port_net_names.tcl) \
	  -- $(MAKE) --no-print-directory top-cts-run

top-cts-run:
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb
	cp $(TOP_REPORTS)/4_clock.txt $(TOP_REPORTS)/4_cts_timing.txt $(TOP_BUILD)/

top-route:
	$(TOP_STAGE) top-route $(TOP_STAMPS)/route -o $(TOP_BUILD)/routed_unfixed.odb \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(TOP_BUILD)/cts.odb $(TOP_ENGINE_VIEWS) \
	     $(addprefix $(TOP_HOOK)/,route_pre.tcl grt_slew.tcl eco_slew_lib.tcl routed.tcl) \
	  -- $(MAKE) --no-print-directory top-route-run

top-route-run:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unfixed.odb
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/routed_unfixed.odb

# repair of the routed database on extracted parasitics, left unchanged when it passes
top-eco:
	$(TOP_STAGE) top-eco $(TOP_STAMPS)/eco -o $(TOP_BUILD)/routed.odb \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(TOP_BUILD)/routed_unfixed.odb $(TOP_ENGINE_VIEWS) \
	     $(addprefix $(TOP_HOOK)/,eco.tcl eco_slew.tcl eco_slew_extract.tcl eco_hold.py eco_route.tcl \
	       eco_report.tcl eco_held.tcl eco_dont_use.tcl route_pre.tcl eco_slew_lib.tcl eco_swap.tcl eco_swap_lib.tcl) \
	     $(TOP_SCRIPT)/top_paths.tcl $(TOP_SCRIPT)/port_net_names.tcl \
	  -- $(MAKE) --no-print-directory top-eco-run TOP_ECO_SLEW=$(TOP_ECO_SLEW)

# eco.tcl renames the nets that kept a port's name and extracts; eco_swap.tcl swaps
# threshold voltages on that extraction, in a session of its own. With TOP_ECO_SLEW = 1,
# eco_slew.tcl then puts repeaters on the wires whose slew the swaps left over its limits
# and buffers in front of engine rst_n pins short of removal slack, and when it does, the
# nets that they split are routed again (eco_hold.py and eco_route.tcl, as for the repair
# stage), the database is extracted again (eco_slew_extract.tcl) and the swaps run a
# second time on that extraction (see the scripts). The repeaters keep out of the inner
# corner of the L (TOP_SLEW_ECO_KEEPOUT), where their routing left 94 violations on the
# layout of run top-route-11 (run top-eco-swap-3).
TOP_ECO_SLEW ?= 1

top-eco-run:
	cp $(TOP_BUILD)/routed_unfixed.odb $(TOP_RESULTS)/5_route_unfixed.odb
	rm -f $(TOP_RESULTS)/5_4_eco_edit.odb $(TOP_RESULTS)/5_4_eco_edit.def
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(XHD_ROOT)/flow/xhd_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(XHD_ROOT)/flow/xhd_top/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap
	if [ "$(TOP_ECO_SLEW)" = 1 ]; then \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(XHD_ROOT)/flow/xhd_top/eco_slew.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_slew || exit 1; \
	fi
	if [ -f $(TOP_RESULTS)/5_4_eco_edit.odb ]; then \
	  $(MAKE) --no-print-directory top-eco-slew-route && \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) TOP_SWAP_PASS=2 run RUN_SCRIPT=$(XHD_ROOT)/flow/xhd_top/eco_swap.tcl \
	    RUN_LOG_NAME_STEM=5_8_eco_swap2 || exit 1; \
	fi
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/routed.odb

# The nets that eco_slew.tcl split, routed with the others held, then the extraction. Each
# pass releases only the held nets that touch a violation left by the one before: with a
# reach of 0.5 um the second pass released 361 held nets round the first pass's 19
# violations, routed them whole again and ended with 41 in the corner square of the two
# strips (run top-eco-slew-4), where releasing the 21 that touch them ended it with 7 (run
# top-eco-slew-5). The later iterations of a pass run on one thread, so each pass has four.
TOP_ECO_SLEW_ROUTE = TOP_ECO_ROUTE_PASSES=4 TOP_ECO_LAST_ITERATIONS=4 TOP_ECO_RELEASE_MARGIN=0 \
  TOP_ECO_LAST_RELEASE_MARGIN=0

top-eco-slew-route:
	RESULTS_DIR=$(TOP_RESULTS) $(or $(OPENROAD_EXE),openroad) -python -exit $(TOP_HOOK)/eco_hold.py \
	  > $(TOP_BUILD)/logs/asap7/xhd_top/base/5_4_eco_hold.log 2>&1
	rm -f $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco_pass*.odb
	$(TOP_ECO_SLEW_ROUTE) $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) ECO_ROUTE_PASS=1 run RUN_SCRIPT=$(TOP_HOOK)/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_route1
	$(TOP_ECO_SLEW_ROUTE) $(MAKE) --no-print-directory top-eco-route-passes
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_HOOK)/eco_slew_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_slew_extract

# Repair of the routed database that keeps the routed wires, not yet part of the build: the
# database and its SPEF (eco_extract.tcl), the edits and repair (eco_repair.tcl), the nets
# that keep their wires held as special nets (eco_hold.py), and the detailed route of the
# others (eco_route.tcl) in up to TOP_ECO_ROUTE_PASSES passes, each a session of its own.
# It writes build/xhd_top/repaired.odb; `make top-final TOP_ROUTED=build/xhd_top/repaired.odb`
# finishes it.
top-eco-repair:
	$(TOP_STAGE) top-eco-repair $(TOP_STAMPS)/eco_repair -o $(TOP_BUILD)/repaired.odb \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(TOP_BUILD)/routed_unfixed.odb $(TOP_ENGINE_VIEWS) \
	     $(addprefix $(TOP_HOOK)/,eco_extract.tcl eco_repair.tcl eco_hold.py eco_route.tcl eco_report.tcl eco_held.tcl eco_dont_use.tcl \
	       tree_fixes.tcl route_pre.tcl) \
	     $(TOP_SCRIPT)/top_paths.tcl $(TOP_SCRIPT)/port_net_names.tcl \
	  -- $(MAKE) --no-print-directory top-eco-repair-run

top-eco-repair-run:
	cp $(TOP_BUILD)/routed_unfixed.odb $(TOP_RESULTS)/5_route_unfixed.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(TOP_HOOK)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(TOP_HOOK)/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair
	RESULTS_DIR=$(TOP_RESULTS) $(or $(OPENROAD_EXE),openroad) -python -exit $(TOP_HOOK)/eco_hold.py \
	  > $(TOP_BUILD)/logs/asap7/xhd_top/base/5_4_eco_hold.log 2>&1
	rm -f $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/5_4_eco_pass*.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) ECO_ROUTE_PASS=1 run RUN_SCRIPT=$(TOP_HOOK)/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_route1
	$(MAKE) --no-print-directory top-eco-repair-route

# the routing passes after the first, each in a session of its own, until the last pass
# (TOP_ECO_ROUTE_PASSES in the configuration) writes the routed database; TOP_ECO_FIRST_PASS
# resumes a stopped stage from the database of the pass before it
TOP_ECO_FIRST_PASS ?= 2

top-eco-repair-route: top-eco-route-passes
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/repaired.odb

top-eco-route-passes:
	pass=$(TOP_ECO_FIRST_PASS); \
	while [ ! -f $(TOP_RESULTS)/5_route.odb ]; do \
	  if [ ! -f $(TOP_RESULTS)/5_4_eco_pass$$((pass - 1)).odb ]; then \
	    echo "top-eco-route-passes: no database of pass $$((pass - 1))"; exit 1; \
	  fi; \
	  rm -f $(TOP_RESULTS)/5_4_eco_pass$$pass.odb; \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) ECO_ROUTE_PASS=$$pass run \
	    RUN_SCRIPT=$(TOP_HOOK)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route$$pass || exit 1; \
	  pass=$$((pass + 1)); \
	done

# the routed database that the final stage finishes
TOP_ROUTED ?= $(TOP_BUILD)/routed.odb

top-final:
	$(TOP_STAGE) top-final $(TOP_STAMPS)/final -o $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds \
	  -i $(TOP_CONFIG) $(TOP_SDC_FILE) $(TOP_ROUTED) $(TOP_ENGINE_VIEWS) $(ENGINE_VIEWS)/6_final.gds \
	     $(addprefix $(TOP_HOOK)/,final_pre.tcl final.tcl) \
	     $(addprefix $(TOP_SCRIPT)/,top_clock_report.tcl top_paths.tcl port_net_names.tcl) \
	  -- $(MAKE) --no-print-directory top-final-run

top-final-run:
	cp $(TOP_ROUTED) $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/
	cp $(TOP_REPORTS)/6_clock.txt $(TOP_REPORTS)/6_final_timing.txt $(TOP_BUILD)/

# layout picture of the routed top
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
ENGINE_VIEWS ?= $(XHD_ROOT)/build/xhd_engine/results/asap7/xhd_engine/base

top-picture:
	mkdir -p $(XHD_ROOT)/doc/pictures
	$(TOP_PYTHON) $(XHD_ROOT)/flow/scripts/top_routed_picture.py $(TOP_RESULTS)/6_final.def \
	  $(ENGINE_VIEWS)/xhd_engine.lef $(XHD_ROOT)/doc/pictures/xhd_top_routed.png 2

top-clean:
	rm -rf $(TOP_BUILD)

# the spread of the engine pin arrivals and the trunk at the tree stage against their shares
top-clock-shares:
	$(or $(PYTHON),python3) $(XHD_ROOT)/flow/scripts/clock_shares.py top $(TOP_REPORTS)/4_clock.txt
