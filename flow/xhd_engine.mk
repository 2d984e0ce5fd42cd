ENGINE_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ENGINE_WORK := $(ENGINE_REPO)/build/xhd_engine
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/xhd_engine/base
ENGINE_REPORTS := $(ENGINE_WORK)/reports/asap7/xhd_engine/base
FLOW_HOME ?= /opt/orfs/flow
ENGINE_PYTHON ?= $(or $(PYTHON_EXE),python3)
ENGINE_NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on make's line. DFFHQx4 has
# no scan twin, and SDF* stays usable so that repair can size the scan flops.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ENGINE_REPO)/flow/xhd_engine/config.mk \
              FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(ENGINE_NUM_CORES) \
              DONT_USE_CELLS='$(ENGINE_DONT_USE)'
ENGINE_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-final engine-eco engine-slew \
        engine-final-run engine-eco-run engine-slew-run engine-views-run \
        engine-spef engine-latency engine-views engine-ci engine-timing engine-abstract \
        engine-check engine-check-ci engine-check-turned engine-picture engine-picture-routed engine-clean engine-clock-shares

# stages, each database saved by the flow
engine-synth:
	$(ENGINE_ORFS) synth

engine-floorplan:
	$(ENGINE_ORFS) floorplan

engine-place:
	$(ENGINE_ORFS) place

engine-cts:
	$(ENGINE_ORFS) cts

engine-grt:
	$(ENGINE_ORFS) grt

engine-route:
	$(ENGINE_ORFS) route

# The three stages of a full build run again only when the content of their inputs
# changed (flow/scripts/stage.py). The whole flow reruns from synthesis for a change to
# any of its sources, and the ECO always starts from the flow's own routed database, so it
# is never applied twice. The recipes in this file are not among the inputs: remove
# build/xhd_engine/stamps after editing one.
ENGINE_STAGE = $(or $(PYTHON),python3) $(ENGINE_REPO)/flow/scripts/stage.py
ENGINE_STAMPS = $(ENGINE_WORK)/stamps
ENGINE_SOURCES = $(ENGINE_REPO)/flow/xhd_engine \
	$(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(ENGINE_REPO)/flow/scripts/engine_files.mk) \
	$(ENGINE_REPO)/constraints/xhd_engine.sdc $(ENGINE_REPO)/constraints/sram_derates.sdc \
	$(ENGINE_REPO)/flow/scripts/scan_swap.tcl \
	$(ENGINE_REPO)/flow/scripts/engine_scan_chains.tcl

engine-final:
	$(ENGINE_STAGE) engine-final $(ENGINE_STAMPS)/final -o $(ENGINE_WORK)/routed.odb \
	  -i $(ENGINE_SOURCES) -- $(MAKE) --no-print-directory engine-final-run

engine-final-run:
	$(ENGINE_ORFS) clean_all
	$(ENGINE_ORFS) finish
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_WORK)/routed.odb

# Last violations on the routed database: scan_out gates and buffers and hold repair, then
# every signal net routed again from its guide into a new 6_1_fill.odb, then the final
# report and GDS again.
engine-eco:
	$(ENGINE_STAGE) engine-eco $(ENGINE_STAMPS)/eco -o $(ENGINE_WORK)/eco.odb \
	  -i $(ENGINE_SOURCES) $(ENGINE_WORK)/routed.odb $(ENGINE_REPO)/flow/scripts/engine_eco.tcl \
	  -- $(MAKE) --no-print-directory engine-eco-run

engine-eco-run:
	cp $(ENGINE_WORK)/routed.odb $(ENGINE_RESULTS)/6_final.odb
	ENGINE_ECO_HOLD_MARGIN=5 \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_eco.tcl RUN_LOG_NAME_STEM=engine_eco
	$(ENGINE_ORFS) do-6_report do-gds
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_WORK)/eco.odb

# Slew on the routed wires after the ECO stage (engine_slew.tcl): buffers on the nets whose
# far loads are over the limit, those nets routed alone with every other net held
# (eco_hold.py and eco_route.tcl of the top's ECO stage, with the top's pass settings), then
# the final report and GDS again. With no pin over the limit the ECO's database is final.
ENGINE_SLEW_ROUTE = TOP_ECO_ROUTE_PASSES=5 TOP_ECO_ROUTE_ITERATIONS=4 TOP_ECO_LAST_ITERATIONS=16 \
	TOP_ECO_RELEASE_MARGIN=0.5 TOP_ECO_LAST_RELEASE_MARGIN=2.0 XHD_ROOT=$(ENGINE_REPO)

