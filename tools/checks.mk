.PHONY: checks check-slvt check-utilization check-channels check-flat-timing check-window-read \
  check-fourstate check-ir-sum

CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# programs
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD ?= openroad
CHECK_STA ?= sta
CHECK_THREADS = 4
CHECK_TIMEOUT ?= 1800
CHECK_BUILD ?= build/checks

# inputs of both levels, placed for now
CHECK_LANE_DEF ?= build/lane/placed.def
CHECK_LANE_START_DEF ?= build/lane/floorplan.def
CHECK_TOP_DEF ?= build/top/placed.def
CHECK_LANE_NETLIST ?= build/lane/synth.v
CHECK_TOP_NETLIST ?= build/top/synth.v
CHECK_LANE_LEF ?= build/lane/views/dcmp_lane.lef
CHECK_LANE_SLOW_LIB ?= build/lane/views/dcmp_lane_slow.lib
CHECK_TOP_SDC ?= constraints/dcmp_top_func.sdc
CHECK_TOP_REPORT ?= build/signoff/dcmp_top/report.json
CHECK_LANE_REPORT ?= build/signoff/dcmp_lane/report.json

# extracted parasitics of the routed levels, max RC for slow and min RC for fast, with the routed
# netlists; while they are empty, flat timing runs on parasitics estimated from the placed DEFs and
# can only fail
CHECK_TOP_FINAL_NETLIST ?=
CHECK_LANE_FINAL_NETLIST ?=
CHECK_TOP_SPEF_slow ?=
CHECK_TOP_SPEF_fast ?=
CHECK_LANE_SPEF_slow ?=
CHECK_LANE_SPEF_fast ?=

# the layout where there is one, else the netlist
CHECK_SLVT_TOP ?= $(firstword $(wildcard $(CHECK_TOP_DEF)) $(CHECK_TOP_NETLIST))
CHECK_SLVT_LANE ?= $(firstword $(wildcard $(CHECK_LANE_DEF)) $(CHECK_LANE_NETLIST))

CHECK_TARGETS = check-slvt check-utilization check-channels check-flat-timing check-window-read \
  check-fourstate check-ir-sum

# every check, on after a failure; each runs from this file alone
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$target || failed="$$failed $${target#check-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# $(1) check name, $(2) log, $(3) command. A command that stops without a FAIL line, runs past
# CHECK_TIMEOUT or prints no PASS gets a FAIL line here, so that no check passes unseen
define check_run
	mkdir -p $(dir $(2)); \
	status=0; timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|info|open) ' $(2); \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): time-out after $(CHECK_TIMEOUT) s, see $(2)"; status=1; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then \
	  echo "FAIL $(1): stopped with status $$status, see $(2)"; tail -5 $(2); \
	elif [ $$status -eq 0 ] && ! grep -q '^PASS' $(2); then \
	  echo "FAIL $(1): no verdict, see $(2)"; status=1; fi; \
	[ $$status -eq 0 ]
endef

check-slvt:
	@$(call check_run,slvt share,$(CHECK_BUILD)/slvt.log,\
	  python3 flow/checks/slvt_share.py --top $(CHECK_SLVT_TOP) --lane $(CHECK_SLVT_LANE))

check-utilization:
	@$(call check_run,utilization,$(CHECK_BUILD)/utilization.log,\
	  env CHECK_DEF=$(CHECK_LANE_START_DEF) $(CHECK_OPENROAD) -no_init -exit -threads 1 flow/checks/utilization.tcl)

check-channels:
	@$(call check_run,channels,$(CHECK_BUILD)/channels.log,\
	  env CHECK_DEF=$(CHECK_TOP_DEF) CHECK_LANE_LEF=$(CHECK_LANE_LEF) \
	  $(CHECK_OPENROAD) -no_init -exit -threads 1 flow/checks/channels.tcl)

# flat timing inputs: the routed netlists and extracted SPEF of a corner, or else netlists and
# parasitics written from the placed DEFs
CHECK_ESTIMATE = $(CHECK_BUILD)/estimate
CHECK_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))))
CHECK_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

ifeq ($(strip $(CHECK_TOP_SPEF_slow)),)
flat_inputs = FLAT_ESTIMATE=1 FLAT_TOP_NETLIST=$(CHECK_ESTIMATE)/top.v FLAT_LANE_NETLIST=$(CHECK_ESTIMATE)/lane.v \
  FLAT_TOP_SPEF=$(CHECK_ESTIMATE)/top.spef FLAT_LANE_SPEF=$(CHECK_ESTIMATE)/lane.spef
flat_prepare = check-estimate
else
flat_inputs = FLAT_ESTIMATE=0 FLAT_TOP_NETLIST=$(CHECK_TOP_FINAL_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_FINAL_NETLIST) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF_$(1))
flat_prepare =
endif

# $(1) script, $(2) corner
flat_session = env FLAT_CORNER=$(2) FLAT_TOP=dcmp_top FLAT_SDC=$(CHECK_TOP_SDC) $(call flat_inputs,$(2)) \
  $(CHECK_STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/checks/$(1).tcl

# $(1) level, $(2) DEF, $(3) block LEFs, $(4) block Liberty
define check_estimate
	mkdir -p $(CHECK_ESTIMATE); \
	timeout $(CHECK_TIMEOUT) env ESTIMATE_DEF=$(2) ESTIMATE_BLOCK_LEFS='$(3)' \
	  ESTIMATE_LIBS='$(CHECK_SS_LIBS) $(CHECK_MACRO_LIBS) $(4)' \
	  ESTIMATE_SPEF=$(CHECK_ESTIMATE)/$(1).spef ESTIMATE_NETLIST=$(CHECK_ESTIMATE)/$(1).v \
	  $(CHECK_OPENROAD) -no_init -exit -threads $(CHECK_THREADS) flow/checks/placed_parasitics.tcl \
	  > $(CHECK_ESTIMATE)/$(1).log 2>&1 \
	  || { echo "FAIL estimated parasitics of the $(1) from $(2), see $(CHECK_ESTIMATE)/$(1).log"; exit 1; }
endef

.PHONY: check-estimate
check-estimate:
	@$(call check_estimate,lane,$(CHECK_LANE_DEF),,)
	@$(call check_estimate,top,$(CHECK_TOP_DEF),$(CHECK_LANE_LEF),$(CHECK_LANE_SLOW_LIB))

check-flat-timing: $(flat_prepare)
	@failed=0; \
	$(foreach corner,slow fast,( $(call check_run,flat timing $(corner),$(CHECK_BUILD)/flat_timing_$(corner).log,\
	  $(call flat_session,flat_timing,$(corner))) ) || failed=1;) \
	exit $$failed

check-window-read: $(flat_prepare)
	@failed=0; \
	$(foreach corner,slow fast,( $(call check_run,window read $(corner),$(CHECK_BUILD)/window_read_$(corner).log,\
	  $(call flat_session,window_read,$(corner))) ) || failed=1;) \
	exit $$failed

check-fourstate:
	@$(call check_run,fourstate,$(CHECK_BUILD)/fourstate.log,tools/fourstate.sh $(CHECK_BUILD)/fourstate)

check-ir-sum:
	@$(call check_run,ir sum,$(CHECK_BUILD)/ir_sum.log,\
	  python3 flow/checks/ir_sum.py --top $(CHECK_TOP_REPORT) --lane $(CHECK_LANE_REPORT))
