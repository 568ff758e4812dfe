# Newburgh-DCMP

Newburgh-DCMP is a four-lane Brotli (RFC 7932) stream decompressor for a content-delivery accelerator, in ASAP7 at 937.5 MHz. Each lane decodes one HTTP object with a window of up to 16 KiB. A shared header parser loads each lane's prefix tables, the lanes share a dictionary port and one AXI4-Stream output, and an AXI4-Lite block holds control, status and counters. The top, `dcmp_top`, holds the parser, staging rings, dispatch, the window store, output merge and the registers; the lane partition, `dcmp_lane`, is hardened once and placed four times on an L-shaped outline.

![Routed top](doc/images/top_final.png)

The picture is the routed top as a placement-density map: lanes 0 and 1 in the west arm, lanes 2 and 3 in the south arm, each lane's window bay beside its window edge, the staging macros at the west of the elbow, and the notch at the north-east left free for the dictionary and transform unit. It was made by `make gds-top` at commit ac05f0d in run release-4 (the layout of run top-signoff-7). The lane's routed layout, made by `make gds-lane` in the same run, is in `doc/images/lane_final.png`.

## Status

Release 1.2 is commit ac05f0d. It is not signed off: the lane gives SIGNOFF PASS, and the top gives SIGNOFF OPEN with every check passed but one listed goal, the workload rate. Both verdicts, both release runs, the project's checks and the hand-off come from one `make release` in a clean checkout with a build folder of its own (run release-4, 10,608 s), in the order that the Makefile gives. The release mends the top's worst setup path of release 1.1, the `dict_rsp_` inputs into the dispatch's response register. The global-route and routed-repair stages read the constraints before any wire was priced, so the ports' delays counted from an SRAM's clock pin that arrives early, and hold repair put up to seven hold cells (470 ps at SS) on those inputs (run top-dict-1). With the constraints read on the priced wires, the budget file derived again from flat timing, and the routed repair aiming for the release's margins, the top has +53.1 ps of setup at SS and +14.0 ps of hold at FF, and flat timing +13.9 ps of setup (runs top-dict-2, release-4). The top's die-area goal in the specification's limits now carries the derived L (284,528 um2 at most), and the design meets it with 284,527 um2.

Releases are named by their commit, since a clone carries no tags:

