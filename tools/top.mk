# Tool commands for the top's layout from floorplan to GDS: laypnr runs the stages of flow/top,
# openroad draws the pictures and KLayout writes the GDS. Included from the Makefile after
# tools/flow.mk, whose PLATFORM_DIR, PNR, OPENROAD and corner_libs it uses, and whose rule makes
# build/top/synth.v.

include flow/top/config.mk

.PHONY: floorplan-top place-top cts-top route-top gds-top growth-top

TOP_BUILD = build/top
TOP_THREADS = 8

# every TOP_ setting of the configuration reaches the stage scripts through the environment
TOP_ENV = $(foreach name,$(filter-out TOP_ENV TOP_RTL,$(filter TOP_%,$(.VARIABLES))),$(name)='$($(name))') \
  PLATFORM_DIR=$(PLATFORM_DIR)

# $(1) script, $(2) log, $(3) variables of the stage, $(4) program; the log ends with the stage's time
define top_stage
	@mkdir -p $(TOP_BUILD)
	@start=$$(date +%s); $(TOP_ENV) $(3) $(4) -exit -threads $(TOP_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }; echo "stage time $$(( $$(date +%s) - start )) s" >> $(2); tail -1 $(2)
endef

TOP_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_SLOW_LIB) $(TOP_LANE_FAST_LIB)

# outline, blocks, pins, taps and power grid
# each stage depends on the stamp of its inputs (tools/flow.mk), so only a change of content redoes
# it. A stamp lists every file that its stage reads, since an earlier stage made again can write
# the same database
floorplan-top: $(TOP_BUILD)/pdn.def

$(TOP_BUILD)/floorplan.odb.inputs: flow/top/floorplan.tcl flow/top/load.tcl flow/top/config.mk flow/scan_swap.tcl \
  $(TOP_NETLIST) $(TOP_VIEWS)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.odb.inputs
	$(call top_stage,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.log,\
	  TOP_STAGE_DB=$@ TOP_STAGE_DEF=$(TOP_BUILD)/floorplan.def,$(PNR))

$(TOP_BUILD)/pdn.odb.inputs: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl flow/top/load.tcl flow/top/config.mk $(TOP_VIEWS)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.odb.inputs
	$(call top_stage,flow/top/pdn.tcl,$(TOP_BUILD)/pdn.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/floorplan.odb TOP_STAGE_DB=$@ TOP_STAGE_DEF=$(TOP_BUILD)/pdn.def,$(PNR))

$(TOP_BUILD)/pdn.def: $(TOP_BUILD)/pdn.odb

# global placement, repair and legal placement, each stage saved as a database and a DEF
place-top: $(TOP_BUILD)/placed_report.txt $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.odb.inputs: $(TOP_BUILD)/pdn.odb flow/top/place.tcl flow/top/load.tcl flow/top/config.mk \
  flow/scan_stitch.tcl $(TOP_SDC) $(TOP_BUDGET_SDC) $(TOP_VIEWS)
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.odb.inputs
	$(call top_stage,flow/top/place.tcl,$(TOP_BUILD)/place.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/pdn.odb TOP_BUILD=$(TOP_BUILD),$(PNR))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/placed.odb

$(TOP_BUILD)/placed_report.txt.inputs: $(TOP_BUILD)/placed.odb flow/top/report.tcl flow/top/load.tcl \
  flow/top/config.mk $(TOP_SDC) $(TOP_VIEWS)
$(TOP_BUILD)/placed_report.txt: $(TOP_BUILD)/placed_report.txt.inputs
	$(call top_stage,flow/top/report.tcl,$(TOP_BUILD)/placed_report.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/placed.odb TOP_REPORT=$@,$(PNR))
	@cat $@

$(TOP_BUILD)/placed.png.inputs: $(TOP_BUILD)/placed.def flow/top/image.tcl flow/top/config.mk $(TOP_LANE_LEF)
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.png.inputs
	$(call top_stage,flow/top/image.tcl,$(TOP_BUILD)/placed_png.log,\
	  QT_QPA_PLATFORM=offscreen TOP_IMAGE_DEF=$(TOP_BUILD)/placed.def TOP_IMAGE_PNG=$@ TOP_IMAGE_WIDTH=800,$(OPENROAD) -no_init -gui)

# clock trees, the lanes' feeds and the SRAM clocks, then setup and hold repair on the propagated
# clocks; the clock figures go to cts_clock.txt
cts-top: $(TOP_BUILD)/cts.odb
	@cat $(TOP_BUILD)/cts_summary.txt $(TOP_BUILD)/cts_clock.txt

