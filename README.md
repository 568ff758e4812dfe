# Newburgh-DCMP

Newburgh-DCMP is a four-lane Brotli (RFC 7932) stream decompressor for a content-delivery accelerator, in ASAP7 at 937.5 MHz. Each lane decodes one HTTP object with a window of up to 16 KiB. A shared header parser loads each lane's prefix tables, the lanes share a dictionary port and one AXI4-Stream output, and an AXI4-Lite block holds control, status and counters. The top, `dcmp_top`, holds the parser, staging rings, dispatch, the window store, output merge and the registers; the lane partition, `dcmp_lane`, is hardened once and placed four times on an L-shaped outline.

![Routed top](doc/images/top_final.png)

The picture is the routed top as a placement-density map: lanes 0 and 1 in the west arm, lanes 2 and 3 in the south arm, each lane's window bay beside its window edge, the staging macros at the west of the elbow, and the notch at the north-east left free for the dictionary and transform unit. It was made by `make gds-top` at commit c332e46 in run mends-1 (the layout of run top-signoff-10). The lane's routed layout, made by `make gds-lane` in the same run, is in `doc/images/lane_final.png`.

## Status

Main is ahead of release 1.3 by the mends of six faults at the block's ports, each with bench cases that failed before it: fill bits after the last compressed meta-block went unchecked, a corrupt code's repeat past its alphabet fired an assertion, a long copy left at 3.56 bytes a cycle instead of 4, an object cut where a meta-block ends at its last beat's end hung its lane, a valid distance read through a pointer near the object's end gave CORRUPT, and the ports still took a transfer on the fourth edge after a reset fell. The hold floor of the lane's window inputs now covers the read data alone, with 30 ps on the valid and error bits, and the constraints hold the paths between `clk` and `lite_clk` to a skew of 100 ps either way. Both levels were laid out again from commit c332e46 and signed off in one run in a clean checkout (run mends-1): the lane gives SIGNOFF PASS (lane-signoff-9), the top SIGNOFF OPEN on the workload goal alone (top-signoff-10), and the project's checks and the hand-off pass (checks-9, handoff-7). After that run, the lane's assertion `fill_settled`, which fired on a legal cut stream (case `cut_insert_end`), is checked only at an end that its fill flag decides, and the reference model ends a cut last metadata block with OK, as the Interface says. Synthesis does not read the assertion, so the layouts of mends-1 stand: the lane synthesized again gives the same netlist, and its routed netlist is proved equal to the new RTL. Both levels were signed off again on those layouts at commit ef0d0b1 in a clean checkout (run mends-2), with the same verdicts (lane-signoff-10, top-signoff-11), and the hand-off was made again (handoff-8). The project's checks pass at commit 482f491 (checks-11), whose window latency check builds the RTL's bench without optimization, since the optimized build passed the check's time limit with the new case. The figures below are from that run. No ECO script or patch is left over, since the top's routing ECO is a stage of the flow. Main is not a release, and the release runs with their bars were not made.

Release 1.3 is commit b5b5f8e. It is not signed off: the lane gives SIGNOFF PASS, and the top gives SIGNOFF OPEN with every check passed but one listed goal, the workload rate. Both verdicts, both release runs, the project's checks and the hand-off come from one `make release` in a clean checkout with a build folder of its own (run release-6, 10,465 s), in the order that the Makefile gives, and every part but the top's release run, which fails on the workload goal alone, passed. The release was first made at commit b7b1cf0 (run release-5), where the project's checks stopped on the time limit of the window latency on the netlists. That check now has 3,600 s of its own and took 1,428 s. The RTL, bench, constraints and flow of b5b5f8e are those of b7b1cf0, and both layouts came out the same. The release takes up the weaknesses of the tests. Bench cases and proofs take the mutant survivors in turn, and the mutant check ran on two new draws (seeds 2 and 3) at both levels. Two lane faults that the new cases found are fixed in the RTL (design review, rows T1 and T2): an ECC abort could end the next good object two ahead, and a dictionary response longer than its word set the literal context. The fixes cost 40 cells at synthesis. The lane's layout now keeps every input's pin buffer through the repairs after global routing, and the top's scan enable tree is repaired with margin at placement and keeps its sizes (run top-scan-1). The top has +34.8 ps of setup at SS and +14.4 ps of hold at FF, and flat timing +23.0 ps of setup.

