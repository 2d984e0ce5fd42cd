VIEWS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_DIR := $(patsubst %/,%,$(dir $(VIEWS_MK)))
VIEWS_ROOT := $(abspath $(VIEWS_DIR)/..)
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_CHECKS ?= $(VIEWS_OUT)/checks
VIEWS_JOBS ?= 3
VIEWS_TIMEOUT ?= 3600
FLOW_HOME ?= /opt/orfs/flow
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -exit -no_init -no_splash -threads 1
VIEWS_STA = timeout $(VIEWS_TIMEOUT) sta -no_init -no_splash -exit
VIEWS_KLAYOUT = timeout $(VIEWS_TIMEOUT) klayout -b

# the kit's Liberty, with the run-time copies of the sequential libraries
ifndef MEASURE_MK
include $(VIEWS_ROOT)/measure/measure.mk
endif

# final databases and the engine's own views
# CORNER in a SPEF path stands for slow, typical or fast.
VIEWS_ENGINE_BASE ?= $(VIEWS_ROOT)/build/xhd_engine/results/asap7/xhd_engine/base
VIEWS_ENGINE_DB ?= $(VIEWS_ENGINE_BASE)/6_final.odb
VIEWS_ENGINE_GDS ?= $(VIEWS_ENGINE_BASE)/6_final.gds
VIEWS_ENGINE_SPEF ?= $(VIEWS_ENGINE_BASE)/xhd_engine_CORNER.spef
VIEWS_TOP_DB ?= $(VIEWS_ROOT)/build/xhd_top/6_final.odb
VIEWS_TOP_GDS ?= $(VIEWS_ROOT)/build/xhd_top/6_final.gds
VIEWS_TOP_SPEF ?= $(VIEWS_ROOT)/build/xhd_top/results/asap7/xhd_top/base/6_final.spef

VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
views_engine = $(filter xhd_engine,$(1))
views_db = $(if $(call views_engine,$(1)),$(VIEWS_ENGINE_DB),$(VIEWS_TOP_DB))
views_spef = $(subst CORNER,$(2),$(if $(call views_engine,$(1)),$(VIEWS_ENGINE_SPEF),$(VIEWS_TOP_SPEF)))
views_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
views_libs = $(call measure_libs,$(call views_kit_corner,$(2))) \
  $(if $(call views_engine,$(1)),,$(VIEWS_ENGINE_BASE)/xhd_engine_$(2).lib)

# the cells' LEF views, which the netlists link to
VIEWS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
VIEWS_TECH_LEF = $(VIEWS_LEF_DIR)/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS = $(VIEWS_TECH_LEF) $(foreach vt,R L SL,$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(VIEWS_LEF_DIR)/fakeram_256x128.lef $(VIEWS_LEF_DIR)/fakeram7_256x32.lef
views_lefs = $(VIEWS_CELL_LEFS) $(if $(call views_engine,$(1)),,$(VIEWS_OUT)/xhd_engine.lef)

.PHONY: views views-engine views-top views-selftest views-clean

# One step's run with its log, then its verdict. A check passes only with its PASS line.
define views_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1).log 2>&1; status=$$?; \
	last=$$(grep -E '^$(notdir $(1)) (PASS|FAIL)' $(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ -z "$$last" ] && [ -z "$(3)" ]; then echo "$(notdir $(1)) done"; \
	elif [ $$status -eq 0 ] && [ -z "$$last" ]; then echo "$(notdir $(1)) FAIL no verdict, see $(1).log"; status=1; \
	elif [ -n "$$last" ]; then echo "$$last"; case "$$last" in *" FAIL "*) status=1;; esac; \
	else echo "$(notdir $(1)) FAIL exit $$status, see $(1).log"; fi; \
	exit $$status
endef

# views
VIEWS_ENGINE_FILES = xhd_engine.gds xhd_engine.lef xhd_engine.v xhd_engine_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),xhd_engine_$(corner).lib xhd_engine_$(corner).spef) \
  xhd_engine_latency.txt xhd_engine_clock_range.txt $(foreach mode,$(VIEWS_MODES),xhd_engine_$(mode).sdc)
VIEWS_TOP_FILES = xhd_top.gds xhd_top.lef xhd_top.v xhd_top_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),xhd_top_$(corner).spef) $(foreach mode,$(VIEWS_MODES),xhd_top_$(mode).sdc)

# The GDS, the engine's abstract and Liberty, and the SPEF come from the flow as they are.
# ASAP7 has one set of extraction rules, so the corners' SPEF files are alike.
views-copy-xhd_engine:
	@mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_ENGINE_GDS) $(VIEWS_OUT)/xhd_engine.gds
	cp $(addprefix $(VIEWS_ENGINE_BASE)/,xhd_engine.lef xhd_engine_latency.txt xhd_engine_clock_range.txt) $(VIEWS_OUT)/
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ENGINE_BASE)/xhd_engine_$(corner).lib) $(VIEWS_OUT)/
	$(foreach corner,$(VIEWS_CORNERS),cp $(call views_spef,xhd_engine,$(corner)) $(VIEWS_OUT)/xhd_engine_$(corner).spef;)

