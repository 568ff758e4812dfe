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

# one corner's libraries for the checks, reports and views, by process (SS, FF or TT); the table
# macro has one view for all corners
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*))))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SS_LIBS = $(call corner_libs,SS)

# cells kept out of layout
# the platform overwrites the design's own list, so the list goes on make's command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# script run with its inputs in the environment, arguments script, log, variables and program
define run_script
	$(3) $(4) -exit -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# stages are made again when the content of their inputs changes, never for a date alone. A target
# depends on the stamp TARGET.inputs, which lists the inputs as its own prerequisites and holds
# their checksum; the stamp is rewritten, and so becomes newer than the target, only when the
# checksum changes
content_sum = for file in $(1); do md5sum < $$file; done | md5sum | cut -c1-32

.PHONY: FORCE
%.inputs: FORCE
	@mkdir -p $(@D)
	@sum=$$($(call content_sum,$(filter-out FORCE,$^))); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; echo "inputs of $(basename $@) changed"; fi

# synthesis

SYNTH_RTL_lane = $(LANE_RTL)
SYNTH_RTL_top = $(TOP_RTL)
build/lane/synth.v.inputs build/top/synth.v.inputs: tools/synth.tcl flow/cell_counts.tcl
build/lane/synth.v.inputs: constraints/dcmp_lane_func.sdc $(LANE_RTL)
build/top/synth.v.inputs: constraints/dcmp_top_func.sdc $(TOP_RTL)

build/%/synth.v: build/%/synth.v.inputs
	@mkdir -p build/$*
	rm -rf build/$*/next
	$(SYNTH) tools/synth.tcl $* build/$*/next $(SYNTH_RTL_$*) > build/$*/synth.log 2>&1 || (tail -30 build/$*/synth.log; exit 1)
	rm -rf build/$*/stages
	mv build/$*/next/* build/$*/ && rmdir build/$*/next
	@grep -h "FLOW-040\|FLOW-046\|PROOF-001" build/$*/synth.log
	$(call run_script,flow/cell_counts.tcl,build/$*/synth_counts.log,\
	  COUNT_NETLIST=build/$*/synth.v COUNT_TOP=dcmp_$* COUNT_OUT=build/$*/synth_counts.txt,$(OPENROAD) -no_init)
	@cat build/$*/synth_counts.txt

# lane layout on the stock flow
# the stock flow goes by dates, so make gets -o for the netlist, the SDC and the hook scripts that
# it lists as inputs. A stage's result is removed instead when the checksum of its inputs differs
# from the one stored beside it, and the flow starts again from that stage

LANE_WORK = $(REPO)/build/lane/orfs
LANE_RESULTS = $(LANE_WORK)/results/asap7/dcmp_lane/base
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO)/flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc \
  -o $(REPO)/flow/lane/macros.tcl -o $(REPO)/flow/lane/pdn.tcl

define stage_inputs
	@sum=$$($(call content_sum,$(2))); \
	  if [ -f $(LANE_RESULTS)/$(1) ] && [ "$$(cat $(LANE_RESULTS)/$(1).inputs 2>/dev/null)" != "$$sum" ]; then \
	  echo "inputs of $(1) changed: it is made again"; rm -f $(LANE_RESULTS)/$(1); fi; \
	  echo "$$sum" > $(LANE_RESULTS)/$(1).inputs
endef

# stage database to DEF, since openroad can't read laypnr's databases
define stage_def
	@sum=$$($(call content_sum,$(LANE_RESULTS)/$(1).odb)); \
	  if [ ! -f $(2) ] || [ "$$(cat $(2).inputs 2>/dev/null)" != "$$sum" ]; then \
	  FLOW_DB=$(LANE_RESULTS)/$(1).odb FLOW_DEF=$(2) $(PNR) -exit -threads 1 flow/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }; echo "$$sum" > $(2).inputs; echo "wrote $(2)"; fi
endef

