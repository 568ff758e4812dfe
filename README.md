# Newburgh-DCMP

Newburgh-DCMP is a four-lane Brotli (RFC 7932) stream decompressor for a content-delivery accelerator, in ASAP7 at 937.5 MHz. Each lane decodes one HTTP object with a window of up to 16 KiB. A shared header parser loads each lane's prefix tables, the lanes share a dictionary port and one AXI4-Stream output, and an AXI4-Lite block holds control, status and counters. The top, `dcmp_top`, holds the parser, staging rings, dispatch, the window store, output merge and the registers; the lane partition, `dcmp_lane`, is hardened once and placed four times on an L-shaped outline.

![Routed top](doc/images/top_final.png)

The picture is the routed top as a placement-density map: lanes 0 and 1 in the west arm, lanes 2 and 3 in the south arm, each lane's window bay beside its window edge, the staging macros at the west of the elbow, and the notch at the north-east left free for the dictionary and transform unit. It was made by `make gds-top` at commit ca909f1 in run signoff-2 (the layout of run top-signoff-2). The lane's routed layout, made by `make route-lane` in the same run, is in `doc/images/lane_final.png`.

## Status

Both levels were rebuilt from the RTL of the rate change (commit 0aaab24) and given whole sign-off runs in one clean checkout. The lane is signed off: SIGNOFF PASS (run lane-signoff-2, commit e34c714). The top's whole run (run top-signoff-2, commit 10840a5) gave SIGNOFF OPEN, with 27 checks passed and only the workload goal open. Nothing in the commits between e34c714 and 10840a5 is an input of the lane's run but `signoff/pending`, whose new row is a project key.

The workload rate rose from 3.20 to 4.64 bytes a cycle (run rate-1), and 6 is still missed. A quality-11 lane needs about 80,000 cycles for its object against the 62,300 that 6 bytes a cycle need, because each of its 4,200 early context reads waits for a window round trip (plan, Rate). Two designs were measured, the frozen one and the rate change; a third has not been tried. The lane's cells now take 57.0% of its core at global placement against the plan's 54%, just past the floorplan check's band, and holding 54% needs a larger lane and top outline. Both stand in `signoff/pending` with their figures.

`make signoff` was run end to end from a clean checkout of commit ca909f1 (run signoff-2). It showed two faults: the lane's sign-off configuration allowed no minimum input delay on the window pair, which its constraints set to 100 ps (fixed in e34c714), and the top's run was stopped by the machine's memory while other runs shared it. The lane and top runs above were then made one after another in a clean checkout, with `make signoff-lane`, `make signoff-top`, `make checks-final` and `make handoff`. The project's checks (run checks-2) passed but for two: the window latency probe does not know the context reads, and the port budgets are overrun by up to 56 ps in `u_lane1`, while flat timing meets every path. Both are listed in `signoff/pending`. The hand-off was not rebuilt to its end from these layouts, and the release runs (`make release-lane`, `make release-top`) and the tag of a release were not made.

The RTL froze at commit ff7f57d. The rate change of commit 0aaab24 has its reasons in its commit: the workload goal of run top-signoff-1 and review items L10 and C1 to C5. The outline is recorded in the plan (Floorplan): a 490.32 x 576.72 um bounding box, 282,777 um2, with the notch from (203.04, 207.36), and the specification's limits carry it as a goal.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.066667 ns) at SS, 0.63 V, 100 C | lane setup +14.5 ps, hold +6.4 ps in sign-off; top setup +3.3 ps, hold +12.7 ps in sign-off; flat across both levels setup +4.4 ps and hold +27.4 ps at SS, hold +9.2 ps at FF | lane-signoff-2, top-signoff-2, checks-2 |
| Workload rate | 6 output bytes a cycle | 4.64 (`FIGURE workload_bytes_per_cycle`), 4.18 over the whole run | lane-signoff-2, top-signoff-2 |
| Window read | at most 6 cycles from every lane | 4 to 5 clock edges from the read decision to its use in flat timing in every lane; 3 to 4 cycles in simulation where the probe saw every read (the probe misses the context reads, open) | checks-2 |
| Lane size | about 24,000 cells | 34,212 at synthesis, 38,392 placed | lane-signoff-2 |
| Top size | about 17,000 cells (limit 34,000 x 1.5 at synthesis) | 44,421 at synthesis, 60,097 placed without fill | top-signoff-2 |
| SLVT share | at most 28% | 16.1% over the flat design (top 11.3%, lane 18.0%) | checks-2 |
| Partition utilization | 54% at the start | 57.0% at global placement (open, `signoff/pending`); 56.4% of the top's rows at the end | CI floorplan check, checks-2 |
| Channels between partitions | at most 12 um | 10.8 um (lanes 0 and 1), 5.06 um (lanes 2 and 3) | checks-2 |
| Static IR drop | 3% per rail, 2.5% top and 0.5% lane | lane 0.44%, top 2.19%, sum 2.61% | lane-signoff-2, top-signoff-2, checks-2 |
| Coverage | 90% of lines and branches | lane 94.7% and 91.6%, top 96.0% and 93.1% | lane-signoff-2, top-signoff-2 |
| Mutants | 85% of the full draw, 70% of the control | lane 26 of 30 and 16 of 20, top 26 of 30 and 16 of 20 | lane-signoff-2, top-signoff-2 |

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