views-copy-xhd_top:
	@mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_TOP_GDS) $(VIEWS_OUT)/xhd_top.gds
	$(foreach corner,$(VIEWS_CORNERS),cp $(call views_spef,xhd_top,$(corner)) $(VIEWS_OUT)/xhd_top_$(corner).spef;)

views-netlist-%:
	$(call views_run,$(VIEWS_OUT)/logs/netlist_$*,VIEWS_DB=$(call views_db,$*) VIEWS_NETLIST=$(VIEWS_OUT)/$*.v \
	  VIEWS_PHYSICAL_NETLIST=$(VIEWS_OUT)/$*_physical.v $(VIEWS_OPENROAD) $(VIEWS_DIR)/netlist.tcl)

views-abstract-xhd_top:
	$(call views_run,$(VIEWS_OUT)/logs/abstract_xhd_top,VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_LEF=$(VIEWS_OUT)/xhd_top.lef \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/abstract.tcl)

# constraints of one level in one mode, LEVEL-MODE
views_level = $(word 1,$(subst -, ,$(1)))
views_mode = $(word 2,$(subst -, ,$(1)))
views_timing_env = VIEWS_LEVEL=$(call views_level,$(1)) VIEWS_MODE=$(call views_mode,$(1)) \
  VIEWS_DB=$(call views_db,$(call views_level,$(1))) \
  VIEWS_LIBS_SLOW="$(strip $(call views_libs,$(call views_level,$(1)),slow))" \
  VIEWS_LIBS_FAST="$(strip $(call views_libs,$(call views_level,$(1)),fast))" \
  VIEWS_SPEF_SLOW=$(call views_spef,$(call views_level,$(1)),slow) \
  VIEWS_SPEF_FAST=$(call views_spef,$(call views_level,$(1)),fast) \
  VIEWS_SDC_TIMING=$(VIEWS_OUT)/logs/sdc_$(1).timing

views-sdc-%: $(MEASURE_SEQ)
	$(call views_run,$(VIEWS_OUT)/logs/sdc_$*,$(call views_timing_env,$*) \
	  VIEWS_SDC_SOURCE=$(VIEWS_ROOT)/constraints/$(call views_level,$*).sdc \
	  VIEWS_SDC=$(VIEWS_OUT)/$(call views_level,$*)_$(call views_mode,$*).sdc $(VIEWS_OPENROAD) $(VIEWS_DIR)/sdc.tcl)

# checks, each a script of its own on the view as built
VIEWS_GDS ?= $(VIEWS_OUT)/LEVEL.gds
VIEWS_LEF ?= $(VIEWS_OUT)/LEVEL.lef
VIEWS_NETLIST ?= $(VIEWS_OUT)/LEVEL.v
VIEWS_PHYSICAL_NETLIST ?= $(VIEWS_OUT)/LEVEL_physical.v
VIEWS_SPEF ?= $(VIEWS_OUT)/LEVEL_CORNER.spef
VIEWS_SDC ?= $(VIEWS_OUT)/LEVEL_MODE.sdc
VIEWS_LIBERTY ?= $(VIEWS_OUT)/xhd_engine_CORNER.lib
VIEWS_LATENCY ?= $(VIEWS_OUT)/xhd_engine_latency.txt
VIEWS_CLOCK_RANGE ?= $(VIEWS_OUT)/xhd_engine_clock_range.txt
views_file = $(subst LEVEL,$(2),$(subst CORNER,$(3),$(subst MODE,$(3),$(1))))

views-check-gds-%:
	$(call views_run,$(VIEWS_CHECKS)/gds_$*,$(VIEWS_KLAYOUT) -rd check=gds_$* -rd level=$* \
	  -rd gds=$(call views_file,$(VIEWS_GDS),$*) -rd lef=$(call views_file,$(VIEWS_LEF),$*) \
	  -rd engine_gds=$(call views_file,$(VIEWS_GDS),xhd_engine) -r $(VIEWS_DIR)/check_gds.py,check)

views-check-lef-%:
	$(call views_run,$(VIEWS_CHECKS)/lef_$*,VIEWS_CHECK=lef_$* VIEWS_LEVEL=$* \
	  VIEWS_LEF=$(call views_file,$(VIEWS_LEF),$*) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_DB=$(call views_db,$*) \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_lef.tcl,check)

# The engine's abstract against the engine that the top's database holds. It belongs to the
# top's views, because the engine's views are built before the top exists.
views-check-lef-engine-in-xhd_top:
	$(call views_run,$(VIEWS_CHECKS)/lef_engine_in_xhd_top,VIEWS_CHECK=lef_engine_in_xhd_top VIEWS_LEVEL=xhd_engine \
	  VIEWS_LEF=$(call views_file,$(VIEWS_LEF),xhd_engine) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  VIEWS_DB=$(call views_db,xhd_engine) VIEWS_TOP_DB=$(VIEWS_TOP_DB) $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_lef.tcl,check)

views_netlist_env = VIEWS_LEVEL=$(1) VIEWS_DB=$(call views_db,$(1)) VIEWS_LEFS="$(call views_lefs,$(1))"

