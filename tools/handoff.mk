# Included from the Makefile after tools/flow.mk and tools/top.mk, whose programs, corner libraries
# and TOP_ settings it uses.

.PHONY: handoff

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow fast typical
HANDOFF_STA = sta
HANDOFF_MODES = dcmp_top_func dcmp_top_shift dcmp_lane_func dcmp_lane_shift

HANDOFF_FILES = $(foreach level,top lane,$(addprefix $(HANDOFF)/dcmp_$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode).sdc)

handoff: $(HANDOFF)/README.txt

# inputs
# the layouts and views of both levels are taken as built: the hand-off never makes them, and a
# missing one stops it. Each result depends on the stamp of its inputs, rewritten only when their
# checksum changes (as in tools/flow.mk); inputs made here are also the stamp's prerequisites
$(HANDOFF_WORK)/%.inputs: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_INPUTS_$*); do \
	  [ -f $$file ] || { echo "handoff: input $$file of $* is missing"; exit 1; }; done
	@sum=$$($(call content_sum,$(HANDOFF_INPUTS_$*))); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; echo "inputs of $* changed"; fi

# $(1) command, $(2) log; the log ends with the step's time. A result is written as NAME.next and
# moved into place once its check has passed
define handoff_step
	@start=$$(date +%s); $(1) > $(2) 2>&1 || { tail -30 $(2); echo "handoff: $@ failed, see $(2)"; exit 1; }; \
	  echo "step time $$(( $$(date +%s) - start )) s" >> $(2); echo "$(basename $(notdir $(2))): $$(tail -1 $(2))"
endef

HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# layouts
# each read back in KLayout, its placed cells counted against the DEF it was streamed from; the
# top's GDS holds the four lanes, each the same as the lane's own GDS
HANDOFF_INPUTS_dcmp_lane.gds = build/lane/final.gds build/lane/final.def flow/check_gds.py
$(HANDOFF)/dcmp_lane.gds: $(HANDOFF_WORK)/dcmp_lane.gds.inputs
	@mkdir -p $(@D)
	cp build/lane/final.gds $@.next
	$(call handoff_step,env CHECK_GDS=$@.next CHECK_TOP=dcmp_lane CHECK_DEF=build/lane/final.def \
	  klayout -zz -r flow/check_gds.py,$(HANDOFF_WORK)/check_dcmp_lane_gds.log)
	mv $@.next $@

HANDOFF_INPUTS_dcmp_top.gds = build/top/final.gds build/top/final.def flow/check_gds.py $(HANDOFF)/dcmp_lane.gds
$(HANDOFF_WORK)/dcmp_top.gds.inputs: $(HANDOFF)/dcmp_lane.gds
$(HANDOFF)/dcmp_top.gds: $(HANDOFF_WORK)/dcmp_top.gds.inputs
	cp build/top/final.gds $@.next
	$(call handoff_step,env CHECK_GDS=$@.next CHECK_TOP=dcmp_top CHECK_DEF=build/top/final.def CHECK_BLOCK=dcmp_lane \
	  CHECK_BLOCK_COUNT=4 CHECK_BLOCK_GDS=$(HANDOFF)/dcmp_lane.gds klayout -zz -r flow/check_gds.py,\
	  $(HANDOFF_WORK)/check_dcmp_top_gds.log)
	mv $@.next $@

# netlists
# without fill and taps; the top's is written so by its last stage, the lane's is written here
HANDOFF_INPUTS_dcmp_lane.v = build/lane/final.odb flow/write_netlist.tcl
$(HANDOFF)/dcmp_lane.v: $(HANDOFF_WORK)/dcmp_lane.v.inputs
	@mkdir -p $(@D)
	$(call handoff_step,env FLOW_DB=build/lane/final.odb FLOW_NETLIST=$@.next \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) flow/write_netlist.tcl,$(HANDOFF_WORK)/dcmp_lane_v.log)
	@! grep -q "FILLER\|TAPCELL" $@.next || { echo "handoff: fill or taps in $@"; exit 1; }
	mv $@.next $@

