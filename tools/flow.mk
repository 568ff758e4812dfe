export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
REPO := $(CURDIR)
THREADS = 8

SYNTH = gatesyn
PNR = /usr/local/bin/laypnr
EQCHECK = eqcheck
OPENROAD = openroad

# sources
LANE_RTL = rtl/dcmp_pkg.sv rtl/dcmp_lane.sv $(sort $(wildcard rtl/lane_*.sv))
TOP_RTL = rtl/dcmp_pkg.sv $(filter-out rtl/dcmp_pkg.sv,$(sort $(wildcard rtl/dcmp_*.sv)))

# slow corner libraries for the checks and reports
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# cells kept out of layout
# the platform overwrites the design's own list, so the list goes on make's command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# script run with its inputs in the environment, arguments script, log, variables and program
define run_script
	$(3) $(4) -exit -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# synthesis

build/%/synth.v: tools/synth.tcl constraints/dcmp_%_func.sdc flow/cell_counts.tcl
	@mkdir -p build/$*
	rm -rf build/$*/next
	$(SYNTH) tools/synth.tcl $* build/$*/next $(filter %.sv,$^) > build/$*/synth.log 2>&1 || (tail -30 build/$*/synth.log; exit 1)
	rm -rf build/$*/stages
	mv build/$*/next/* build/$*/ && rmdir build/$*/next
	@grep -h "FLOW-040\|FLOW-046\|PROOF-001" build/$*/synth.log
	$(call run_script,flow/cell_counts.tcl,build/$*/synth_counts.log,\
	  COUNT_NETLIST=build/$*/synth.v COUNT_TOP=dcmp_$* COUNT_OUT=build/$*/synth_counts.txt,$(OPENROAD) -no_init)
	@cat build/$*/synth_counts.txt

build/lane/synth.v: $(LANE_RTL)
build/top/synth.v: $(TOP_RTL)

# lane layout on the stock flow
# hook scripts are no dependencies of the stock flow, so a stage's result is removed when one of
# its scripts is newer, and the flow starts again from that stage

LANE_WORK = $(REPO)/build/lane/orfs
LANE_RESULTS = $(LANE_WORK)/results/asap7/dcmp_lane/base
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO)/flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

define stage_inputs
	@if [ -f $(LANE_RESULTS)/$(1) ]; then for input in $(2); do \
	  if [ $$input -nt $(LANE_RESULTS)/$(1) ]; then echo "$$input changed: $(1) is made again"; \
	  rm -f $(LANE_RESULTS)/$(1); break; fi; done; fi
endef

# stage database to DEF, since openroad can't read laypnr's databases
define stage_def
	@if [ $(LANE_RESULTS)/$(1).odb -nt $(2) ]; then \
	  FLOW_DB=$(LANE_RESULTS)/$(1).odb FLOW_DEF=$(2) $(PNR) -exit -threads 1 flow/write_def.tcl > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 1); echo "wrote $(2)"; fi
endef

.PHONY: lane-prepare
lane-prepare: build/lane/synth.v
	@mkdir -p $(LANE_RESULTS)
	@cmp -s build/lane/synth.v $(LANE_RESULTS)/1_2_yosys.v || cp build/lane/synth.v $(LANE_RESULTS)/1_2_yosys.v
	@cmp -s constraints/dcmp_lane_func.sdc $(LANE_RESULTS)/1_2_yosys.sdc || cp constraints/dcmp_lane_func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(call stage_inputs,1_synth.odb,$(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc)
	$(call stage_inputs,2_1_floorplan.odb,flow/lane/config.mk flow/scan_swap.tcl)
	$(call stage_inputs,2_2_floorplan_macro.odb,flow/lane/macros.tcl)
	$(call stage_inputs,2_4_floorplan_pdn.odb,flow/lane/pdn.tcl)
	$(call stage_inputs,3_1_place_gp_skip_io.odb,flow/scan_stitch.tcl)
	$(call stage_inputs,3_2_place_iop.odb,flow/lane/pins.tcl)

.PHONY: lane-gp
lane-gp: lane-prepare
	$(LANE_ORFS) $(LANE_RESULTS)/3_3_place_gp.odb
	$(call stage_def,2_floorplan,build/lane/floorplan.def)
	$(call stage_def,3_3_place_gp,build/lane/gp.def)

.PHONY: lane-place
lane-place: lane-gp
	$(LANE_ORFS) $(LANE_RESULTS)/3_6_place_repair_timing.odb
	$(call stage_def,3_5_place_dp,build/lane/detail_placed.def)
	$(call stage_def,3_6_place_repair_timing,build/lane/placed.def)
	@cmp -s $(LANE_RESULTS)/3_6_place_repair_timing.odb build/lane/placed.odb || cp $(LANE_RESULTS)/3_6_place_repair_timing.odb build/lane/placed.odb
	$(MAKE) --no-print-directory build/lane/placed_timing.txt build/lane/placed_counts.txt build/lane/placed.png

build/lane/placed_timing.txt: build/lane/placed.odb flow/lane/report_timing.tcl
	$(call run_script,flow/lane/report_timing.tcl,build/lane/placed_timing.log,\
	  FLOW_DB=build/lane/placed.odb FLOW_LIBS='$(SS_LIBS)' FLOW_SDC=constraints/dcmp_lane_func.sdc REPORT_OUT=$@,$(PNR))
	@head -3 $@

build/lane/placed_counts.txt: build/lane/placed.def flow/cell_counts.tcl
	$(call run_script,flow/cell_counts.tcl,build/lane/placed_counts.log,\
	  COUNT_DEF=build/lane/placed.def COUNT_OUT=$@,$(OPENROAD) -no_init)
	@cat $@

build/lane/placed.png: build/lane/placed.def flow/lane/image.tcl
	$(call run_script,flow/lane/image.tcl,build/lane/placed_png.log,\
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/lane/placed.def IMAGE_PNG=$(REPO)/$@,$(OPENROAD) -no_init)

# lane checks for CI, through global placement

.PHONY: lane-ci
lane-ci: lane-gp
	for mode in func shift; do \
	  FLOW_DB=$(LANE_RESULTS)/3_3_place_gp.odb FLOW_LIBS='$(SS_LIBS)' FLOW_SDC=constraints/dcmp_lane_$$mode.sdc \
	    $(PNR) -exit -threads 1 flow/check_flow.tcl > build/lane/check_flow_$$mode.log 2>&1; \
	  status=$$?; grep "^check" build/lane/check_flow_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done
	CHECK_DEF=build/lane/gp.def CHECK_CONFIG=flow/lane/config.mk \
	  $(OPENROAD) -no_init -exit -threads 1 flow/check_floorplan.tcl > build/lane/check_floorplan.log 2>&1; \
	  status=$$?; grep "^check" build/lane/check_floorplan.log; [ $$status -eq 0 ]

# equivalence of the CI netlist against the RTL

.PHONY: lane-equivalence
lane-equivalence: lane-gp
	THREADS=$(THREADS) PNR=$(PNR) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) \
	  tools/eqcheck_lane.sh $(LANE_RESULTS)/3_3_place_gp.odb build/lane/stages build/lane/eqcheck $(LANE_RTL)
