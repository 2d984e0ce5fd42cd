XHD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD = $(XHD_ROOT)/build/xhd_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/xhd_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/xhd_top/base
TOP_NUM_CORES ?= 4
# Placement and the tree run on four threads, routing on eight. Each count is fixed, since
# a stage repeats exactly only at the same count.
TOP_ROUTE_CORES ?= 8

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped to SDFH after
# synthesis. The platform assigns its own list, so the whole list is given here.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -C $(XHD_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(XHD_ROOT)/flow/xhd_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-picture top-clean

top-synth:
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb
	cp $(TOP_RESULTS)/power_sources.toml $(TOP_BUILD)/power_sources.toml

top-place: top-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp $(TOP_REPORTS)/3_placed.png $(TOP_REPORTS)/3_worst_paths.txt $(TOP_REPORTS)/3_placed_timing.txt $(TOP_BUILD)/

# Each stage below restarts from the saved database of the one before, so a change to
# one stage reruns only that stage and the ones after it.
top-cts:
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb
	cp $(TOP_REPORTS)/4_clock.txt $(TOP_REPORTS)/4_cts_timing.txt $(TOP_BUILD)/

top-route:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unfixed.odb

# repair of the routed database on extracted parasitics, left unchanged when it passes
top-eco:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(XHD_ROOT)/flow/xhd_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/routed.odb

top-final:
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