HANDOFF_INPUTS_dcmp_top.v = build/top/final.v
$(HANDOFF)/dcmp_top.v: $(HANDOFF_WORK)/dcmp_top.v.inputs
	@mkdir -p $(@D)
	cp build/top/final.v $@.next
	@! grep -q "FILLER\|TAPCELL" $@.next || { echo "handoff: fill or taps in $@"; exit 1; }
	mv $@.next $@

# abstracts
# each read back in openroad against its level's netlist and outline; the top links the lane's
# abstract
HANDOFF_OUTLINE = $$(grep -m1 DIEAREA $(1))

HANDOFF_INPUTS_dcmp_lane.lef = build/lane/views/dcmp_lane.lef build/lane/final.def flow/check_abstract.tcl \
  $(HANDOFF)/dcmp_lane.v
$(HANDOFF_WORK)/dcmp_lane.lef.inputs: $(HANDOFF)/dcmp_lane.v
$(HANDOFF)/dcmp_lane.lef: $(HANDOFF_WORK)/dcmp_lane.lef.inputs
	cp build/lane/views/dcmp_lane.lef $@.next
	$(call handoff_step,env CHECK_LEFS='$(HANDOFF_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
	  CHECK_LEF=$@.next CHECK_NETLIST=$(HANDOFF)/dcmp_lane.v CHECK_MASTER=dcmp_lane \
	  CHECK_OUTLINE="$(call HANDOFF_OUTLINE,build/lane/final.def)" \
	  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) flow/check_abstract.tcl,$(HANDOFF_WORK)/check_dcmp_lane_lef.log)
	mv $@.next $@

HANDOFF_INPUTS_dcmp_top.lef = build/top/final.odb flow/top/abstract.tcl build/top/final.def flow/check_abstract.tcl \
  $(HANDOFF)/dcmp_top.v $(HANDOFF)/dcmp_lane.lef
$(HANDOFF_WORK)/dcmp_top.lef.inputs: $(HANDOFF)/dcmp_top.v $(HANDOFF)/dcmp_lane.lef
$(HANDOFF)/dcmp_top.lef: $(HANDOFF_WORK)/dcmp_top.lef.inputs
	$(call handoff_step,env VIEW_DB=build/top/final.odb VIEW_LEF=$@.next \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) flow/top/abstract.tcl,$(HANDOFF_WORK)/dcmp_top_lef.log)
	$(call handoff_step,env CHECK_LEFS='$(HANDOFF_CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(HANDOFF)/dcmp_lane.lef' CHECK_LEF=$@.next CHECK_NETLIST=$(HANDOFF)/dcmp_top.v CHECK_MASTER=dcmp_top \
	  CHECK_OUTLINE="$(call HANDOFF_OUTLINE,build/top/final.def)" \
	  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) flow/check_abstract.tcl,$(HANDOFF_WORK)/check_dcmp_top_lef.log)
	mv $@.next $@

# parasitics
# extracted once a level in openroad from the routed DEF, as sign-off extracts them. The platform's
# rules hold one model, so slow and fast can't take the max and min RC, and the three files of a
# level carry the same wires
HANDOFF_LEFS_lane = $(HANDOFF_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
HANDOFF_LEFS_top = $(HANDOFF_CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(HANDOFF)/dcmp_lane.lef
HANDOFF_LIBS_lane = $(call corner_libs,TT)
HANDOFF_LIBS_top = $(call top_corner_libs,TT)

define handoff_parasitics
HANDOFF_INPUTS_dcmp_$(1).spef = build/$(1)/final.def flow/spef.tcl $(filter $(HANDOFF)/%,$(HANDOFF_LEFS_$(1)))
$(HANDOFF_WORK)/dcmp_$(1).spef.inputs: $(filter $(HANDOFF)/%,$(HANDOFF_LEFS_$(1)))
$(HANDOFF_WORK)/dcmp_$(1).spef: $(HANDOFF_WORK)/dcmp_$(1).spef.inputs
	@mkdir -p $$(@D)
	$$(call handoff_step,env SPEF_DEF=build/$(1)/final.def SPEF_LEFS='$(HANDOFF_LEFS_$(1))' \
	  SPEF_LIBS='$(HANDOFF_LIBS_$(1))' SPEF_OUT=$$@.next \
	  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) flow/spef.tcl,$(HANDOFF_WORK)/dcmp_$(1)_spef.log)
	@grep -h "drivers without wires" $(HANDOFF_WORK)/dcmp_$(1)_spef.log
	mv $$@.next $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcmp_$(1)_$(corner).spef): $(HANDOFF_WORK)/dcmp_$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,top lane,$(eval $(call handoff_parasitics,$(level))))
