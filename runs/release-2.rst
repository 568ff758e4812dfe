release-2
=========

The release run of both levels as one command: ``make release`` in a clean checkout of commit b9ac5c9 with a build folder of its own, started at 03:08:28 UTC and ended at 05:40:13, 9,105 s in all. The command ran every part of ``make signoff`` (both layouts, both recorded sign-off runs, ``make checks-final`` and ``make handoff``) and both release runs, and ended with ``release: failed: release-lane release-top``. Release 1.0.1 is commit b9ac5c9 (a clone carries no tag for it: releases are named by their commit in the README).

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Lane layout and views (``make gds-lane lane-views``)
     - 234 s
     - built
   * - Top layout (``make gds-top``), beside the lane's sign-off
     - 345 s
     - built
   * - Lane sign-off, recorded (run lane-signoff-4)
     - 1,282 s
     - SIGNOFF PASS, 26 checks passed
   * - Lane release run, beside the top's sign-off
     - 296 s
     - stopped by the machine's memory limit (the kernel ended its main process, 8.3 GB resident), after design, size, structure, placement, crossings, lvs and equiv had passed
   * - Top sign-off, recorded (run top-signoff-5)
     - 3,263 s
     - SIGNOFF OPEN: 27 checks passed, only the workload goal open
   * - Top release run (run top-release-2)
     - 3,133 s
     - SIGNOFF FAIL with the release bars: 28 checks passed, the workload goal failed
   * - Project checks (``make checks-final``, run checks-4), beside the top's release run
     - 3,347 s
     - every check passed
   * - Hand-off (``make handoff``, run handoff-2), after the checks
     - 979 s
     - every view built and read back

The lane's release run was then made again alone, with ``make release-lane`` in the same checkout while the top's release run ended (run lane-release-2, 1,107 s): SIGNOFF PASS with the release bars, 27 checks passed. The top's sign-off and the lane's release run together had passed in run release-1 and exceeded the 47 GB of the machine here. ``make release`` now runs the lane's release run after the lane's sign-off, beside the top's layout, and the top's sign-off alone. That order has not been run as one command.

.. code-block:: text

   SIGNOFF PASS dcmp_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dcmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   fail bench_workload_bytes_per_cycle: 4.6353 (at least 6)
   PASS port budgets: 6 groups in 4 lanes within their outside shares

.. list-table:: Figures of the release, against release 1.0
   :header-rows: 1

   * - Figure
     - Lane (lane-signoff-4)
     - Top (top-signoff-5)
     - Release 1.0 (lane-signoff-3, top-signoff-4)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (workload goal)
     - the same
   * - Setup and hold slack at sign-off
     - +11.2 ps (SS), +7.1 ps (FF)
     - +22.1 ps (SS), +10.0 ps (FF)
     - lane the same, top +13.7 and +10.1 ps
   * - Cells at synthesis, placed
     - 34,212, 38,789
     - 44,358, 59,136
     - top placed 59,877
   * - Coverage of lines and branches
     - 94.8%, 91.7%
     - 96.1%, 93.3%
     - the same
   * - Mutants caught, full draw and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
     - top control 16 of 20
   * - Power on the workload (TT), IR drop
     - 52.28 mW, 0.41%
     - 318.06 mW, 2.19%
     - top 317.84 mW, 2.19%
   * - Workload figure of the bench
     - 4.6353 (4.1771 over the whole run)
     - 4.6353, against the goal of 6
     - the same
   * - DRC
     - pass, 0 violations
     - pass, 0 violations
     - the same

The lane's layout is the one of release 1.0: its inputs did not change, and its figures came out the same. The top differs by its repair, which now holds the lane ports to their budgets (plan, Budgets). The new test ``repeat_past_zero`` catches the control mutant of the length loop (``value != 0`` held at 1), so the top's control draw rose from 16 to 17 of 20. The other survivors are listed with what was found of them in the Design review document (Weaknesses of the tests).

.. list-table:: Project checks (run checks-4)
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off inputs, scan flush of every chain of both netlists
     - pass
   * - Flat timing, both levels' netlists and SPEF
     - SS setup +11.2 ps, hold +27.0 ps; FF setup +266.3 ps, hold +10.0 ps
   * - Window read in flat timing
     - 4 to 5 clock edges in every lane, each of the five stages met at SS (least 127.2 ps, the engine's decision to ``win_rd_``)
   * - Window latency in simulation on the RTL
     - 3 to 4 cycles in every lane over the 12 bench runs (27,573 to 34,701 reads a lane)
   * - Window latency in simulation on the final netlists (``directed``, ``ecc``)
     - 3 to 4 cycles in every lane (2,513 to 3,539 reads a lane)
   * - Four-state reset on the final netlists
     - every control output known after its quiet period
   * - Utilization, channels
     - 56.4% at the end (band 50 to 58%), 10.8 and 5.06 um
   * - SLVT share
     - 14.1% top, 17.0% lane, 16.2% flat
   * - IR sum
     - 2.59% on VDD and 2.58% on VSS (limit 3%)
   * - Bus plan
     - written for 9 buses, 4 lanes, SS and FF
   * - Port budgets
     - every group within its share in every lane, least margin +81.7 ps at SS (``u_lane1``, ``mb_done_end``) and +295.1 ps at FF

The hand-off's manifest names commit b9ac5c9 for every file, and its own flat timing on the shipped files gave the same slack as the checks. Not run in this release: a gate-level simulation with cell delays, and any check of the lane's utilization beyond the floorplan check of CI, which stays pending at 57.1%.
