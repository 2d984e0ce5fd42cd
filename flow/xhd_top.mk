XHD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD = $(XHD_ROOT)/build/xhd_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/xhd_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/xhd_top/base
TOP_NUM_CORES ?= 4

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped to SDFH after
# synthesis. The platform assigns its own list, so the whole list is given here.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(XHD_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(XHD_ROOT)/flow/xhd_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-clean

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

top-clean:
	rm -rf $(TOP_BUILD)