views-check-netlist-%:
	$(call views_run,$(VIEWS_CHECKS)/netlist_$*,VIEWS_CHECK=netlist_$* $(call views_netlist_env,$*) \
	  VIEWS_NETLIST=$(call views_file,$(VIEWS_NETLIST),$*) VIEWS_PHYSICAL=0 $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_netlist.tcl,check)

views-check-physical-%:
	$(call views_run,$(VIEWS_CHECKS)/physical_$*,VIEWS_CHECK=physical_$* $(call views_netlist_env,$*) \
	  VIEWS_NETLIST=$(call views_file,$(VIEWS_PHYSICAL_NETLIST),$*) VIEWS_PHYSICAL=1 $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_netlist.tcl,check)

# LEVEL-CORNER
views-check-spef-%: $(MEASURE_SEQ)
	$(call views_run,$(VIEWS_CHECKS)/spef_$*,VIEWS_CHECK=spef_$* VIEWS_LEVEL=$(call views_level,$*) \
	  VIEWS_LIBS="$(strip $(call views_libs,$(call views_level,$*),slow))" \
	  VIEWS_NETLIST=$(call views_file,$(VIEWS_NETLIST),$(call views_level,$*)) \
	  VIEWS_SPEF=$(call views_file,$(VIEWS_SPEF),$(call views_level,$*),$(call views_mode,$*)) \
	  $(VIEWS_STA) $(VIEWS_DIR)/check_spef.tcl,check)

# LEVEL-MODE
views-check-sdc-%: $(MEASURE_SEQ)
	$(call views_run,$(VIEWS_CHECKS)/sdc_$*,VIEWS_CHECK=sdc_$* $(call views_timing_env,$*) \
	  VIEWS_SDC=$(call views_file,$(VIEWS_SDC),$(call views_level,$*),$(call views_mode,$*)) \
	  $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_sdc.tcl,check)

views-check-liberty: $(MEASURE_SEQ)
	$(call views_run,$(VIEWS_CHECKS)/liberty_xhd_engine,VIEWS_CHECK=liberty_xhd_engine \
	  VIEWS_LIBS="$(strip $(call views_libs,xhd_engine,slow))" \
	  VIEWS_NETLIST=$(call views_file,$(VIEWS_NETLIST),xhd_engine) VIEWS_LEF=$(call views_file,$(VIEWS_LEF),xhd_engine) \
	  VIEWS_LIBERTY=$(VIEWS_LIBERTY) VIEWS_LATENCY=$(VIEWS_LATENCY) VIEWS_CLOCK_RANGE=$(VIEWS_CLOCK_RANGE) \
	  $(VIEWS_STA) $(VIEWS_DIR)/check_liberty.tcl,check)

views_checks = views-check-gds-$(1) views-check-lef-$(1) views-check-netlist-$(1) views-check-physical-$(1) \
  $(foreach corner,$(VIEWS_CORNERS),views-check-spef-$(1)-$(corner)) \
  $(foreach mode,$(VIEWS_MODES),views-check-sdc-$(1)-$(mode)) \
  $(if $(call views_engine,$(1)),views-check-liberty,views-check-lef-engine-in-xhd_top)
views_steps = views-copy-$(1) views-netlist-$(1) $(if $(call views_engine,$(1)),,views-abstract-$(1)) \
  $(foreach mode,$(VIEWS_MODES),views-sdc-$(1)-$(mode))

# Every view of a level is removed and built again, then every check runs, also where a
# view could not be built. The level fails if any step failed.
define views_level_recipe
	@rm -rf $(addprefix $(VIEWS_OUT)/,$(2)) $(VIEWS_CHECKS)/*_$(1)* $(VIEWS_OUT)/logs/*_$(1)*
	@status=0; \
	$(MAKE) --no-print-directory -f $(VIEWS_MK) -k -j $(VIEWS_JOBS) $(call views_steps,$(1)) || status=1; \
	$(MAKE) --no-print-directory -f $(VIEWS_MK) -k -j $(VIEWS_JOBS) $(call views_checks,$(1)) || status=1; \
	echo "$(1) views in $(VIEWS_OUT): $$(ls $(addprefix $(VIEWS_OUT)/,$(2)) 2>/dev/null | wc -l) of $(words $(2)) built, checks in $(VIEWS_CHECKS)"; \
	exit $$status
endef

views-engine:
	$(call views_level_recipe,xhd_engine,$(VIEWS_ENGINE_FILES))

views-top:
	$(call views_level_recipe,xhd_top,$(VIEWS_TOP_FILES))

views:
	@status=0; \
	$(MAKE) --no-print-directory -f $(VIEWS_MK) views-engine || status=1; \
	$(MAKE) --no-print-directory -f $(VIEWS_MK) views-top || status=1; \
	exit $$status

# every check on a bad copy of its view, which it must fail
views-selftest:
	VIEWS_MK=$(VIEWS_MK) VIEWS_OUT=$(VIEWS_OUT) tclsh $(VIEWS_DIR)/selftest.tcl

views-clean:
	rm -rf $(VIEWS_OUT)