.PHONY: lane-prepare
lane-prepare: build/lane/synth.v
	@mkdir -p $(LANE_RESULTS)
	@cmp -s build/lane/synth.v $(LANE_RESULTS)/1_2_yosys.v || cp build/lane/synth.v $(LANE_RESULTS)/1_2_yosys.v
	@cmp -s constraints/dcmp_lane_func.sdc $(LANE_RESULTS)/1_2_yosys.sdc || cp constraints/dcmp_lane_func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(call stage_inputs,1_synth.odb,$(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc)
	$(call stage_inputs,2_1_floorplan.odb,flow/lane/config.mk flow/dont_use.tcl flow/scan_swap.tcl)
	$(call stage_inputs,2_2_floorplan_macro.odb,flow/lane/macros.tcl)
	$(call stage_inputs,2_4_floorplan_pdn.odb,flow/lane/pdn.tcl)
	$(call stage_inputs,3_1_place_gp_skip_io.odb,flow/scan_stitch.tcl)
	$(call stage_inputs,3_2_place_iop.odb,flow/lane/pins.tcl $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef)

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

build/lane/placed_timing.txt.inputs: build/lane/placed.odb flow/lane/report_timing.tcl constraints/dcmp_lane_func.sdc
build/lane/placed_timing.txt: build/lane/placed_timing.txt.inputs
	$(call run_script,flow/lane/report_timing.tcl,build/lane/placed_timing.log,\
	  FLOW_DB=build/lane/placed.odb FLOW_LIBS='$(SS_LIBS)' FLOW_SDC=constraints/dcmp_lane_func.sdc REPORT_OUT=$@,$(PNR))
	@head -3 $@

build/lane/placed_counts.txt.inputs: build/lane/placed.def flow/cell_counts.tcl
build/lane/placed_counts.txt: build/lane/placed_counts.txt.inputs
	$(call run_script,flow/cell_counts.tcl,build/lane/placed_counts.log,\
	  COUNT_DEF=build/lane/placed.def COUNT_OUT=$@,$(OPENROAD) -no_init)
	@cat $@

build/lane/placed.png.inputs: build/lane/placed.def flow/lane/image.tcl
build/lane/placed.png: build/lane/placed.png.inputs
	$(call run_script,flow/lane/image.tcl,build/lane/placed_png.log,\
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/lane/placed.def IMAGE_PNG=$(REPO)/$@,$(OPENROAD) -no_init)

# lane views for the top
# an abstract, and one timing view a corner each written in a session of its own, from the placed
# lane with ideal clocks and estimated wires

LANE_VIEWS = build/lane/views
LANE_VIEW_FILES = $(LANE_VIEWS)/dcmp_lane.lef $(foreach corner,slow fast typical,$(LANE_VIEWS)/dcmp_lane_$(corner).lib)
VIEW_PROCESS_slow = SS
VIEW_PROCESS_fast = FF
VIEW_PROCESS_typical = TT

.PHONY: lane-view-files
lane-view-files: lane-place
	$(MAKE) --no-print-directory $(LANE_VIEW_FILES)

# a top stage that asks for the views places the lane only when it has never been placed
build/lane/placed.odb:
	$(MAKE) --no-print-directory lane-place

$(LANE_VIEWS)/dcmp_lane.lef.inputs: build/lane/placed.odb flow/lane/abstract.tcl
$(LANE_VIEWS)/dcmp_lane.lef: $(LANE_VIEWS)/dcmp_lane.lef.inputs
	$(call run_script,flow/lane/abstract.tcl,$(LANE_VIEWS)/abstract.log,\
	  VIEW_DB=build/lane/placed.odb VIEW_LEF=$@,$(PNR))
	@grep FLW-0931 $(LANE_VIEWS)/abstract.log

$(foreach corner,slow fast typical,$(LANE_VIEWS)/dcmp_lane_$(corner).lib.inputs): \
  build/lane/placed.odb flow/lane/timing_view.tcl constraints/dcmp_lane_func.sdc
$(LANE_VIEWS)/dcmp_lane_%.lib: $(LANE_VIEWS)/dcmp_lane_%.lib.inputs
	$(call run_script,flow/lane/timing_view.tcl,$(LANE_VIEWS)/timing_view_$*.log,\
	  VIEW_DB=build/lane/placed.odb VIEW_LIBS='$(call corner_libs,$(VIEW_PROCESS_$*))' \
	  VIEW_SDC=constraints/dcmp_lane_func.sdc VIEW_CORNER=$* VIEW_LIB=$@,$(PNR))
	@echo "$*: $$(grep '^worst slack' $(LANE_VIEWS)/timing_view_$*.log | tr '\n' ' ')"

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
