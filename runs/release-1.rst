release-1
=========

The release run of both levels from a clean checkout with a build folder of its own: ``make release`` at commit 4890ec7, then, after the top's recorded run failed, the top's parts again at commit b4e432c. The commits between the two change only the top's placement script, which is no input of the lane's runs, so the lane's results stand for commit b4e432c, which is release 1.0 (a clone carries no tag for it: releases are named by their commit in the README).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Time
     - Result
   * - Lane layout and views (``make gds-lane lane-views``)
     - 4890ec7
     - 232 s
     - built
   * - Top layout (``make gds-top``), beside the lane's sign-off
     - 4890ec7
     - 404 s
     - built
   * - Lane sign-off, recorded (run lane-signoff-3)
     - 4890ec7
     - 1,469 s
     - SIGNOFF PASS
   * - Lane release run (run lane-release-1), beside the top's sign-off
     - 4890ec7
     - 1,335 s
     - SIGNOFF PASS, 27 checks passed with the release bars
   * - Top sign-off, recorded (run top-signoff-3)
     - 4890ec7
     - stopped after about 40 minutes
     - electrical failed (see below); the run was stopped before its verdict, together with the command
   * - Top layout and sign-off, recorded (``make signoff-top``, run top-signoff-4)
     - b4e432c
     - 2,969 s
     - SIGNOFF OPEN: 27 checks passed, only the workload goal open
   * - Top release run (run top-release-1)
     - b4e432c
     - 2,879 s
     - SIGNOFF FAIL with the release bars: 28 checks passed, the workload goal failed
   * - Project checks (``make checks-final``, run checks-3), beside the top's release run
     - b4e432c
     - about 50 minutes
     - every check passed but the port budgets, 1.1 ps over in ``u_lane1``
   * - Hand-off (``make handoff``, run handoff-1)
     - b4e432c
     - 898 s, started beside the checks
     - every view built and read back

The top's recorded run at commit 4890ec7 failed one item of its electrical check::

    FAIL  electrical   12 of 13 items passed, 649 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid

Setup repair at global route had moved a gate (``remap12473``, AND2x4) onto the net of ``s_axis_tvalid`` beside the port's buffer, and rebuffered the rest of its fan-out. The top's placement now keeps every net between a port and its buffer out of repair's reach (commit b4e432c). On the rebuilt top the port drives its buffer alone, and the flow's own timing gave +42.1 ps of setup at SS. The command's top release run and checks were stopped with it, since they would have judged the failing layout. The top's layout, recorded run, release run, checks and hand-off were then made again in the same checkout, after the fix was pulled in.

.. list-table:: Figures of the release
   :header-rows: 1

   * - Figure
     - Lane (lane-signoff-3)
     - Top (top-signoff-4)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (workload goal)
   * - Setup and hold slack at sign-off
     - +11.2 ps (SS), +7.1 ps (FF)
     - +13.7 ps (SS), +10.1 ps (FF)
   * - Cells at synthesis, placed
     - 34,212, 38,789
     - 44,358, 59,877
   * - Coverage of lines and branches
     - 94.8%, 91.7%
     - 96.1%, 93.3%
   * - Mutants caught, full draw and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Power on the workload (TT), IR drop
     - 52.28 mW, 0.41%
     - 317.84 mW, 2.19%
   * - Workload figure of the bench
     - 4.6353 (4.1771 over the whole run)
     - 4.6353, against the goal of 6
   * - DRC
     - pass, 0 violations
     - pass, 0 violations

Lines from the reports::

    SIGNOFF PASS dcmp_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dcmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    fail bench_workload_bytes_per_cycle: 4.6353 (at least 6) [open: ...]
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's survivors of the mutant draw, which no test has yet been written for, are four of the full draw (a constant in the parser's fallback condition, the bit window's ``slot_full`` stuck at 1 in ``head_dry``, a block switch slot bit in lane 0, the packer's word count bit 1 in lane 3) and four of the control draw (the length loop's ``value != 0`` stuck at 1, a table merge condition in lane 2, the bay's queue pop constant, and bit 9 of dispatch's base word). Each stays open for a better test.

The project's checks on the release layouts (run checks-3) read the sign-off runs lane-signoff-3 and top-signoff-4. The checks that follow the netlist window run in ``make checks-final`` (utilization, channels, SLVT share, IR sum, bus plan, port budgets and the four-state reset) were run once more beside it with ``make -f tools/checks.mk`` into a folder of their own, so that their figures were at hand sooner; they read the same runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off inputs, scan flush of every chain of both netlists
     - pass
   * - Flat timing, both levels' netlists and SPEF
     - SS setup +11.2 ps, hold +27.0 ps; FF setup +279.3 ps, hold +10.1 ps
   * - Window read in flat timing
     - 4 to 5 clock edges in every lane, each of the five stages met at SS (least 65.6 ps, the pair into ``u_lane0``)
   * - Window latency in simulation on the RTL
     - 3 to 4 cycles in every lane over the 12 bench runs (27,567 to 34,434 reads a lane)
   * - Window latency in simulation on the final netlists (``directed``, ``ecc``)
     - 3 to 4 cycles in every lane (2,513 to 3,539 reads a lane), the same counts as the RTL
   * - Four-state reset on the final netlists
     - every control output known after its quiet period
   * - Utilization, channels
     - 56.4% at the end (band 50 to 58%), 10.8 and 5.06 um
   * - SLVT share
     - 11.5% top, 17.0% lane, 15.5% flat
   * - IR sum
     - 2.59% on VDD and 2.58% on VSS (limit 3%)
   * - Bus plan
     - written for 9 buses, 4 lanes, SS and FF
   * - Port budgets
     - FAIL: ``u_lane1``'s registered outputs 701.1 ps of 700 at SS (``mb_done_pos[0]``); every other group keeps its share in every lane

The port budget miss is 1.1 ps on the top rebuilt with its port nets kept from repair: in run budget-1 the same group had 41.1 ps to spare in ``u_lane1``. It is listed in ``signoff/pending``; flat timing meets the path. The hand-off's own flat timing on the shipped netlists and SPEF gave the same slack as the checks, and its manifest names commit b4e432c for every file.

Not run: ``make signoff`` and ``make release`` as one uninterrupted command, because the first command was stopped after the top's recorded run failed. ``make checks-final`` itself ended with ``checks failed: budgets``, with the same figures as the second pass.