$(TOP_BUILD)/cts.odb.inputs: $(TOP_BUILD)/placed.odb flow/top/cts.tcl flow/top/clock_arrival.tcl flow/top/clock_report.tcl \
  flow/top/timing_summary.tcl flow/top/load.tcl flow/top/config.mk $(TOP_SDC) $(TOP_BUDGET_SDC) $(TOP_VIEWS)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.odb.inputs
	$(call top_stage,flow/top/cts.tcl,$(TOP_BUILD)/cts.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/placed.odb TOP_STAGE_DB=$@ TOP_STAGE_DEF=$(TOP_BUILD)/cts.def \
	  TOP_SUMMARY=$(TOP_BUILD)/cts_summary.txt TOP_CLOCK_REPORT=$(TOP_BUILD)/cts_clock.txt,$(PNR))

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/cts.odb

# global routing with timing repair on its wires, detailed routing, the routed clock balance and
# timing repair, fill and the final database, DEF and netlist
$(TOP_BUILD)/grt.odb.inputs: $(TOP_BUILD)/cts.odb flow/top/global_route.tcl flow/top/clock_arrival.tcl \
  flow/top/clock_report.tcl flow/top/timing_summary.tcl flow/top/load.tcl flow/top/config.mk $(TOP_SDC) $(TOP_BUDGET_SDC) $(TOP_VIEWS)
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.odb.inputs
	$(call top_stage,flow/top/global_route.tcl,$(TOP_BUILD)/grt.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/cts.odb TOP_STAGE_DB=$@ TOP_STAGE_DEF=$(TOP_BUILD)/grt.def \
	  TOP_SUMMARY=$(TOP_BUILD)/grt_summary.txt TOP_CLOCK_REPORT=$(TOP_BUILD)/grt_clock.txt,$(PNR))
	@grep -h "GRT-9038\|GRT-9010\|GRT-9011" $(TOP_BUILD)/grt.log | tail -4

$(TOP_BUILD)/routed.odb.inputs: $(TOP_BUILD)/grt.odb flow/top/route.tcl flow/top/load.tcl flow/top/config.mk $(TOP_SDC) \
  $(TOP_VIEWS)
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/routed.odb.inputs
	$(call top_stage,flow/top/route.tcl,$(TOP_BUILD)/route.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/grt.odb TOP_STAGE_DB=$@ TOP_STAGE_DEF=$(TOP_BUILD)/routed.def,$(PNR))

# the routed clock balance and timing repair, on extracted wires
$(TOP_BUILD)/eco.odb.inputs: $(TOP_BUILD)/routed.odb flow/top/eco.tcl flow/top/clock_arrival.tcl flow/top/load.tcl \
  flow/top/config.mk $(TOP_SDC) $(TOP_VIEWS)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.odb.inputs
	$(call top_stage,flow/top/eco.tcl,$(TOP_BUILD)/eco.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/routed.odb TOP_STAGE_DB=$@ TOP_STAGE_DEF=$(TOP_BUILD)/eco.def \
	  TOP_ECO_REPORT=$(TOP_BUILD)/eco_clock.txt,$(PNR))
	@cat $(TOP_BUILD)/eco_clock.txt

$(TOP_BUILD)/final.odb.inputs: $(TOP_BUILD)/eco.odb flow/top/finish.tcl flow/top/load.tcl flow/top/config.mk $(TOP_VIEWS)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.odb.inputs
	$(call top_stage,flow/top/finish.tcl,$(TOP_BUILD)/finish.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/eco.odb TOP_STAGE_DB=$@ TOP_STAGE_DEF=$(TOP_BUILD)/final.def \
	  TOP_STAGE_NETLIST=$(TOP_BUILD)/final.v TOP_FILL_REPORT=$(TOP_BUILD)/final_fill.txt,$(PNR))

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# added cells by kind and cause against the synthesized netlist, and the decap cells' capacitance
# from the kit's cell netlists in ngspice, both on the final database
growth-top: $(TOP_BUILD)/cell_growth.txt $(TOP_BUILD)/final_decap.txt

$(TOP_BUILD)/cell_growth.txt.inputs: $(TOP_BUILD)/final.odb flow/top/cell_growth.tcl $(TOP_NETLIST)
$(TOP_BUILD)/cell_growth.txt: $(TOP_BUILD)/cell_growth.txt.inputs
	$(call top_stage,flow/top/cell_growth.tcl,$(TOP_BUILD)/cell_growth.log,\
	  GROWTH_DB=$(TOP_BUILD)/final.odb GROWTH_NETLIST=$(TOP_NETLIST) GROWTH_OUT=$@,$(PNR))
	@cat $@

$(TOP_BUILD)/final_decap.txt.inputs: $(TOP_BUILD)/final.odb flow/top/decap_capacitance.py
$(TOP_BUILD)/final_decap.txt: $(TOP_BUILD)/final_decap.txt.inputs
	@python3 flow/top/decap_capacitance.py --cells $(TOP_DECAP_CELLS) --counts $(TOP_BUILD)/final_fill.txt > $@ \
	  || { cat $@; rm -f $@; exit 1; }
	@cat $@

