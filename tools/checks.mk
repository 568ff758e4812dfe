.PHONY: checks-final checks-early check-inputs check-scan check-flat-timing check-window-read \
  check-window-latency check-window-latency-gates check-fourstate check-fourstate-rtl check-utilization \
  check-channels check-slvt check-ir-sum check-estimate-top check-bus-timing check-bus-plan check-budgets

CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# programs
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD ?= openroad
CHECK_STA ?= sta
CHECK_PNR ?= /usr/local/bin/laypnr
CHECK_THREADS = 4
CHECK_TIMEOUT ?= 1800
CHECK_BUILD ?= build/checks

# whole sign-off runs of the final layouts, in sign-off's own folders; each run's layout/final.v
# and parasitics/CORNER.spef are its level's netlist and extracted parasitics
CHECK_LANE_RUN ?= build/signoff/dcmp_lane
CHECK_TOP_RUN ?= build/signoff/dcmp_top

# final layouts
CHECK_LANE_DEF ?= build/lane/final.def
CHECK_LANE_GDS ?= build/lane/final.gds
CHECK_LANE_START_DEF ?= build/lane/floorplan.def
CHECK_LANE_LEF ?= build/lane/views/dcmp_lane.lef
CHECK_TOP_DEF ?= build/top/final.def
CHECK_TOP_GDS ?= build/top/final.gds
CHECK_TOP_SDC ?= constraints/dcmp_top_func.sdc

# netlists, parasitics (max RC for slow, min RC for fast) and reports of both levels
CHECK_LANE_NETLIST ?= $(CHECK_LANE_RUN)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RUN)/layout/final.v
CHECK_LANE_SPEF_slow ?= $(CHECK_LANE_RUN)/parasitics/SS.spef
CHECK_LANE_SPEF_fast ?= $(CHECK_LANE_RUN)/parasitics/FF.spef
CHECK_TOP_SPEF_slow ?= $(CHECK_TOP_RUN)/parasitics/SS.spef
CHECK_TOP_SPEF_fast ?= $(CHECK_TOP_RUN)/parasitics/FF.spef
CHECK_LANE_REPORT ?= $(CHECK_LANE_RUN)/report.json
CHECK_TOP_REPORT ?= $(CHECK_TOP_RUN)/report.json

# levels whose parasitics are estimated from placement, which fails flat timing whatever its slack,
# and whether the clocks are still ideal (no tree built)
CHECK_ESTIMATED ?=
CHECK_IDEAL_CLOCKS ?= 0

CHECK_FINAL_TARGETS = check-inputs check-scan check-flat-timing check-window-read check-window-latency \
  check-window-latency-gates check-fourstate check-utilization check-channels check-slvt check-ir-sum \
  check-bus-plan check-budgets

# every check on the final layouts, on after a failure; each runs from this file alone
checks-final:
	@failed=""; \
	for target in $(CHECK_FINAL_TARGETS); do \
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

# the netlists, parasitics and figures below come from runs of the layouts as they are now
check-inputs:
	@failed=0; \
	( $(call check_run,signoff inputs lane,$(CHECK_BUILD)/inputs_lane.log,\
	  python3 flow/checks/signoff_inputs.py --run $(CHECK_LANE_RUN) --layout $(CHECK_LANE_DEF) $(CHECK_LANE_GDS)) ) || failed=1; \
	( $(call check_run,signoff inputs top,$(CHECK_BUILD)/inputs_top.log,\
	  python3 flow/checks/signoff_inputs.py --run $(CHECK_TOP_RUN) --layout $(CHECK_TOP_DEF) $(CHECK_TOP_GDS)) ) || failed=1; \
	exit $$failed