engine-slew:
	$(ENGINE_STAGE) engine-slew $(ENGINE_STAMPS)/slew -o $(ENGINE_WORK)/final.odb \
	  -i $(ENGINE_SOURCES) $(ENGINE_WORK)/eco.odb $(addprefix $(ENGINE_REPO)/flow/scripts/,engine_slew_extract.tcl engine_slew.tcl) \
	     $(addprefix $(ENGINE_REPO)/flow/xhd_top/,eco_slew_lib.tcl eco_hold.py eco_route.tcl eco_report.tcl eco_held.tcl) \
	  -- $(MAKE) --no-print-directory engine-slew-run

engine-slew-run:
	cp $(ENGINE_WORK)/eco.odb $(ENGINE_RESULTS)/6_final.odb
	rm -f $(ENGINE_RESULTS)/5_4_eco_edit.odb $(ENGINE_RESULTS)/5_4_eco_edit.def
	rm -f $(ENGINE_RESULTS)/engine_slew.spef
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_slew_extract.tcl RUN_LOG_NAME_STEM=engine_slew_extract
	XHD_ROOT=$(ENGINE_REPO) \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_slew.tcl RUN_LOG_NAME_STEM=engine_slew
	if [ -f $(ENGINE_RESULTS)/5_4_eco_edit.odb ]; then \
	  RESULTS_DIR=$(ENGINE_RESULTS) $(or $(OPENROAD_EXE),openroad) -python -exit $(ENGINE_REPO)/flow/xhd_top/eco_hold.py \
	    > $(ENGINE_WORK)/logs/asap7/xhd_engine/base/engine_slew_hold.log 2>&1 || exit 1; \
	  rm -f $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_4_eco_pass*.odb; \
	  pass=1; \
	  while [ ! -f $(ENGINE_RESULTS)/5_route.odb ]; do \
	    if [ $$pass -gt 1 ] && [ ! -f $(ENGINE_RESULTS)/5_4_eco_pass$$((pass - 1)).odb ]; then \
	      echo "engine-slew: no database of pass $$((pass - 1))"; exit 1; \
	    fi; \
	    $(ENGINE_SLEW_ROUTE) ECO_ROUTE_PASS=$$pass $(ENGINE_ORFS) run \
	      RUN_SCRIPT=$(ENGINE_REPO)/flow/xhd_top/eco_route.tcl RUN_LOG_NAME_STEM=engine_slew_route$$pass || exit 1; \
	    pass=$$((pass + 1)); \
	  done; \
	  cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/6_1_fill.odb && \
	  $(ENGINE_ORFS) do-6_report do-gds || exit 1; \
	fi
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_WORK)/final.odb

# final database to views: SPEF, latency file, timing views and abstract
engine-views:
	$(ENGINE_STAGE) engine-views $(ENGINE_STAMPS)/views \
	  -o $(addprefix $(ENGINE_RESULTS)/,xhd_engine.lef xhd_engine_slow.lib xhd_engine_typical.lib xhd_engine_fast.lib \
	       xhd_engine_latency.txt xhd_engine_clock_range.txt) \
	  -i $(ENGINE_SOURCES) $(ENGINE_WORK)/final.odb \
	     $(addprefix $(ENGINE_REPO)/flow/scripts/,engine_spef.tcl engine_latency.tcl engine_abstract.tcl) \
	  -- $(MAKE) --no-print-directory engine-views-run

# The six corner sessions run side by side after the extraction, each on
# ENGINE_VIEW_CORES threads.
ENGINE_VIEW_CORES ?= 2

