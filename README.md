# Newburgh-DCMP

Newburgh-DCMP is a four-lane Brotli (RFC 7932) stream decompressor for a content-delivery accelerator, in ASAP7 at 937.5 MHz. Each lane decodes one HTTP object with a window of up to 16 KiB. A shared header parser loads each lane's prefix tables, the lanes share a dictionary port and one AXI4-Stream output, and an AXI4-Lite block holds control, status and counters. The top, `dcmp_top`, holds the parser, staging rings, dispatch, the window store, output merge and the registers; the lane partition, `dcmp_lane`, is hardened once and placed four times on an L-shaped outline.

![Routed top](doc/images/top_final.png)

The picture is the routed top as a placement-density map: lanes 0 and 1 in the west arm, lanes 2 and 3 in the south arm, each lane's window bay beside its window edge, the staging macros at the west of the elbow, and the notch at the north-east left free for the dictionary and transform unit. It was made by `make gds-top` at commit ff7f57d (run top-route-1). The lane's routed layout, made by `make route-lane` (run lane-route-1), is in `doc/images/lane_final.png`.

## Status

The lane is signed off: its whole sign-off run gave SIGNOFF PASS (run lane-signoff-1). The top is routed to GDS with the lane's views, and its whole sign-off run is recorded in run top-signoff-1: SIGNOFF OPEN, with 27 checks passed and only the mutant count (23 of 30 against 26) and the workload goal open. The items still open stand in `signoff/pending` with their figures, and the largest is the workload rate, 3.20 bytes a cycle against 6, which needs a change of the lane's microarchitecture.

The RTL is frozen at commit ff7f57d. From there an RTL change needs a reason from a report, a review item or a failing test. The last two changes before the freeze had such reasons: sign-off's rtl check on the routed top (the parser's row read, commit 876ac74) and the `raw_cut` test case (review item L10, commit ff7f57d). The outline is recorded in the plan (Floorplan): a 490.32 x 576.72 um bounding box, 282,777 um2, with the notch from (203.04, 207.36), which the top's configuration carries as a goal.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.066667 ns) at SS, 0.63 V, 100 C | lane setup +10.3 ps, hold +4.4 ps in sign-off; top setup +17.9 ps, hold +12.3 ps in sign-off; flat across both levels setup +17.9 ps and hold +26.8 ps at SS, hold +9.1 ps at FF | lane-signoff-1, top-signoff-1, checks-1 |
| Workload rate | 6 output bytes a cycle | 3.20 (`FIGURE workload_bytes_per_cycle`) | lane-signoff-1 |
| Window read | at most 6 cycles from every lane | 3 or 4 cycles in every lane over all 11 bench runs; 4 to 5 clock edges from the read decision to its use in flat timing | checks-1 |
| Lane size | about 24,000 cells | 31,839 at synthesis, 35,877 placed | lane-signoff-1 |
| Top size | about 17,000 cells (limit 34,000 x 1.5 at synthesis) | 44,399 at synthesis, 60,535 placed without fill | top-signoff-1, top-route-1 |
| SLVT share | at most 28% | 11.0% over the flat design (top 10.8%, lane 11.0%) | checks-1 |
| Partition utilization | 54% at the start | 54.7% | checks-1 |
| Channels between partitions | at most 12 um | 10.8 um (lanes 0 and 1), 5.06 um (lanes 2 and 3) | checks-1 |
| Static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.41%, top 2.14%, sum 2.55% (VSS) | lane-signoff-1, top-signoff-1, checks-1 |
| Coverage | 90% of lines and branches | lane 96.4% and 96.8%, top 96.2% and 95.0% | lane-signoff-1, top-signoff-1 |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model against the stock decoder, runs sign-off's design, bench, coverage and mutant checks at both levels, takes the lane through global placement with its constraint, supply and floorplan checks, proves that netlist equal to the RTL, and runs sign-off's early checks on both levels. It takes about 20 minutes. Other targets:

| Target | Result |
|---|---|
| `make synth-lane`, `make synth-top` | synthesized netlists and cell counts in `build/lane` and `build/top` |
| `make place-lane`, `make route-lane`, `make gds-lane`, `make lane-views` | the lane through placement, routing and GDS, and its abstract and timing views |
| `make place-top`, `make cts-top`, `make route-top`, `make gds-top` | the top's placement with scan, clock trees, routing with its ECO, fill and GDS |
| `make checks-final` | the project's checks on both final layouts: scan flush, flat timing, window reads, four-state reset, utilization, channels, SLVT share, IR sum |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels rebuilt from committed files, both sign-off runs, the checks and the hand-off |

`build/` is a folder of results and is never committed. Make it a link to a cache folder if the checkout is small.

The project's checks stand in for what sign-off does not measure. The scan flush shifts a pattern through every chain of both final netlists in Verilator and compares it after the chain's length. Flat timing reads each level's netlist and SPEF from its sign-off run and times the top with the lanes linked, at SS and FF. The window read is checked in flat timing and over every bench run. The four-state reset run takes the final netlists in the simulator.

## Tools

The project needs the `signoff` command, which is the sign-off of both levels, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and its timer `sta`, KLayout, Verilator 5, Yosys and Python 3.11 with the package in `tests/requirements.txt`. The synthesis, layout, simulation and equivalence tools, their versions and the steps each one runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the memories' simulation models |
| `model/` | the Python reference model |
| `tests/cases/` | the text generator, the stream writer and the generated test vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and check scripts of both levels |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