$(foreach level,top lane,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_INPUTS_dcmp_$(level)_$(corner).spef = $(HANDOFF_INPUTS_dcmp_$(level).spef))))

# timing views
# one corner a session, with only that corner's libraries, each written on the SPEF that ships
# with it. The lane's are those of its own flow, which the top was signed off with, and are
# written on a SPEF of the same content; the top's are written here with the lane's view of the
# same corner. Each is read back in sta against its level's netlist, clocks and shipped SDC
handoff_reference_lib = $(firstword $(call corner_libs,$(CORNER_PROCESS_$(1))))

define handoff_timing_view
HANDOFF_INPUTS_dcmp_lane_$(1).lib = build/lane/views/dcmp_lane_$(1).lib build/lane/views/dcmp_lane.spef \
  flow/timing_view.tcl constraints/dcmp_lane_func.sdc flow/check_liberty.tcl $(HANDOFF)/dcmp_lane_$(1).spef \
  $(HANDOFF)/dcmp_lane_func.sdc $(HANDOFF)/dcmp_lane.v
$(HANDOFF_WORK)/dcmp_lane_$(1).lib.inputs: $(HANDOFF)/dcmp_lane_$(1).spef $(HANDOFF)/dcmp_lane_func.sdc \
  $(HANDOFF)/dcmp_lane.v
HANDOFF_INPUTS_dcmp_top_$(1).lib = build/top/final.odb flow/timing_view.tcl constraints/dcmp_top_func.sdc \
  flow/check_liberty.tcl $(HANDOFF)/dcmp_top_$(1).spef $(HANDOFF)/dcmp_lane_$(1).lib $(HANDOFF)/dcmp_top.v \
  $(HANDOFF)/dcmp_top_func.sdc
$(HANDOFF_WORK)/dcmp_top_$(1).lib.inputs: $(HANDOFF)/dcmp_top_$(1).spef $(HANDOFF)/dcmp_lane_$(1).lib \
  $(HANDOFF)/dcmp_top.v $(HANDOFF)/dcmp_top_func.sdc
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_view,$(corner))))

# $(1) level, $(2) corner, $(3) model
handoff_check_liberty = env CHECK_CELL=dcmp_$(1) CHECK_LIB=$(3) CHECK_REFERENCE_LIB=$(call handoff_reference_lib,$(2)) \
  CHECK_NETLIST=$(HANDOFF)/dcmp_$(1).v CHECK_SDC=$(HANDOFF)/dcmp_$(1)_func.sdc CHECK_WORK=$(HANDOFF_WORK) \
  $(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/check_liberty.tcl

# a lane view is shipped only if its wires are those of the shipped SPEF
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcmp_lane_$(corner).lib): $(HANDOFF)/dcmp_lane_%.lib: \
  $(HANDOFF_WORK)/dcmp_lane_%.lib.inputs
	@diff -q -I '^\*DATE' build/lane/views/dcmp_lane.spef $(HANDOFF)/dcmp_lane_$*.spef > /dev/null || \
	  { echo "handoff: build/lane/views/dcmp_lane_$*.lib was written on other wires than $(HANDOFF)/dcmp_lane_$*.spef"; exit 1; }
	cp build/lane/views/dcmp_lane_$*.lib $@.next
	$(call handoff_step,$(call handoff_check_liberty,lane,$*,$@.next),$(HANDOFF_WORK)/check_dcmp_lane_$*_lib.log)
	mv $@.next $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcmp_top_$(corner).lib): $(HANDOFF)/dcmp_top_%.lib: \
  $(HANDOFF_WORK)/dcmp_top_%.lib.inputs
	$(call handoff_step,env VIEW_DB=build/top/final.odb VIEW_CORNER=$* VIEW_CELL=dcmp_top \
	  VIEW_SDC=constraints/dcmp_top_func.sdc VIEW_SPEF=$(HANDOFF)/dcmp_top_$*.spef VIEW_LIB=$(HANDOFF_WORK)/dcmp_top_$*.lib \
	  VIEW_LIBS='$(call top_corner_libs,$(CORNER_PROCESS_$*)) $(HANDOFF)/dcmp_lane_$*.lib' \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) flow/timing_view.tcl,$(HANDOFF_WORK)/dcmp_top_$*_lib.log)
	@echo "$*: $$(grep -h '^worst slack' $(HANDOFF_WORK)/dcmp_top_$*_lib.log | tr '\n' ' ')"
	cp $(HANDOFF_WORK)/dcmp_top_$*.lib $@.next
	$(call handoff_step,$(call handoff_check_liberty,top,$*,$@.next),$(HANDOFF_WORK)/check_dcmp_top_$*_lib.log)
	mv $@.next $@

