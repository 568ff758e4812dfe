# Newburgh-DCMP

Newburgh-DCMP is a four-lane Brotli (RFC 7932) stream decompressor for a content-delivery accelerator, in ASAP7 at 937.5 MHz. Each lane decodes one HTTP object with a window of up to 16 KiB. A shared header parser loads each lane's prefix tables, the lanes share a dictionary port and one AXI4-Stream output, and an AXI4-Lite block holds control, status and counters. The top, `dcmp_top`, holds the parser, staging rings, dispatch, the window store, output merge and the registers; the lane partition, `dcmp_lane`, is hardened once and placed four times on an L-shaped outline.

![Placed top](doc/images/top_placed.png)

The picture is the top after placement, as a placement-density map: lanes 0 and 1 in the west arm, lanes 2 and 3 in the south arm, each lane's window bay beside its window edge, the staging macros at the west of the elbow, and the notch at the north-east left free for the dictionary and transform unit. It was made by `make place-top` with the lane's views from its placement (run top-place-1, commit 3be2f64).

The design is not signed off. It is at the trial netlist: the RTL decodes every test stream in simulation, and both levels are placed on the designed floorplan. The lane has also been routed to GDS once (run lane-route-1: setup +10.3 ps and hold +4.4 ps in sign-off, no router violation, drc and lvs passed); the top is not routed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.066667 ns) at SS, 0.63 V, 100 C | setup WNS at placement: lane +47.6 ps, top -25.9 ps (ideal clocks, estimated wires) | runs: lane-place-2, top-place-1 |
| Workload rate | 6 output bytes a cycle | 3.19 (`FIGURE workload_bytes_per_cycle`) | bench, commit 8d2949e |
| Window read | at most 6 cycles from every lane | 3 or 4 cycles by design; an assertion in the copy engine checks every read in simulation; flat timing not yet run | bench, commit 8d2949e |
| Table loop | one cycle from a table read to the next address | one cycle by design, with an assertion in the decoder | bench, commit 8d2949e |
| Lane size | about 24,000 cells | 31,899 at synthesis, 34,881 placed | runs: lane-place-1 |
| Top size | about 17,000 cells (limit 34,000 x 1.5 at synthesis) | 44,158 at synthesis | runs: top-synth-2 |
| SLVT share | at most 28% | lane 15.6% placed, top 5.7% at synthesis | runs: lane-place-1, top-synth-1 |
| Partition utilization | 54% at the start | 54.1% | runs: lane-place-1 |
| Channels between partitions | at most 12 um | 10.8 um (lanes 0 and 1), 5.06 um (lanes 2 and 3) | runs: top-place-1 |
| Static IR drop | 3% per rail, 2.5% top and 0.5% lane | not yet analysed | |

The open items stand in `signoff/pending` with their figures.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the reference model against the stock decoder, runs sign-off's design and bench checks at the top, takes the lane through global placement with its constraint, supply and floorplan checks, proves that netlist equal to the RTL, and runs sign-off's early checks on both levels. Other targets:

| Target | Result |
|---|---|
| `make synth-lane`, `make synth-top` | synthesized netlists and cell counts in `build/lane` and `build/top` |
| `make place-lane` | the lane through placement with repair, its DEF, timing report and picture |
| `make floorplan-top`, `make place-top` | the top's floorplan and placement with the lane's views |

`build/` is a folder of results and is never committed. Make it a link to a cache folder if the checkout is small.

## Tools

The project needs the `signoff` command, which is the sign-off of both levels, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator 5 and Python 3.11 with the package in `tests/requirements.txt`. The synthesis, layout, simulation and equivalence tools, their versions and the steps each one runs are listed in `tools/README.rst`.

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
