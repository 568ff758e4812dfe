# Tool commands for the top's floorplan, power grid and placement: laypnr runs the stages of
# flow/top, openroad draws the picture. Included from the Makefile after tools/flow.mk, whose
# PLATFORM_DIR, PNR and OPENROAD it uses, and whose rule makes build/top/synth.v.

include flow/top/config.mk

.PHONY: floorplan-top place-top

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

$(TOP_BUILD)/floorplan.odb.inputs: flow/top/floorplan.tcl flow/top/load.tcl flow/top/config.mk $(TOP_NETLIST) $(TOP_VIEWS)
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
  $(TOP_SDC) $(TOP_VIEWS)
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