# timing on the shipped files
# flat timing of the top with the lanes' netlists and SPEF, through the project's check, then the
# top timed on the lane's abstract and timing view and compared with it pin by pin, at the slow
# and fast corners
HANDOFF_TIMING_CORNERS = slow fast
HANDOFF_FLAT = $(HANDOFF_WORK)/flat
HANDOFF_TIMING_FILES = $(foreach level,top lane,$(HANDOFF)/dcmp_$(level).v $(HANDOFF)/dcmp_$(level)_func.sdc \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/dcmp_$(level)_$(corner).spef $(HANDOFF)/dcmp_$(level)_$(corner).lib)) \
  $(HANDOFF)/dcmp_lane.lef
HANDOFF_INPUTS_timing = $(HANDOFF_TIMING_FILES) flow/checks/flat_load.tcl flow/checks/flat_timing.tcl \
  flow/checks/lane_ports.tcl flow/check_top_views.tcl
$(HANDOFF_WORK)/timing.inputs: $(HANDOFF_TIMING_FILES)

# $(1) corner
handoff_top_views = env CHECK_CORNER=$(1) CHECK_LEFS='$(HANDOFF_LEFS_top)' \
  CHECK_LIBS='$(call top_corner_libs,$(CORNER_PROCESS_$(1))) $(HANDOFF)/dcmp_lane_$(1).lib' \
  CHECK_NETLIST=$(HANDOFF)/dcmp_top.v CHECK_SPEF=$(HANDOFF)/dcmp_top_$(1).spef CHECK_SDC=$(HANDOFF)/dcmp_top_func.sdc \
  CHECK_FLAT_PORTS=$(HANDOFF_FLAT)/lane_ports_$(1).tsv \
  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) flow/check_top_views.tcl

$(HANDOFF_WORK)/timing: $(HANDOFF_WORK)/timing.inputs
	@mkdir -p $(HANDOFF_FLAT)
	@FLAT_PORTS_DIR=$(HANDOFF_FLAT) $(MAKE) --no-print-directory -f tools/checks.mk check-flat-timing \
	  CHECK_BUILD=$(HANDOFF_FLAT) CHECK_TOP_SDC=$(HANDOFF)/dcmp_top_func.sdc \
	  CHECK_TOP_NETLIST=$(HANDOFF)/dcmp_top.v CHECK_LANE_NETLIST=$(HANDOFF)/dcmp_lane.v \
	  $(foreach corner,$(HANDOFF_TIMING_CORNERS),CHECK_TOP_SPEF_$(corner)=$(HANDOFF)/dcmp_top_$(corner).spef \
	  CHECK_LANE_SPEF_$(corner)=$(HANDOFF)/dcmp_lane_$(corner).spef) \
	  || { echo "handoff: flat timing on the shipped files failed, see $(HANDOFF_FLAT)"; exit 1; }
	$(call handoff_step,$(call handoff_top_views,slow),$(HANDOFF_WORK)/check_top_views_slow.log)
	$(call handoff_step,$(call handoff_top_views,fast),$(HANDOFF_WORK)/check_top_views_fast.log)
	@grep -h "^PASS\|^FAIL" $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_FLAT)/flat_timing_$(corner).log) > $@.next
	@grep -h "lane pin checks compared" $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_WORK)/check_top_views_$(corner).log) >> $@.next
	mv $@.next $@