# final timing
# each corner and mode in a session of its own, on wires extracted there; the cells of the corner,
# the top's SRAMs and the lane's view of the corner
TOP_CORNER_PROCESS_slow = SS
TOP_CORNER_PROCESS_fast = FF
TOP_CORNER_PROCESS_typical = TT
top_corner_libs = $(filter-out %/fakeram_256x64.lib,$(call corner_libs,$(1))) \
  $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TOP_TIMING_REPORTS = $(foreach corner,slow fast typical,$(TOP_BUILD)/final_timing_$(corner).txt) \
  $(foreach corner,slow fast,$(TOP_BUILD)/final_timing_shift_$(corner).txt)
timing_corner = $(lastword $(subst _, ,$(1)))
timing_mode = $(if $(findstring shift,$(1)),shift,func)

define top_timing_inputs
$(TOP_BUILD)/final_timing_$(1).txt.inputs: $(TOP_BUILD)/final.odb flow/top/final_timing.tcl \
  constraints/dcmp_top_$(call timing_mode,$(1)).sdc $(TOP_LANE_VIEWS)/dcmp_lane_$(call timing_corner,$(1)).lib
endef
$(foreach report,slow fast typical shift_slow shift_fast,$(eval $(call top_timing_inputs,$(report))))

$(TOP_TIMING_REPORTS): $(TOP_BUILD)/final_timing_%.txt: $(TOP_BUILD)/final_timing_%.txt.inputs
	$(call top_stage,flow/top/final_timing.tcl,$(TOP_BUILD)/final_timing_$*.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/final.odb TOP_REPORT=$@ TOP_TIMING_CORNER=$(call timing_corner,$*) \
	  TOP_TIMING_MODE=$(call timing_mode,$*) TOP_TIMING_SDC=constraints/dcmp_top_$(call timing_mode,$*).sdc \
	  TOP_CORNER_LIBS='$(call top_corner_libs,$(TOP_CORNER_PROCESS_$(call timing_corner,$*))) \
	  $(TOP_LANE_VIEWS)/dcmp_lane_$(call timing_corner,$*).lib',$(PNR))

$(TOP_BUILD)/final_clock.txt.inputs: $(TOP_BUILD)/final.odb flow/top/final_clock.tcl flow/top/clock_arrival.tcl \
  flow/top/clock_report.tcl flow/top/load.tcl $(TOP_SDC) $(TOP_VIEWS)
$(TOP_BUILD)/final_clock.txt: $(TOP_BUILD)/final_clock.txt.inputs
	$(call top_stage,flow/top/final_clock.tcl,$(TOP_BUILD)/final_clock.log,\
	  TOP_STAGE_INPUT=$(TOP_BUILD)/final.odb TOP_CLOCK_REPORT=$@,$(PNR))

route-top: $(TOP_BUILD)/final.odb $(TOP_TIMING_REPORTS) $(TOP_BUILD)/final_clock.txt
	@cat $(TOP_BUILD)/grt_summary.txt
	@head -q -n 3 $(TOP_TIMING_REPORTS)

# GDS and picture
# the routed DEF streamed by KLayout with the platform's layer map, the cells from the kit's GDS
# and the lane from its own; the SRAMs have no layout in the platform and stay empty cells
gds-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

TOP_GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(TOP_LANE_LEF))

$(TOP_BUILD)/final.gds.inputs: $(TOP_BUILD)/final.def flow/top/gds.py build/lane/final.gds $(TOP_LANE_LEF)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.gds.inputs
	@start=$$(date +%s); TOP_DESIGN=$(TOP_DESIGN) TOP_GDS_BLOCK=dcmp_lane TOP_GDS_BLOCK_GDS=build/lane/final.gds \
	  TOP_GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt TOP_GDS_LEFS='$(TOP_GDS_LEFS)' TOP_GDS_DEF=$(TOP_BUILD)/final.def \
	  TOP_GDS_CELLS='$(TOP_GDS_CELLS)' TOP_GDS_ALLOW_EMPTY='fakeram.*' TOP_GDS_OUT=$@ \
	  klayout -zz -r flow/top/gds.py > $(TOP_BUILD)/final_gds.log 2>&1 || { tail -30 $(TOP_BUILD)/final_gds.log; exit 1; }; \
	  echo "stage time $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/final_gds.log; \
	  grep -h "empty\|error\|cells," $(TOP_BUILD)/final_gds.log; tail -1 $(TOP_BUILD)/final_gds.log

$(TOP_BUILD)/final.png.inputs: $(TOP_BUILD)/final.def flow/top/image.tcl flow/top/config.mk $(TOP_LANE_LEF)
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.png.inputs
	$(call top_stage,flow/top/image.tcl,$(TOP_BUILD)/final_png.log,\
	  QT_QPA_PLATFORM=offscreen TOP_IMAGE_DEF=$(TOP_BUILD)/final.def TOP_IMAGE_PNG=$@ TOP_IMAGE_WIDTH=800,$(OPENROAD) -no_init -gui)
