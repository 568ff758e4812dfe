.PHONY: all ci synth-lane synth-top place-lane cts-lane route-lane gds-lane lane-views ci-flow equivalence-lane \
  signoff signoff-lane signoff-top release release-lane release-top proofs proofs-controls

all: place-lane

include tools/flow.mk
-include tools/top.mk
-include tools/handoff.mk
include tools/checks.mk

# synthesis of the lane and of the top with the lane as a hardened block
synth-lane: build/lane/synth.v
synth-top: build/top/synth.v

# the lane through detailed placement with timing repair, its DEF, timing, counts and picture
place-lane: lane-place

# the lane's clock tree, with hold repair at both corners, its DEF, timing and counts
cts-lane: lane-cts

# the lane routed on M2 to M6 and filled, as build/lane/final.odb and final.def, with its timing,
# counts and picture
route-lane: lane-route

# the routed lane streamed to build/lane/final.gds
gds-lane: lane-gds

# the lane's abstract and its timing views at the slow, fast and typical corners, from the routed lane
lane-views: lane-view-files

# the lane through global placement with its constraint, macro, supply and floorplan checks
ci-flow: lane-ci

# the netlist of ci-flow proved equal to the RTL
equivalence-lane: lane-equivalence

# the mutant survivors' proofs, and their control mutants, which must each give a counterexample
proofs:
	python3 tests/proofs/run_proofs.py -j 4

proofs-controls:
	python3 tests/proofs/run_proofs.py --controls -j 4

# the checks of every landing; the README's test command
ci:
	bash .ci/steps.sh

# cores for each sign-off run; --record writes its figures to runs/signoff.csv
SIGNOFF_JOBS = 8
SIGNOFF_FLAGS = --record

# sign-off of both levels from committed files: the lane whole, then the top with the lane's GDS
# and views, then the project's own checks on both final layouts. Every part runs, and the target
# fails at the end if any failed
signoff-lane:
	$(MAKE) --no-print-directory gds-lane lane-views
	signoff run signoff/dcmp_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) --no-print-directory gds-top
	signoff run signoff/dcmp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	@failed=""; \
	for target in signoff-lane signoff-top checks-final handoff; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check ran"

# the release bars, in runs of their own after the recorded ones, since a release run compares its
# figures with the record. Each keeps its own folder, so the recorded runs stay for the checks
release-lane:
	signoff run signoff/dcmp_lane.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/dcmp_lane-release

release-top:
	signoff run signoff/dcmp_top.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/dcmp_top-release

# make signoff's parts and both release runs as one command, each part logged in build/release.
# Parts that need nothing of each other run side by side: the lane's sign-off and release runs
# beside the top's layout, and the top's release run beside the checks and the hand-off. The top's
# sign-off runs alone, because beside it the lane's release run once exceeded the machine's memory.
# A side part gets a higher OOM score, so that the memory limit stops it rather than the top's run.
# Every part runs, and the target fails at the end if any failed
RELEASE_LOGS = build/release

release:
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/failed; \
	part() { name=$$1; shift; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory "$$@" > $(RELEASE_LOGS)/$$name.log 2>&1; then result=passed; \
	  else result=failed; echo $$name >> $(RELEASE_LOGS)/failed; fi; \
	  echo "release: $$name $$result after $$(( $$(date +%s) - start )) s"; }; \
	side() { echo 500 > /proc/self/oom_score_adj 2>/dev/null; part "$$@"; }; \
	part lane-layout gds-lane lane-views; \
	{ part signoff-lane signoff-lane; part release-lane release-lane; } & side top-layout gds-top & wait; \
	part signoff-top signoff-top; \
	part release-top release-top & { side checks checks-final; side handoff handoff; } & wait; \
	if [ -s $(RELEASE_LOGS)/failed ]; then echo "release: failed: $$(tr '\n' ' ' < $(RELEASE_LOGS)/failed)"; exit 1; fi; \
	echo "release: every part passed"