# scan shift through every chain of the lane alone, then of the top with the lanes' netlists
check-scan:
	@failed=0; \
	( $(call check_run,scan flush lane,$(CHECK_BUILD)/scan_lane.log,\
	  flow/checks/scan_flush.sh $(CHECK_BUILD)/scan_lane dcmp_lane $(CHECK_LANE_NETLIST)) ) || failed=1; \
	( $(call check_run,scan flush top,$(CHECK_BUILD)/scan_top.log,\
	  flow/checks/scan_flush.sh $(CHECK_BUILD)/scan_top dcmp_top $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)) ) || failed=1; \
	exit $$failed

# flat timing, one corner a session: $(1) script, $(2) corner
flat_session = env FLAT_CORNER=$(2) FLAT_TOP=dcmp_top FLAT_SDC=$(CHECK_TOP_SDC) \
  FLAT_ESTIMATE=$(if $(strip $(CHECK_ESTIMATED)),1,0) FLAT_IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) \
  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF_$(2)) \
  $(CHECK_STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/checks/$(1).tcl

check-flat-timing:
	@failed=0; \
	$(foreach corner,slow fast,( $(call check_run,flat timing $(corner),$(CHECK_BUILD)/flat_timing_$(corner).log,\
	  $(call flat_session,flat_timing,$(corner))) ) || failed=1;) \
	exit $$failed

check-window-read:
	@failed=0; \
	$(foreach corner,slow fast,( $(call check_run,window read $(corner),$(CHECK_BUILD)/window_read_$(corner).log,\
	  $(call flat_session,window_read,$(corner))) ) || failed=1;) \
	exit $$failed

# lane buses and port budgets
# each lane pin's slack and crossing times from flat timing, one corner a session in laypnr, which
# links and times the flat design in seconds where sta takes minutes. The tables name the top's
# sign-off run whose netlist and parasitics they read
CHECK_RUN_NAME ?= $(CHECK_TOP_RUN)
CHECK_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(PLATFORM_DIR)/lef/$(macro).lef) $(CHECK_LANE_LEF)
bus_session = env FLAT_CORNER=$(1) FLAT_TOP=dcmp_top FLAT_SDC=$(CHECK_TOP_SDC) \
  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF_$(1)) \
  BUS_TIMING_OUT=$(CHECK_BUILD)/bus_timing_$(1).txt \
  $(CHECK_PNR) -exit -threads $(CHECK_THREADS) flow/checks/bus_timing.tcl
CHECK_BUS_TIMING = slow=$(CHECK_BUILD)/bus_timing_slow.txt fast=$(CHECK_BUILD)/bus_timing_fast.txt

check-bus-timing:
	@failed=0; \
	$(foreach corner,slow fast,( $(call check_run,bus timing $(corner),$(CHECK_BUILD)/bus_timing_$(corner).log,\
	  $(call bus_session,$(corner))) ) || failed=1;) \
	exit $$failed

check-bus-plan: check-bus-timing
	@$(call check_run,bus plan,$(CHECK_BUILD)/bus_plan.log,\
	  python3 flow/checks/bus_plan.py --top-def $(CHECK_TOP_DEF) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --lef $(CHECK_LEFS) --timing $(CHECK_BUS_TIMING) --plan doc/plan.rst --run $(CHECK_RUN_NAME) \
	  --out $(CHECK_BUILD)/bus_plan.rst)

check-budgets: check-bus-timing
	@$(call check_run,port budgets,$(CHECK_BUILD)/port_budgets.log,\
	  python3 flow/checks/port_budgets.py --plan doc/plan.rst --timing $(CHECK_BUS_TIMING) --run $(CHECK_RUN_NAME) \
	  --out $(CHECK_BUILD)/port_budgets.rst)

# window read latency of every lane, measured in the testbench on the RTL
check-window-latency:
	@$(call check_run,window latency,$(CHECK_BUILD)/window_latency.log,\
	  flow/checks/window_latency.sh $(CHECK_BUILD)/window_latency)

