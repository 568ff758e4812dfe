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

# fill cells
# plain fillers of each threshold, since a gap takes fill of its neighbours' implant. decap cells
# are left out because after routing they can break spacing to the wires, and the platform adds
# them to the design's list, so the list goes on make's command line
FILL = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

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
# tools/synth.tcl times the top against the lane's slow view where one has been built, and treats
# the lane as a black box without it, so the view is an input of the top's netlist when it exists
build/top/synth.v.inputs: $(wildcard build/lane/views/dcmp_lane_slow.lib)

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
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(FILL)' \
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
	$(MAKE) --no-print-directory $(call lane_timing,placed) build/lane/placed_counts.txt build/lane/placed.png

# timing of a stage at the slow, fast and typical corners, each in a session of its own, its cell
# counts and its picture
LANE_CORNERS = slow fast typical
CORNER_PROCESS_slow = SS
CORNER_PROCESS_fast = FF
CORNER_PROCESS_typical = TT
LANE_PARASITICS_placed = placed
LANE_PARASITICS_cts = cts
LANE_PARASITICS_final = routed
lane_timing = $(foreach corner,$(LANE_CORNERS),build/lane/$(1)_timing_$(corner).txt)

define lane_report_inputs
$(addsuffix .inputs,$(call lane_timing,$(1))): build/lane/$(1).odb flow/lane/report_timing.tcl constraints/dcmp_lane_func.sdc
build/lane/$(1)_counts.txt.inputs: build/lane/$(1).def flow/cell_counts.tcl
build/lane/$(1).png.inputs: build/lane/$(1).def flow/lane/image.tcl
endef
$(foreach stage,placed cts final,$(eval $(call lane_report_inputs,$(stage))))

$(foreach stage,placed cts final,$(call lane_timing,$(stage))): build/lane/%.txt: build/lane/%.txt.inputs
	$(call run_script,flow/lane/report_timing.tcl,build/lane/$*.log,\
	  FLOW_DB=build/lane/$(firstword $(subst _timing_, ,$*)).odb \
	  FLOW_STAGE=$(LANE_PARASITICS_$(firstword $(subst _timing_, ,$*))) FLOW_CORNER=$(lastword $(subst _timing_, ,$*)) \
	  FLOW_LIBS='$(call corner_libs,$(CORNER_PROCESS_$(lastword $(subst _timing_, ,$*))))' \
	  FLOW_SDC=constraints/dcmp_lane_func.sdc REPORT_OUT=$@,$(PNR))
	@sed -n '1,/^$$/p' $@ | grep -v "^clock at macro\|^$$"

build/lane/placed_counts.txt build/lane/cts_counts.txt build/lane/final_counts.txt: build/lane/%_counts.txt: build/lane/%_counts.txt.inputs
	$(call run_script,flow/cell_counts.tcl,build/lane/$*_counts.log,\
	  COUNT_DEF=build/lane/$*.def COUNT_OUT=$@,$(OPENROAD) -no_init)
	@cat $@

IMAGE_WIDTH_placed = 1000
IMAGE_WIDTH_final = 600
build/lane/placed.png build/lane/final.png: build/lane/%.png: build/lane/%.png.inputs
	$(call run_script,flow/lane/image.tcl,build/lane/$*_png.log,\
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/lane/$*.def IMAGE_PNG=$(REPO)/$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*),$(OPENROAD) -no_init)

# lane clock tree, routing and GDS on the stock flow
# the stock tree starts from 3_place.odb, its copy of the detailed placement without timing repair.
# the lane's tree starts from the repaired placement instead, which is copied there, and make gets -o
# for that copy, so a new placement reaches the tree only through the checksum of its stage
LANE_LOGS = $(LANE_WORK)/logs/asap7/dcmp_lane/base
LANE_ORFS_LATE = $(LANE_ORFS) -o $(LANE_RESULTS)/3_place.odb -o $(LANE_RESULTS)/3_place.sdc \
  -o $(REPO)/flow/lane/global_route.tcl

.PHONY: lane-cts
lane-cts: lane-place
	@cmp -s $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb || \
	  cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(call stage_inputs,4_1_cts.odb,$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc flow/lane/cts.mk flow/lane/pre_cts.tcl flow/lane/post_cts.tcl)
	$(LANE_ORFS_LATE) $(LANE_RESULTS)/4_cts.odb
	$(call stage_def,4_cts,build/lane/cts.def)
	@cmp -s $(LANE_RESULTS)/4_cts.odb build/lane/cts.odb || cp $(LANE_RESULTS)/4_cts.odb build/lane/cts.odb
	@grep -h "CTS-0901\|CTS-0018\|FLW-0942\|RSZ-0032" $(LANE_LOGS)/4_1_cts.log
	$(MAKE) --no-print-directory $(call lane_timing,cts) build/lane/cts_counts.txt