# constraints of both levels and modes
$(foreach mode,$(HANDOFF_MODES),$(eval HANDOFF_INPUTS_$(mode).sdc = constraints/$(mode).sdc))
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode).sdc): $(HANDOFF)/%.sdc: $(HANDOFF_WORK)/%.sdc.inputs
	@mkdir -p $(@D)
	cp constraints/$*.sdc $@.next
	mv $@.next $@

# commits
# each result comes from HEAD, marked where one of the repository files that it is made from
# differs from HEAD or is not committed; the list is rewritten only when it changes
handoff_sources = $(filter-out build/% flow/check_%,$(HANDOFF_INPUTS_$(notdir $(1))))

$(HANDOFF_WORK)/commits: $(HANDOFF_FILES) FORCE
	@head=$$(git rev-parse --short=12 HEAD); \
	  { $(foreach file,$(HANDOFF_FILES),note=$$head; \
	    for source in $(call handoff_sources,$(file)); do \
	      GIT_OPTIONAL_LOCKS=0 git ls-files --error-unmatch $$source > /dev/null 2>&1 && \
	      GIT_OPTIONAL_LOCKS=0 git diff --quiet HEAD -- $$source || { note="$$head with local changes"; break; }; \
	    done; echo "$(notdir $(file)) $$note";) } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# manifest
HANDOFF_INPUTS_README.txt = $(HANDOFF_FILES) $(HANDOFF_WORK)/commits $(HANDOFF_WORK)/timing
$(HANDOFF_WORK)/README.txt.inputs: $(HANDOFF_FILES) $(HANDOFF_WORK)/commits $(HANDOFF_WORK)/timing
$(HANDOFF)/README.txt: $(HANDOFF_WORK)/README.txt.inputs
	@{ echo "Hand-off views of dcmp_top and dcmp_lane"; \
	  echo; \
	  echo "The files below are the routed top (dcmp_top, with its four lanes) and the routed lane"; \
	  echo "(dcmp_lane) of Newburgh-DCMP in ASAP7, clocked at 937.5 MHz. Each Liberty file was written"; \
	  echo "in a session with only its corner's libraries, on the SPEF of its level that ships here,"; \
	  echo "with propagated clocks and the functional-mode SDC less its set_driving_cell lines. Each"; \
	  echo "model keeps its arcs to scan_out, which shift mode times. The model writer leaves out"; \
	  echo "exceptions given with -to or -through, so in functional mode the false path to scan_out must"; \
	  echo "be set where the scan chains leave the chip, as dcmp_top_func.sdc does for the lanes' chains"; \
	  echo "at its own scan_out ports. The SPEF files were extracted from the routed DEF with the"; \
	  echo "platform's single RC model, as sign-off extracts them, so the three corners of a level carry"; \
	  echo "the same wires. Netlists leave out fill and tap cells."; \
	  echo; \
	  echo "Timing of the top on these files, flat with both netlists and SPEF, and on the lane's"; \
	  echo "abstract and Liberty compared with flat timing pin by pin:"; \
	  echo; \
	  sed 's/^/  /' $(HANDOFF_WORK)/timing; \
	  echo; \
	  echo "Each commit is that of the repository when the hand-off was made. Layouts and views from"; \
	  echo "the build folder were taken as built."; \
	  echo; \
	  printf "%-24s %-64s %s\n" File SHA-256 Commit; \
	  for file in $(HANDOFF_FILES); do \
	    name=$$(basename $$file); \
	    printf "%-24s %-64s %s\n" $$name $$(sha256sum < $$file | cut -c1-64) \
	      "$$(sed -n "s/^$$name //p" $(HANDOFF_WORK)/commits)"; \
	  done; } > $@.next
	mv $@.next $@
	@echo "wrote $@, $(words $(HANDOFF_FILES)) files"