| Release | Commit | Run | `dcmp_lane` | `dcmp_top` |
|---|---|---|---|---|
| 1.0 | b4e432c | release-1 (made in parts after a failed top run) | SIGNOFF PASS (lane-signoff-3, lane-release-1) | SIGNOFF OPEN, workload goal (top-signoff-4); SIGNOFF FAIL with the release bars, only the workload goal (top-release-1) |
| 1.0.1 | b9ac5c9 | release-2 (one `make release`; the lane's release run made again alone) | SIGNOFF PASS (lane-signoff-4, lane-release-2) | SIGNOFF OPEN, workload goal (top-signoff-5); SIGNOFF FAIL with the release bars, only the workload goal (top-release-2) |
| 1.1 | 85c2499 | release-3 (one `make release`) | SIGNOFF PASS (lane-signoff-5, lane-release-3) | SIGNOFF OPEN, workload and die-area goals (top-signoff-6); SIGNOFF FAIL with the release bars, 28 checks passed and only those two goals failed (top-release-3) |
| 1.2 | ac05f0d | release-4 (one `make release`) | SIGNOFF PASS (lane-signoff-6, lane-release-4) | SIGNOFF OPEN, workload goal (top-signoff-7); SIGNOFF FAIL with the release bars, 28 checks passed and only the workload goal failed (top-release-4) |

Open, and listed in `signoff/pending` with its figure:

- The workload rate is 4.64 bytes a cycle against 6. Three designs have missed it: the frozen one (3.20), the rate change (4.64, built) and a third, a decoder shadow of recent bytes with a literal tree guess, which reaches 5.17 in the model and was not built (plan, Rate). A quality-11 lane needs about 80,000 cycles for its object against the 62,300 that 6 bytes a cycle need, because about 4,200 context reads an object each wait for a window round trip that the architecture fixes.
Closed in release 1.2: the die-area goal (the limits now equal the specification's lock, and its row left `signoff/pending`), and the top's setup margin, back from +8.4 to +53.1 ps at SS (release 1.0.1 had +22.1), with flat setup from +2.8 to +13.9 ps (release 1.0.1 had +11.2). Closed in release 1.1: the lane's start at 54% of its core.

Also open in release 1.2: 15 mutant survivors (the top's 4 of 30 and 3 of 20, the lane's 4 of 30 and 4 of 20, all within the bars), and the other weaknesses of the tests listed in the design review (Weaknesses of the tests). The RTL of release 1.2 is that of release 1.1. Not run: a gate-level simulation with cell delays.

After release 1.2, and not yet in any release run, main carries the work toward release 1.3: bench cases for the survivors, the hazard counts, a later header at a word offset, the stall limit derived from the longest header parse (run bench-2), proofs of survivors in `tests/proofs` (`make proofs`; eight proved, three of them under assumptions that are not proved, three undecided and one counterexample, listed in the design review), and the fixes of two lane faults that the new cases found (design review, rows T1 and T2). The lane with the fixes was laid out once (run lane-fix-1: +22.8 ps setup and +6.3 ps hold, but one input register left without its pin buffer), and neither level has been signed off on it. The proofs are not part of CI, because three of them end undecided.

## Targets and results

Figures from run release-4 (commit ac05f0d).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.066667 ns) at SS, 0.63 V, 100 C | lane setup +13.9 ps at SS, hold +6.7 ps in sign-off; top setup +53.1 ps at SS (inside the parser's length loop), hold +14.0 ps at FF; flat across both levels setup +13.9 ps at SS (inside `u_lane0`), hold +25.9 ps at SS and +10.1 ps at FF | lane-signoff-6, top-signoff-7, checks-6 |
| Workload rate | 6 output bytes a cycle | 4.64 (`FIGURE workload_bytes_per_cycle`), 4.18 over the whole run (open) | lane-signoff-6, top-signoff-7 |
| Window read | at most 6 cycles from every lane | 4 to 5 clock edges from the read decision to its use in flat timing in every lane, each stage met at SS (least 136.7 ps) and at FF; 3 to 4 cycles in simulation in every lane over the 12 bench runs on the RTL and on the final netlists of both levels in `directed` and `ecc` | checks-6 |
| Lane size | about 24,000 cells | 34,212 at synthesis, 38,462 at the end | lane-signoff-6 |
| Top size | about 17,000 cells (limit 34,000 x 1.5 at synthesis) | 44,544 at synthesis, 60,525 placed without fill | top-signoff-7 |
| SLVT share | at most 28% | 14.2% over the flat design (top 15.4%, lane 13.7%) | checks-6 |
| Partition utilization | 54% at the start | 54.3% at global placement (floorplan check, CI of commit 85c2499); 53.7% of the lane's rows at the end (band 50 to 58%) | checks-6 |
| Channels between partitions | at most 12 um | 10.8 um (lanes 0 and 1), 5.06 um (lanes 2 and 3) | checks-6 |
| Static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.41%, top 2.20%, sum 2.61% on VDD and 2.59% on VSS | lane-signoff-6, top-signoff-7, checks-6 |
| Coverage | 90% of lines and branches | lane 94.8% and 91.7%, top 96.1% and 93.3% | lane-signoff-6, top-signoff-7 |
| Mutants | 85% of the full draw, 70% of the control | lane 26 of 30 and 16 of 20, top 26 of 30 and 17 of 20 | lane-signoff-6, top-signoff-7 |
| Port budgets | the plan's outside shares (Budgets) in every lane | every group within its share in every lane, the least by 25.5 ps at SS (`u_lane1`'s registered outputs) | checks-6 |
| Die area (goal) | at most 284,528 um2 | 284,527 um2 | top-signoff-7 |
| Power on the workload | | lane 52.37 mW, top with four lanes 318.46 mW at TT (estimates: typical-only SRAM views) | lane-signoff-6, top-signoff-7 |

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
| `make proofs`, `make proofs-controls` | the proofs of mutant survivors in `tests/proofs`, and their control mutants, one verdict line each |
| `make growth-top` | the top's cells added since synthesis, by kind and cause |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels rebuilt from committed files, both sign-off runs with their figures recorded, the checks and the hand-off |
| `make release` | the parts of `make signoff` and each level's run with the release bars (`release-lane`, `release-top`), with independent parts side by side and each part's log in `build/release` |

`build/` is a folder of results and is never committed. Make it a link to a cache folder if the checkout is small.

The project's checks stand in for what sign-off does not measure. The scan flush shifts a pattern through every chain of both final netlists in Verilator and compares it after the chain's length. Flat timing reads each level's netlist and SPEF from its sign-off run and times the top with the lanes linked, at SS and FF. The window read is checked in flat timing and over every bench run. The four-state reset run takes the final netlists in the simulator.

## Tools

The project needs the `signoff` command, which is the sign-off of both levels, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and its timer `sta`, KLayout, Verilator 5, Yosys with its SymbiYosys front end (`sby`) and ABC for `make proofs`, and Python 3.11 with the package in `tests/requirements.txt`. The synthesis, layout, simulation and equivalence tools, their versions and the steps each one runs are listed in `tools/README.rst`.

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