Releases are named by their commit, since a clone carries no tags:

| Release | Commit | Run | `dcmp_lane` | `dcmp_top` |
|---|---|---|---|---|
| 1.0 | b4e432c | release-1 (made in parts after a failed top run) | SIGNOFF PASS (lane-signoff-3, lane-release-1) | SIGNOFF OPEN, workload goal (top-signoff-4); SIGNOFF FAIL with the release bars, only the workload goal (top-release-1) |
| 1.0.1 | b9ac5c9 | release-2 (one `make release`; the lane's release run made again alone) | SIGNOFF PASS (lane-signoff-4, lane-release-2) | SIGNOFF OPEN, workload goal (top-signoff-5); SIGNOFF FAIL with the release bars, only the workload goal (top-release-2) |
| 1.1 | 85c2499 | release-3 (one `make release`) | SIGNOFF PASS (lane-signoff-5, lane-release-3) | SIGNOFF OPEN, workload and die-area goals (top-signoff-6); SIGNOFF FAIL with the release bars, 28 checks passed and only those two goals failed (top-release-3) |
| 1.2 | ac05f0d | release-4 (one `make release`) | SIGNOFF PASS (lane-signoff-6, lane-release-4) | SIGNOFF OPEN, workload goal (top-signoff-7); SIGNOFF FAIL with the release bars, 28 checks passed and only the workload goal failed (top-release-4) |
| 1.3 | b5b5f8e | release-6 (one `make release`, with `make checks-final` passing; first made at b7b1cf0 in release-5, whose checks timed out) | SIGNOFF PASS (lane-signoff-8, lane-release-6) | SIGNOFF OPEN, workload goal (top-signoff-9); SIGNOFF FAIL with the release bars, 28 checks passed and only the workload goal failed (top-release-6) |

Open, and listed in `signoff/pending` with its figure:

- The workload rate is 4.64 bytes a cycle against 6. Three designs have missed it: the frozen one (3.20), the rate change (4.64, built) and a third, a decoder shadow of recent bytes with a literal tree guess, which reaches 5.17 in the model and was not built (plan, Rate). A quality-11 lane needs about 80,000 cycles for its object against the 62,300 that 6 bytes a cycle need, because about 4,200 context reads an object each wait for a window round trip that the architecture fixes.

Closed in release 1.3: the survivors of the default draws each have a case, a proof, or a line in the design review on why neither was found (Weaknesses of the tests), the bit window's open order is settled by proofs, the bench's stall limit follows from the longest header parse, and the hazard counts are printed. Closed in release 1.2: the die-area goal, and the top's setup margin. Closed in release 1.1: the lane's start at 54% of its core.

Also open, outside sign-off's pending list since no bar of sign-off fails on them:

- Mutants of the default draws, on main (run mends-2): the lane's fill bit 1, word address and `job_position` (full draw) and `read_pair`, `plan_quiet` and `ev_free` (control draw), as in release 1.3, and the top's context map start, `head_dry`, block switch slot and packer `gathered` (full draw) and window bay (control draw). The dispatch base mutant of release 1.3 does not survive this draw, and the packer's `flush_status`, which survived in mends-1, is caught by the flush-end cases of `backpressure`. Of release 1.3's survivors, seven are proved not to change an output (`make proofs`, run proofs-2; the packer proof was updated for the spare word and was seen passing again outside a recorded run). Two of those proofs rest on an assumption that is not proved (J), and the bit window's rests on three proofs whose composition is argued. The word address needs a response beat that the Interface forbids, the lane's `read_pair` and `plan_quiet` are reasoned, not proved, `ev_free` was not settled within the time of sign-off's own proof in lane-signoff-9, and the context map start stays undecided and may be reachable. A proved survivor still counts in sign-off's figures.
- The draws with seeds 2 and 3, which no test was first written against, measured on the RTL of release 1.3 and not run again on main's (run seeds-1): with the new cases the seed 2 draws meet both bars (lane 27 of 30 and 17 of 20, top 26 of 30 and 18 of 20), and the seed 3 full draws do not (lane 24 of 30, top 23 of 30). Twelve of their survivors stay open, five of them not traced, listed in the design review. After release 1.3, main carries cases at the end of `review_cases` for eight of those survivors, and with them sign-off's check gives seed 2 lane 27 of 30 and 19 of 20 and top 27 of 30 and 19 of 20, and seed 3 lane 24 of 30 and 20 of 20 and top 25 of 30 and 17 of 20 (run seeds-2). The seed 3 full draws still miss the bar, and every one of their survivors is traced in the design review.
- The proofs are not part of CI, because two whole-parser proofs end undecided and the table merge proof gives a counterexample (its mutant is now caught by `switch_deep`).
- The twelve bench runs took 35.4 s in the top's recorded run (top-signoff-11) against sign-off's 40 s, and 47.9 s in the lane's, which ran while a simulator build used three other cores. Sign-off notes a time over 40 s but does not fail on it.
- Not run: a gate-level simulation with cell delays.

## Targets and results

Figures from run mends-2 (commit ef0d0b1), on the layouts of run mends-1 (commit c332e46).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.066667 ns) at SS, 0.63 V, 100 C | lane setup +17.9 ps at SS (inside the decoder), hold +2.7 ps at FF (an input port); top setup +33.0 ps at SS (inside the parser's length loop), hold +14.6 ps at FF; flat across both levels setup +18.0 ps at SS (inside `u_lane1`), hold +27.3 ps at SS and +10.2 ps at FF | lane-signoff-10, top-signoff-11, checks-11 |
| Skew between `clk` and `lite_clk` at the ports | | 100 ps either way held by the constraints; the paths between the clocks have at least +40.0 ps of setup (SS) and +41.4 ps of hold (FF) beyond it, so the layout allows 140 ps of lag of `lite_clk` and 141 ps of lead | top-signoff-11, checks-11 |
| Workload rate | 6 output bytes a cycle | 4.64 (`FIGURE workload_bytes_per_cycle`), 4.18 over the whole run (open) | lane-signoff-10, top-signoff-11 |
| Copy rate | 4 bytes a cycle from a copy engine | on copies of 24,000 bytes, 4.0000 bytes a cycle with one lane at distances 1, 9, 125 and 16,000, and 3.9993 to 4.0000 with four lanes at once (the copy-rate check of `directed`) | top-signoff-11 |
| Window read | at most 6 cycles from every lane | 4 to 5 clock edges from the read decision to its use in flat timing in every lane, each stage met at SS (least 128.5 ps) and at FF (least 33.4 ps); 3 to 4 cycles in simulation in every lane over the 12 bench runs on the RTL, and on the final netlists of both levels in `directed` and `ecc` | checks-11 |
| Lane size | about 24,000 cells | 34,313 at synthesis, 38,763 at the end | lane-signoff-10 |
| Top size | about 17,000 cells (limit 34,000 x 1.5 at synthesis) | 45,461 at synthesis, 63,206 placed without fill | top-signoff-11 |
| SLVT share | at most 28% | 15.6% over the flat design (top 15.5%, lane 15.7%) | checks-11 |
| Partition utilization | 54% at the start | 54.3% at global placement (floorplan check, CI of commit 85c2499); 53.8% of the lane's rows at the end (band 50 to 58%) | checks-11 |
| Channels between partitions | at most 12 um | 10.8 um (lanes 0 and 1), 5.06 um (lanes 2 and 3) | checks-11 |
| Static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.41%, top 2.20%, sum 2.60% on VDD and 2.59% on VSS | lane-signoff-10, top-signoff-11, checks-11 |
| Coverage | 90% of lines and branches | lane 95.3% and 92.4%, top 96.4% and 94.0% | lane-signoff-10, top-signoff-11 |
| Mutants | 85% of the full draw, 70% of the control | lane 27 of 30 and 17 of 20, top 26 of 30 and 19 of 20; with seeds 2 and 3 on the RTL of main at bba515d, lane 27 and 19, 24 and 20, top 27 and 19, 25 and 17 (seed 3 full draws under the bar) | lane-signoff-10, top-signoff-11, seeds-2 |
| Bench time | 40 s for the twelve runs | 35.4 s in the top's recorded run | top-signoff-11 |
| Port budgets | the plan's outside shares (Budgets) in every lane | every group within its share in every lane, the least by 59.5 ps at SS (`u_lane1`'s `dict_rsp_` group) | checks-11 |
| Die area (goal) | at most 284,528 um2 | 284,527 um2 | top-signoff-11 |
| Power on the workload | | lane 52.44 mW, top with four lanes 319.08 mW at TT (estimates: typical-only SRAM views) | lane-signoff-10, top-signoff-11 |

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
