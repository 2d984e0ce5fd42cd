MEASURE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
MEASURE_DIR := $(patsubst %/,%,$(dir $(MEASURE_MK)))
MEASURE_ROOT := $(abspath $(MEASURE_DIR)/..)
MEASURE_OUT ?= $(MEASURE_ROOT)/build/measure
MEASURE_JOBS ?= 4
MEASURE_TIMEOUT ?= 3600
FLOW_HOME ?= /opt/orfs/flow
MEASURE_OPENROAD = timeout $(MEASURE_TIMEOUT) openroad -exit -no_init -no_splash -threads 1
MEASURE_STA = timeout $(MEASURE_TIMEOUT) sta -no_init -no_splash -exit
MEASURE_TCLSH = timeout $(MEASURE_TIMEOUT) tclsh

# inputs
# signoff: the sign-off runs' own layout and extraction (the default)
# flow: the flow's final databases and their SPEF, one for every corner
# placed: the placed databases, with parasitics estimated from placement
# cts: the databases of the tree stage, with parasitics estimated from placement
MEASURE_STAGE ?= signoff
MEASURE_ENGINE_FLOW = $(MEASURE_ROOT)/build/xhd_engine/results/asap7/xhd_engine/base
MEASURE_TOP_FLOW = $(MEASURE_ROOT)/build/xhd_top/results/asap7/xhd_top/base
MEASURE_SIGNOFF = $(MEASURE_ROOT)/build/signoff

ifeq ($(MEASURE_STAGE),signoff)
MEASURE_ENGINE_DB ?= $(MEASURE_SIGNOFF)/xhd_engine/layout/final.odb
MEASURE_TOP_DB ?= $(MEASURE_SIGNOFF)/xhd_top/layout/final.odb
MEASURE_ENGINE_NETLIST ?= $(MEASURE_SIGNOFF)/xhd_engine/layout/final.v
MEASURE_TOP_NETLIST ?= $(MEASURE_SIGNOFF)/xhd_top/layout/final.v
measure_spef = $(MEASURE_SIGNOFF)/$(1)/parasitics/$(2).spef
else ifeq ($(MEASURE_STAGE),flow)
MEASURE_ENGINE_DB ?= $(MEASURE_ENGINE_FLOW)/6_final.odb
MEASURE_TOP_DB ?= $(MEASURE_TOP_FLOW)/6_final.odb
MEASURE_ENGINE_NETLIST ?= $(MEASURE_ENGINE_FLOW)/6_final.v
MEASURE_TOP_NETLIST ?= $(MEASURE_TOP_FLOW)/6_final.v
measure_spef = $(if $(filter xhd_engine,$(1)),$(MEASURE_ENGINE_FLOW),$(MEASURE_TOP_FLOW))/6_final.spef
else ifeq ($(MEASURE_STAGE),placed)
MEASURE_ENGINE_DB ?= $(MEASURE_ENGINE_FLOW)/3_place.odb
MEASURE_TOP_DB ?= $(MEASURE_TOP_FLOW)/3_place.odb
MEASURE_ENGINE_NETLIST ?= $(MEASURE_OUT)/placed/xhd_engine.v
MEASURE_TOP_NETLIST ?= $(MEASURE_OUT)/placed/xhd_top.v
measure_spef = $(MEASURE_OUT)/placed/$(1).spef
else ifeq ($(MEASURE_STAGE),cts)
MEASURE_ENGINE_DB ?= $(MEASURE_ENGINE_FLOW)/4_cts.odb
MEASURE_TOP_DB ?= $(MEASURE_TOP_FLOW)/4_cts.odb
MEASURE_ENGINE_NETLIST ?= $(MEASURE_OUT)/cts/xhd_engine.v
MEASURE_TOP_NETLIST ?= $(MEASURE_OUT)/cts/xhd_top.v
measure_spef = $(MEASURE_OUT)/cts/$(1).spef
else
$(error MEASURE_STAGE is signoff, flow, cts or placed, not $(MEASURE_STAGE))
endif

# The placed databases come before the tree and its hold repair.
MEASURE_ENGINE_PRE_DB ?= $(wildcard $(MEASURE_ENGINE_FLOW)/3_place.odb)
MEASURE_TOP_PRE_DB ?= $(wildcard $(MEASURE_TOP_FLOW)/3_place.odb)
MEASURE_LATENCY ?= $(MEASURE_ENGINE_FLOW)/xhd_engine_latency.txt
MEASURE_ENGINE_VIEWS ?= $(MEASURE_ENGINE_FLOW)
MEASURE_SDC ?= $(MEASURE_ROOT)/constraints/xhd_top.sdc
MEASURE_FLAT_DIR ?= $(MEASURE_OUT)/flat
MEASURE_VIEW_DIR ?= $(MEASURE_OUT)/view
MEASURE_INPUTS = stage $(MEASURE_STAGE), $(MEASURE_TOP_NETLIST) and $(MEASURE_ENGINE_NETLIST), \
  parasitics $(call measure_spef,xhd_top,SS) and $(call measure_spef,xhd_engine,SS) at SS