# the same on the final netlists of the lane and the top, over directed and ecc only. The netlist
# runs took 791 s in release-4, and switch_deep then doubled directed, so that with the build the
# check passed the common limit in release-5
check-window-latency-gates: CHECK_TIMEOUT = 3600
check-window-latency-gates:
	@$(call check_run,window latency gates,$(CHECK_BUILD)/window_latency_gates.log,\
	  flow/checks/window_latency.sh $(CHECK_BUILD)/window_latency_gates --netlists $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST))

check-fourstate:
	@$(call check_run,fourstate,$(CHECK_BUILD)/fourstate.log,\
	  tools/fourstate.sh $(CHECK_BUILD)/fourstate $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST))

check-fourstate-rtl:
	@$(call check_run,fourstate rtl,$(CHECK_BUILD)/fourstate_rtl.log,tools/fourstate.sh $(CHECK_BUILD)/fourstate_rtl)

check-utilization:
	@$(call check_run,utilization,$(CHECK_BUILD)/utilization.log,\
	  env CHECK_DEF=$(CHECK_LANE_START_DEF) CHECK_FINAL_DEF=$(CHECK_LANE_DEF) \
	  $(CHECK_OPENROAD) -no_init -exit -threads 1 flow/checks/utilization.tcl)

check-channels:
	@$(call check_run,channels,$(CHECK_BUILD)/channels.log,\
	  env CHECK_DEF=$(CHECK_TOP_DEF) CHECK_LANE_LEF=$(CHECK_LANE_LEF) \
	  $(CHECK_OPENROAD) -no_init -exit -threads 1 flow/checks/channels.tcl)

check-slvt:
	@$(call check_run,slvt share,$(CHECK_BUILD)/slvt.log,\
	  python3 flow/checks/slvt_share.py --top $(CHECK_TOP_DEF) --lane $(CHECK_LANE_DEF))

check-ir-sum:
	@$(call check_run,ir sum,$(CHECK_BUILD)/ir_sum.log,\
	  python3 flow/checks/ir_sum.py --top $(CHECK_TOP_REPORT) --lane $(CHECK_LANE_REPORT))

# the same checks while the top is not routed: its netlist and parasitics are estimated from a
# placed or clock-tree DEF, so flat timing fails however much slack it shows
CHECK_TOP_EARLY_DEF ?= build/top/cts.def
CHECK_ESTIMATE = $(CHECK_BUILD)/estimate
CHECK_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))))
CHECK_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

check-estimate-top:
	@mkdir -p $(CHECK_ESTIMATE)
	@timeout $(CHECK_TIMEOUT) env ESTIMATE_DEF=$(CHECK_TOP_EARLY_DEF) ESTIMATE_BLOCK_LEFS='$(CHECK_LANE_LEF)' \
	  ESTIMATE_LIBS='$(CHECK_SS_LIBS) $(CHECK_MACRO_LIBS) $(dir $(CHECK_LANE_LEF))dcmp_lane_slow.lib' \
	  ESTIMATE_SPEF=$(CHECK_ESTIMATE)/top.spef ESTIMATE_NETLIST=$(CHECK_ESTIMATE)/top.v \
	  $(CHECK_OPENROAD) -no_init -exit -threads $(CHECK_THREADS) flow/checks/placed_parasitics.tcl \
	  > $(CHECK_ESTIMATE)/top.log 2>&1 \
	  || { echo "FAIL estimated parasitics of the top from $(CHECK_TOP_EARLY_DEF), see $(CHECK_ESTIMATE)/top.log"; exit 1; }

checks-early: check-estimate-top
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) checks-final CHECK_TOP_DEF=$(CHECK_TOP_EARLY_DEF) \
	  CHECK_TOP_NETLIST=$(CHECK_ESTIMATE)/top.v CHECK_TOP_SPEF_slow=$(CHECK_ESTIMATE)/top.spef \
	  CHECK_TOP_SPEF_fast=$(CHECK_ESTIMATE)/top.spef CHECK_ESTIMATED=top