# global and detailed routing, fill and the final database. a route that leaves violations stops
# the flow here
.PHONY: lane-route
lane-route: lane-cts
	$(call stage_inputs,5_1_grt.odb,flow/lane/route.mk flow/lane/global_route.tcl)
	$(LANE_ORFS_LATE) $(LANE_RESULTS)/5_1_grt.odb
	$(call stage_def,5_1_grt,build/lane/grt.def)
	@cmp -s $(LANE_RESULTS)/5_1_grt.odb build/lane/grt.odb || cp $(LANE_RESULTS)/5_1_grt.odb build/lane/grt.odb
	@grep -h "GRT-9038\|GRT-9010\|GRT-9011\|GRT-0018" $(LANE_LOGS)/5_1_grt.log
	$(LANE_ORFS_LATE) $(LANE_LOGS)/6_report.log
	@grep -h "DRT-9910\|DRT-0199\|Violations left" $(LANE_LOGS)/5_2_route.log | tail -2
	@! grep -q "DRT-9910" $(LANE_LOGS)/5_2_route.log || { echo "the route leaves violations"; exit 1; }
	$(call stage_def,6_final,build/lane/final.def)
	@cmp -s $(LANE_RESULTS)/6_final.odb build/lane/final.odb || cp $(LANE_RESULTS)/6_final.odb build/lane/final.odb
	$(MAKE) --no-print-directory $(call lane_timing,final) build/lane/final_counts.txt build/lane/final.png

# a top stage that asks for the views routes the lane only when it has never been routed
build/lane/final.odb:
	$(MAKE) --no-print-directory lane-route

# the final layout streamed by KLayout with the platform's layer map, cells kept as instances. the
# table macros have no layout in the platform, so they stay empty cells
.PHONY: lane-gds
lane-gds: lane-route
	$(MAKE) --no-print-directory build/lane/final.gds

build/lane/final.gds.inputs: build/lane/final.def
build/lane/final.gds: build/lane/final.gds.inputs
	rm -f $(LANE_RESULTS)/6_1_merged.gds $(LANE_RESULTS)/6_final.gds
	$(LANE_ORFS_LATE) $(LANE_RESULTS)/6_final.gds > build/lane/final_gds.log 2>&1 || (tail -30 build/lane/final_gds.log; exit 1)
	@grep -h "ERROR\|WARNING\|All LEF cells\|orphan" $(LANE_LOGS)/6_1_merge.log
	cp $(LANE_RESULTS)/6_final.gds $@

# lane views for the top
# an abstract, the extracted wires, and one timing view a corner each written in a session of its
# own on those wires, from the routed lane. The hand-off ships a SPEF made by the same script, so
# flat timing reads the wires that the views were written on

LANE_VIEWS = build/lane/views
LANE_VIEW_FILES = $(LANE_VIEWS)/dcmp_lane.lef $(LANE_VIEWS)/dcmp_lane.spef \
  $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/dcmp_lane_$(corner).lib)

.PHONY: lane-view-files
lane-view-files: lane-route
	$(MAKE) --no-print-directory $(LANE_VIEW_FILES)

$(LANE_VIEWS)/dcmp_lane.lef.inputs: build/lane/final.odb flow/lane/abstract.tcl
$(LANE_VIEWS)/dcmp_lane.lef: $(LANE_VIEWS)/dcmp_lane.lef.inputs
	$(call run_script,flow/lane/abstract.tcl,$(LANE_VIEWS)/abstract.log,\
	  VIEW_DB=build/lane/final.odb VIEW_LEF=$@,$(PNR))
	@grep FLW-0931 $(LANE_VIEWS)/abstract.log

$(LANE_VIEWS)/dcmp_lane.spef.inputs: build/lane/final.def flow/spef.tcl
$(LANE_VIEWS)/dcmp_lane.spef: $(LANE_VIEWS)/dcmp_lane.spef.inputs
	$(call run_script,flow/spef.tcl,$(LANE_VIEWS)/spef.log,\
	  SPEF_DEF=build/lane/final.def SPEF_OUT=$@ SPEF_LIBS='$(call corner_libs,TT)' \
	  SPEF_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef',$(OPENROAD) -no_init)
	@grep "drivers without wires" $(LANE_VIEWS)/spef.log

$(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/dcmp_lane_$(corner).lib.inputs): \
  build/lane/final.odb $(LANE_VIEWS)/dcmp_lane.spef flow/timing_view.tcl constraints/dcmp_lane_func.sdc
$(LANE_VIEWS)/dcmp_lane_%.lib: $(LANE_VIEWS)/dcmp_lane_%.lib.inputs
	$(call run_script,flow/timing_view.tcl,$(LANE_VIEWS)/timing_view_$*.log,\
	  VIEW_DB=build/lane/final.odb VIEW_LIBS='$(call corner_libs,$(CORNER_PROCESS_$*))' \
	  VIEW_SPEF=$(LANE_VIEWS)/dcmp_lane.spef VIEW_SDC=constraints/dcmp_lane_func.sdc VIEW_CELL=dcmp_lane \
	  VIEW_CORNER=$* VIEW_LIB=$@,$(PNR))
	@echo "$*: $$(grep '^worst slack' $(LANE_VIEWS)/timing_view_$*.log | tr '\n' ' ')"
	@grep '^port' $(LANE_VIEWS)/timing_view_$*.log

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
