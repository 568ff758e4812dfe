.PHONY: all ci synth-lane synth-top place-lane cts-lane route-lane gds-lane lane-views ci-flow equivalence-lane

all: place-lane

include tools/flow.mk
-include tools/top.mk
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

# the checks of every landing; the README's test command
ci:
	bash .ci/steps.sh