MEASURE_ENV = MEASURE_OUT=$(MEASURE_OUT) MEASURE_STAGE=$(MEASURE_STAGE) \
  MEASURE_ENGINE_DB=$(MEASURE_ENGINE_DB) MEASURE_TOP_DB=$(MEASURE_TOP_DB) \
  MEASURE_ENGINE_PRE_DB=$(MEASURE_ENGINE_PRE_DB) MEASURE_TOP_PRE_DB=$(MEASURE_TOP_PRE_DB) \
  MEASURE_LATENCY=$(MEASURE_LATENCY) MEASURE_FLAT_DIR=$(MEASURE_FLAT_DIR) \
  MEASURE_VIEW_DIR=$(MEASURE_VIEW_DIR) MEASURE_ENGINE_VIEWS=$(MEASURE_ENGINE_VIEWS) \
  MEASURE_INPUTS="$(strip $(MEASURE_INPUTS))"

# kit Liberty for one corner
# The clock gate's arcs carry a when condition that OpenSTA holds against a gate whose
# enable or test enable is tied, so the clock stops there. A run-time copy of each
# sequential library without that condition times those registers, as sign-off does.
MEASURE_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_VTS = RVT LVT SLVT
measure_libs = $(foreach vt,$(MEASURE_VTS), \
  $(MEASURE_LIBRARIES)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(MEASURE_LIBRARIES)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(MEASURE_LIBRARIES)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(MEASURE_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(MEASURE_LIBRARIES)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(MEASURE_LIBRARIES)/fakeram_256x128.lib $(MEASURE_LIBRARIES)/fakeram7_256x32.lib

$(MEASURE_OUT)/liberty/%.lib: $(MEASURE_LIBRARIES)/%.lib
	@mkdir -p $(dir $@)
	@sed '/timing_type : combinational/{n;s/^ *when : "(ENA) + (!ENA \* SE)";//}' $< > $@.part
	@test $$(diff $< $@.part | grep -c '^>') -eq 10
	@mv $@.part $@

MEASURE_SEQ = $(foreach corner,SS FF,$(foreach vt,$(MEASURE_VTS),$(MEASURE_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: measure measure-selftest measure-inputs measure-flat measure-flat-timing measure-utilization \
  measure-channels measure-slvt measure-hold-buffers measure-clock-insertion measure-engine-latency \
  measure-clock-report clock-report measure-views measure-view-flat measure-clean

# One script's run: its log, then the last line of its figures as the summary.
define measure_run
	@mkdir -p $(MEASURE_OUT)
	@$(2) > $(MEASURE_OUT)/$(1).log 2>&1; status=$$?; \
	if [ -s $(MEASURE_OUT)/$(1).txt ]; then tail -n 1 $(MEASURE_OUT)/$(1).txt; \
	else echo "$(1) FAIL exit $$status without figures, see $(MEASURE_OUT)/$(1).log"; fi; \
	exit $$status
endef

# placed inputs: netlists and estimated parasitics
measure-inputs:
ifneq ($(filter placed cts,$(MEASURE_STAGE)),)
	@mkdir -p $(MEASURE_OUT)/$(MEASURE_STAGE)
	@echo "netlists and placement parasitics in $(MEASURE_OUT)/$(MEASURE_STAGE)"
	@MEASURE_DB=$(MEASURE_ENGINE_DB) MEASURE_NETLIST=$(MEASURE_ENGINE_NETLIST) \
	  MEASURE_SPEF=$(call measure_spef,xhd_engine,SS) MEASURE_LIBS="$(strip $(call measure_libs,SS))" \
	  FLOW_HOME=$(FLOW_HOME) $(MEASURE_OPENROAD) $(MEASURE_DIR)/prepare.tcl > $(MEASURE_OUT)/$(MEASURE_STAGE)/xhd_engine.log 2>&1
	@MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_NETLIST=$(MEASURE_TOP_NETLIST) \
	  MEASURE_SPEF=$(call measure_spef,xhd_top,SS) MEASURE_LIBS="$(strip $(call measure_libs,SS))" \
	  FLOW_HOME=$(FLOW_HOME) $(MEASURE_OPENROAD) $(MEASURE_DIR)/prepare.tcl > $(MEASURE_OUT)/$(MEASURE_STAGE)/xhd_top.log 2>&1
else
	@echo "inputs of stage $(MEASURE_STAGE) are taken as they are"
endif

measure-inputs: $(MEASURE_SEQ)

# flat sessions, one for each mode and corner
MEASURE_SESSIONS = func-SS func-FF shift-SS shift-FF

measure-flat:
	@$(MAKE) --no-print-directory -f $(MEASURE_MK) -k -j $(MEASURE_JOBS) \
	  $(addprefix measure-session-,$(MEASURE_SESSIONS))

measure-session-%: $(MEASURE_SEQ)
	@rm -rf $(MEASURE_FLAT_DIR)/$*
	@mkdir -p $(MEASURE_FLAT_DIR)/$*
	@MEASURE_MODE=$(word 1,$(subst -, ,$*)) MEASURE_CORNER=$(word 2,$(subst -, ,$*)) \
	  MEASURE_SESSION_DIR=$(MEASURE_FLAT_DIR)/$* \
	  MEASURE_LIBS="$(strip $(call measure_libs,$(word 2,$(subst -, ,$*))))" \
	  MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_ENGINE_NETLIST=$(MEASURE_ENGINE_NETLIST) \
	  MEASURE_TOP_SPEF=$(call measure_spef,xhd_top,$(word 2,$(subst -, ,$*))) \
	  MEASURE_ENGINE_SPEF=$(call measure_spef,xhd_engine,$(word 2,$(subst -, ,$*))) \
	  MEASURE_SDC=$(MEASURE_SDC) \
	  $(MEASURE_STA) $(MEASURE_DIR)/flat_session.tcl > $(MEASURE_FLAT_DIR)/$*/session.log 2>&1; \
	  status=$$?; grep -h '^MEASURE' $(MEASURE_FLAT_DIR)/$*/session.log; \
	  if [ $$status -ne 0 ]; then echo "flat session $* FAIL exit $$status, see $(MEASURE_FLAT_DIR)/$*/session.log"; fi; \
	  exit $$status

# the top with the engine's timing views, one corner a session
MEASURE_VIEW_CORNERS = SS FF
measure_view_lib = $(MEASURE_ENGINE_VIEWS)/xhd_engine_$(if $(filter SS,$(1)),slow,fast).lib

measure-views:
	@$(MAKE) --no-print-directory -f $(MEASURE_MK) -k -j $(MEASURE_JOBS) \
	  $(addprefix measure-view-session-,$(MEASURE_VIEW_CORNERS))

measure-view-session-%: $(MEASURE_SEQ)
	@rm -rf $(MEASURE_VIEW_DIR)/$*
	@mkdir -p $(MEASURE_VIEW_DIR)/$*
	@MEASURE_CORNER=$* MEASURE_SESSION_DIR=$(MEASURE_VIEW_DIR)/$* \
	  MEASURE_LIBS="$(strip $(call measure_libs,$*))" \
	  MEASURE_ENGINE_VIEW=$(call measure_view_lib,$*) MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	  MEASURE_TOP_SPEF=$(call measure_spef,xhd_top,$*) MEASURE_SDC=$(MEASURE_SDC) \
	  $(MEASURE_STA) $(MEASURE_DIR)/view_session.tcl > $(MEASURE_VIEW_DIR)/$*/session.log 2>&1; \
	  status=$$?; grep -h '^MEASURE' $(MEASURE_VIEW_DIR)/$*/session.log; \
	  if [ $$status -ne 0 ]; then echo "view session $* FAIL exit $$status, see $(MEASURE_VIEW_DIR)/$*/session.log"; fi; \
	  exit $$status

# the scripts
# A view session that stops leaves its error for the script to report.
measure-view-flat:
	-@$(MAKE) --no-print-directory -f $(MEASURE_MK) measure-views
	$(call measure_run,view_flat,$(MEASURE_ENV) $(MEASURE_TCLSH) $(MEASURE_DIR)/view_flat.tcl)

measure-flat-timing:
	$(call measure_run,flat_timing,$(MEASURE_ENV) $(MEASURE_TCLSH) $(MEASURE_DIR)/flat_timing.tcl)

measure-utilization:
	$(call measure_run,utilization,$(MEASURE_ENV) $(MEASURE_OPENROAD) $(MEASURE_DIR)/utilization.tcl)

measure-channels:
	$(call measure_run,channels,$(MEASURE_ENV) $(MEASURE_OPENROAD) $(MEASURE_DIR)/channels.tcl)

measure-slvt:
	$(call measure_run,slvt_share,$(MEASURE_ENV) $(MEASURE_OPENROAD) $(MEASURE_DIR)/slvt_share.tcl)

measure-hold-buffers:
	$(call measure_run,hold_buffers,$(MEASURE_ENV) $(MEASURE_OPENROAD) $(MEASURE_DIR)/hold_buffers.tcl)

measure-clock-insertion:
	$(call measure_run,clock_insertion,$(MEASURE_ENV) $(MEASURE_TCLSH) $(MEASURE_DIR)/clock_insertion.tcl)

measure-engine-latency:
	$(call measure_run,engine_latency,$(MEASURE_ENV) $(MEASURE_TCLSH) $(MEASURE_DIR)/engine_latency.tcl)

measure-clock-report:
	$(call measure_run,clock_report,$(MEASURE_ENV) $(MEASURE_TCLSH) $(MEASURE_DIR)/clock_report.tcl)

# The clock report alone: the flat sessions of func at SS and FF, insertion and skew by
# partition and SRAM group with each engine's published latency against its flat figure,
# then the published latency's own check.
clock-report:
	@mkdir -p $(MEASURE_OUT)
	@rm -f $(addprefix $(MEASURE_OUT)/,clock_report.txt engine_latency.txt)
	@status=0; \
	$(MAKE) --no-print-directory -f $(MEASURE_MK) measure-inputs || status=1; \
	$(MAKE) --no-print-directory -f $(MEASURE_MK) -k -j 2 measure-session-func-SS measure-session-func-FF || status=1; \
	$(MAKE) --no-print-directory -f $(MEASURE_MK) measure-clock-report || status=1; \
	$(MAKE) --no-print-directory -f $(MEASURE_MK) measure-engine-latency || status=1; \
	echo "clock report in $(MEASURE_OUT)/clock_report.txt"; \
	exit $$status

# every script, then the pending list and one summary line a script
# A script that leaves no pending file did not start, and is listed under a key of its own.
MEASURE_SCRIPTS = flat_timing view_flat utilization channels slvt_share hold_buffers clock_insertion engine_latency \
  clock_report
MEASURE_TARGETS = measure-utilization measure-channels measure-slvt measure-hold-buffers \
  measure-flat-timing measure-view-flat measure-clock-insertion measure-engine-latency measure-clock-report

measure:
	@mkdir -p $(MEASURE_OUT)
	@rm -f $(addprefix $(MEASURE_OUT)/,$(addsuffix .pending,$(MEASURE_SCRIPTS)) $(addsuffix .txt,$(MEASURE_SCRIPTS)) pending.txt summary.txt)
	@status=0; \
	$(MAKE) --no-print-directory -f $(MEASURE_MK) measure-inputs || status=1; \
	$(MAKE) --no-print-directory -f $(MEASURE_MK) measure-flat || status=1; \
	for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(MEASURE_MK) $$target || status=1; \
	done; \
	for name in $(MEASURE_SCRIPTS); do \
	  if [ ! -f $(MEASURE_OUT)/$$name.pending ]; then \
	    echo "xhd_measure_$$name did not start, see build/measure/$$name.log" > $(MEASURE_OUT)/$$name.pending; \
	  fi; \
	  cat $(MEASURE_OUT)/$$name.pending >> $(MEASURE_OUT)/pending.txt; \
	  if [ -s $(MEASURE_OUT)/$$name.txt ]; then tail -n 1 $(MEASURE_OUT)/$$name.txt; \
	  else echo "$$name FAIL without figures"; fi >> $(MEASURE_OUT)/summary.txt; \
	done; \
	echo "$$(grep -c . $(MEASURE_OUT)/pending.txt) pending rows in $(MEASURE_OUT)/pending.txt"; \
	exit $$status

# every script on a bad input, made up or an edited copy of the placed design
MEASURE_SELFTEST_ENGINE_DB ?= $(MEASURE_ENGINE_FLOW)/3_place.odb
MEASURE_SELFTEST_TOP_DB ?= $(MEASURE_TOP_FLOW)/3_place.odb

measure-selftest: $(MEASURE_SEQ)
	@MEASURE_SELFTEST=$(MEASURE_OUT)/selftest MEASURE_SELFTEST_ENGINE_DB=$(MEASURE_SELFTEST_ENGINE_DB) \
	  MEASURE_SELFTEST_TOP_DB=$(MEASURE_SELFTEST_TOP_DB) MEASURE_LIBS="$(strip $(call measure_libs,SS))" \
	  MEASURE_SDC=$(MEASURE_SDC) FLOW_HOME=$(FLOW_HOME) $(MEASURE_TCLSH) $(MEASURE_DIR)/selftest.tcl

measure-clean:
	rm -rf $(MEASURE_OUT)
