# Newburgh-DCMP

Newburgh-DCMP is a four-lane Brotli (RFC 7932) stream decompressor for a content-delivery accelerator, in ASAP7 at 937.5 MHz. Each lane decodes one HTTP object with a window of up to 16 KiB. A shared header parser loads each lane's prefix tables, the lanes share a dictionary port and one AXI4-Stream output, and an AXI4-Lite block holds control, status and counters. The top, `dcmp_top`, holds the parser, staging rings, dispatch, the window store, output merge and the registers; the lane partition, `dcmp_lane`, is hardened once and placed four times on an L-shaped outline.

![Routed top](doc/images/top_final.png)

The picture is the routed top as a placement-density map: lanes 0 and 1 in the west arm, lanes 2 and 3 in the south arm, each lane's window bay beside its window edge, the staging macros at the west of the elbow, and the notch at the north-east left free for the dictionary and transform unit. It was made by `make gds-top` at commit 85c2499 in run release-3 (the layout of run top-signoff-6). The lane's routed layout, made by `make gds-lane` in the same run, is in `doc/images/lane_final.png`.

## Status

Release 1.1 is commit 85c2499. It is not signed off: the lane gives SIGNOFF PASS, and the top gives SIGNOFF OPEN with every check passed but two listed goals, the workload rate and the die area. Both verdicts, both release runs, the project's checks and the hand-off come from one `make release` in a clean checkout with a build folder of its own (run release-3, 8,487 s), in the order that the Makefile gives. The release widens the lane to 112.32 x 172.8 um, so that it starts at 54% of its core (54.3% by the floorplan check, was 57.1%), and derives the top's L again from it: 498.96 x 570.24 um, with the west and south spines narrowed to 21.6 um where run release-2 had left them half unused (plan, Floorplan).

Releases are named by their commit, since a clone carries no tags:

| Release | Commit | Run | `dcmp_lane` | `dcmp_top` |
|---|---|---|---|---|
| 1.0 | b4e432c | release-1 (made in parts after a failed top run) | SIGNOFF PASS (lane-signoff-3, lane-release-1) | SIGNOFF OPEN, workload goal (top-signoff-4); SIGNOFF FAIL with the release bars, only the workload goal (top-release-1) |
| 1.0.1 | b9ac5c9 | release-2 (one `make release`; the lane's release run made again alone) | SIGNOFF PASS (lane-signoff-4, lane-release-2) | SIGNOFF OPEN, workload goal (top-signoff-5); SIGNOFF FAIL with the release bars, only the workload goal (top-release-2) |
| 1.1 | 85c2499 | release-3 (one `make release`) | SIGNOFF PASS (lane-signoff-5, lane-release-3) | SIGNOFF OPEN, workload and die-area goals (top-signoff-6); SIGNOFF FAIL with the release bars, 28 checks passed and only those two goals failed (top-release-3) |

Open, and listed in `signoff/pending` with its figure:

- The workload rate is 4.64 bytes a cycle against 6. Three designs have missed it: the frozen one (3.20), the rate change (4.64, built) and a third, a decoder shadow of recent bytes with a literal tree guess, which reaches 5.17 in the model and was not built (plan, Rate). A quality-11 lane needs about 80,000 cycles for its object against the 62,300 that 6 bytes a cycle need, because about 4,200 context reads an object each wait for a window round trip that the architecture fixes.
- The die area is 284,527 um2 against the frozen outline's goal of 282,778 um2, 0.6% over. The wider lane adds 8,719 um2 to the L at the old spines, and narrowing the spines took back 6,970 of them. A narrower west spine that met the goal left 2.5 ps of setup slack in the flow and was not taken (plan, Floorplan, Top; run top-outline-1).

Closed in release 1.1: the lane's start at 54% of its core (it was listed at 57.1%).

Also open: 15 mutant survivors (the top's 4 of 30 and 3 of 20, the lane's 4 of 30 and 4 of 20, all within the bars). Five of the top's were reasoned unobservable at the ports without a proof, and the rest have no test that catches them (Design review, Weaknesses of the tests). The other weaknesses of the tests listed there stand. The RTL froze at commit ff7f57d, and the rate change of commit 0aaab24 has its reasons in its commit. The repair-only budget file (plan, Budgets) was derived from the flat figures of run checks-3 and was kept: on the new layouts every group stayed within its share in every lane (checks-5), and no new derivation from those figures was made. Not run: a gate-level simulation with cell delays.

## Targets and results

Figures from run release-3 (commit 85c2499).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.066667 ns) at SS, 0.63 V, 100 C | lane setup +13.9 ps at SS, hold +6.7 ps in sign-off; top setup +8.4 ps at SS (the `dict_rsp_` input to the dispatch register), hold +13.3 ps at FF; flat across both levels setup +2.8 ps at SS (the same `dict_rsp_` path), hold +25.9 ps at SS and +10.1 ps at FF | lane-signoff-5, top-signoff-6, checks-5 |
| Workload rate | 6 output bytes a cycle | 4.64 (`FIGURE workload_bytes_per_cycle`), 4.18 over the whole run (open) | lane-signoff-5, top-signoff-6 |
| Window read | at most 6 cycles from every lane | 4 to 5 clock edges from the read decision to its use in flat timing in every lane, each stage met at SS (least 136.7 ps) and at FF; 3 to 4 cycles in simulation in every lane over the 12 bench runs on the RTL and on the final netlists of both levels in `directed` and `ecc` | checks-5 |
| Lane size | about 24,000 cells | 34,212 at synthesis, 38,462 at the end | lane-signoff-5 |
| Top size | about 17,000 cells (limit 34,000 x 1.5 at synthesis) | 44,544 at synthesis, 61,076 placed without fill | top-signoff-6 |
| SLVT share | at most 28% | 14.2% over the flat design (top 15.6%, lane 13.7%) | checks-5 |
| Partition utilization | 54% at the start | 54.3% at global placement (floorplan check); 53.7% of the lane's rows at the end (band 50 to 58%) | CI of commit 85c2499, checks-5 |
| Channels between partitions | at most 12 um | 10.8 um (lanes 0 and 1), 5.06 um (lanes 2 and 3) | checks-5 |
| Static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.41%, top 2.20%, sum 2.61% on VDD and 2.59% on VSS | lane-signoff-5, top-signoff-6, checks-5 |
| Coverage | 90% of lines and branches | lane 94.8% and 91.7%, top 96.1% and 93.3% | lane-signoff-5, top-signoff-6 |
| Mutants | 85% of the full draw, 70% of the control | lane 26 of 30 and 16 of 20, top 26 of 30 and 17 of 20 | lane-signoff-5, top-signoff-6 |
| Port budgets | the plan's outside shares (Budgets) in every lane | every group within its share in every lane | checks-5 |
| Die area (goal) | at most 282,778 um2 | 284,527 um2 (open, `signoff/pending`) | top-signoff-6 |
| Power on the workload | | lane 52.37 mW, top with four lanes 318.48 mW at TT (estimates: typical-only SRAM views) | lane-signoff-5, top-signoff-6 |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model against the stock decoder, runs sign-off's design, bench, coverage and mutant checks at both levels, takes the lane through global placement with its constraint, supply and floorplan checks, proves that netlist equal to the RTL, and runs sign-off's early checks on both levels. It takes about 20 minutes. A miss of the project's own floorplan check that stands in `signoff/pending` is reported as pending. Other targets:

| Target | Result |
|---|---|
| `make synth-lane`, `make synth-top` | synthesized netlists and cell counts in `build/lane` and `build/top` |
| `make place-lane`, `make route-lane`, `make gds-lane`, `make lane-views` | the lane through placement, routing and GDS, and its abstract and timing views |
| `make place-top`, `make cts-top`, `make route-top`, `make gds-top` | the top's placement with scan, clock trees, routing with its ECO, fill and GDS |
| `make checks-final` | the project's checks on both final layouts: scan flush, flat timing, window reads, four-state reset, utilization, channels, SLVT share, IR sum, bus timing, bus plan and port budgets |
| `make growth-top` | the top's cells added since synthesis, by kind and cause |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels rebuilt from committed files, both sign-off runs with their figures recorded, the checks and the hand-off |
| `make release` | the parts of `make signoff` and each level's run with the release bars (`release-lane`, `release-top`), with independent parts side by side and each part's log in `build/release` |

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