engine-views-run:
	cmp -s $(ENGINE_WORK)/final.odb $(ENGINE_RESULTS)/6_final.odb || cp $(ENGINE_WORK)/final.odb $(ENGINE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory engine-spef
	$(MAKE) --no-print-directory -j 6 ENGINE_NUM_CORES=$(ENGINE_VIEW_CORES) engine-latency engine-abstract

# CI: through global placement, then constraints, supplies, macros and the floorplan targets
engine-ci:
	$(ENGINE_ORFS) 3_3_place_gp
	ENGINE_CI_STAGE=3_3_place_gp \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_ci.tcl RUN_LOG_NAME_STEM=engine_ci
	$(MAKE) --no-print-directory -f $(ENGINE_REPO)/flow/xhd_engine.mk engine-check-ci

# worst paths of the placed engine by unit
engine-timing:
	ENGINE_TIMING_STAGE=3_place ENGINE_TIMING_REPORT=$(ENGINE_REPORTS)/engine_timing.rpt \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_timing.tcl RUN_LOG_NAME_STEM=engine_timing

# ASAP7 has one set of extraction rules, so the three corners' SPEF files come from one
# extraction of the final database.
ENGINE_VIEW_STAGE ?= 6_final

engine-spef:
	ENGINE_SPEF_STAGE=$(ENGINE_VIEW_STAGE) \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_spef.tcl RUN_LOG_NAME_STEM=engine_spef

# port-to-sink clock latency, one corner a session
# The published latency file holds slow and fast, the clock range file every corner.
engine-latency: engine-latency-slow engine-latency-typical engine-latency-fast
	cat $(ENGINE_RESULTS)/xhd_engine_latency_slow.txt $(ENGINE_RESULTS)/xhd_engine_latency_fast.txt \
	  > $(ENGINE_RESULTS)/xhd_engine_latency.txt
	cat $(foreach corner,slow typical fast,$(ENGINE_RESULTS)/xhd_engine_clock_range_$(corner).txt) \
	  > $(ENGINE_RESULTS)/xhd_engine_clock_range.txt

engine-latency-%:
	rm -f $(ENGINE_RESULTS)/xhd_engine_latency_$*.txt $(ENGINE_RESULTS)/xhd_engine_clock_range_$*.txt
	ENGINE_LATENCY_STAGE=$(ENGINE_VIEW_STAGE) \
	  $(ENGINE_ORFS) run CORNERS=$* RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_latency.tcl \
	  RUN_LOG_NAME_STEM=engine_latency_$*

# timing views, one corner a session, and the abstract LEF
ENGINE_ABSTRACT_STAGE ?= $(ENGINE_VIEW_STAGE)

engine-abstract: engine-abstract-slow engine-abstract-typical engine-abstract-fast

engine-abstract-%:
	ENGINE_ABSTRACT_STAGE=$(ENGINE_ABSTRACT_STAGE) \
	  $(ENGINE_ORFS) run CORNERS=$* RUN_SCRIPT=$(ENGINE_REPO)/flow/scripts/engine_abstract.tcl \
	  RUN_LOG_NAME_STEM=engine_abstract_$*

# floorplan and scan targets
ENGINE_CHECK = $(ENGINE_OPENROAD) $(ENGINE_REPO)/flow/scripts/engine_check.tcl

engine-check:
	ENGINE_CHECK_DB=$(ENGINE_RESULTS)/3_place.odb ENGINE_CHECK_LEGAL=1 \
	  $(ENGINE_CHECK) > $(ENGINE_REPORTS)/engine_check.txt; \
	  status=$$?; cat $(ENGINE_REPORTS)/engine_check.txt; exit $$status

engine-check-ci:
	ENGINE_CHECK_DB=$(ENGINE_RESULTS)/3_3_place_gp.odb \
	  $(ENGINE_CHECK) > $(ENGINE_REPORTS)/engine_check_ci.txt; \
	  status=$$?; cat $(ENGINE_REPORTS)/engine_check_ci.txt; exit $$status

# A copy of the placed engine with bank 0 turned from MY to R0. The check must miss
# macro orientation on it, so this target ends in an error.
engine-check-turned:
	ENGINE_CHECK_SOURCE=$(ENGINE_RESULTS)/3_place.odb ENGINE_CHECK_DB=$(ENGINE_WORK)/turned_bank.odb \
	  $(ENGINE_OPENROAD) $(ENGINE_REPO)/flow/scripts/engine_turn_bank.tcl
	ENGINE_CHECK_DB=$(ENGINE_WORK)/turned_bank.odb ENGINE_CHECK_LEGAL=1 $(ENGINE_CHECK)

# layout pictures of the placed and the routed engine
engine-picture:
	$(ENGINE_ORFS) 3_place.odb.def
	$(ENGINE_PYTHON) $(ENGINE_REPO)/flow/scripts/engine_picture.py $(ENGINE_RESULTS)/3_place.odb.def \
	  $(ENGINE_REPORTS)/engine_placed.png

engine-picture-routed:
	$(ENGINE_PYTHON) $(ENGINE_REPO)/flow/scripts/engine_picture.py $(ENGINE_RESULTS)/6_final.def \
	  $(ENGINE_REPO)/doc/pictures/xhd_engine_routed.png routed

engine-clean:
	rm -rf $(ENGINE_WORK)

# the spread of the engine's flops and SRAMs per corner against its share of the skew
engine-clock-shares:
	$(or $(PYTHON),python3) $(ENGINE_REPO)/flow/scripts/clock_shares.py engine $(ENGINE_RESULTS)/xhd_engine_clock_range.txt
