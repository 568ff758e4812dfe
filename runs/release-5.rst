release-5
=========

Release 1.3: ``make release`` as one command in a clean checkout of commit b7b1cf0 with a build folder of its own, 22:00:34 to 01:02:13 UTC, 10,899 s, in the Makefile's order. No part was stopped by the machine's memory. It ended ``release: failed: release-top checks``. The top's release run failed on the workload goal alone, and the project's checks failed on one check, the window latency on the netlists, which ran past its time limit. Both levels were built again: the lane from the RTL with the fixes of rows T1 and T2 and the global-route hook that keeps its input buffers, and the top on that lane with the scan enable tree repaired with margin at placement. Both layouts equal those of run top-scan-1. The four mutant checks with seeds 2 and 3 ran beside the release under ``nice`` (run seeds-1).

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Lane layout and views
     - 218 s
     - built
   * - Top layout, beside the lane's runs
     - 298 s
     - built
   * - Lane sign-off, recorded (run lane-signoff-7)
     - 1,155 s
     - SIGNOFF PASS, 26 passed
   * - Lane release run (run lane-release-5)
     - 1,306 s
     - SIGNOFF PASS, 27 passed
   * - Top sign-off, recorded (run top-signoff-8)
     - 2,698 s
     - SIGNOFF OPEN, 27 passed, open: goals (the workload rate, in ``signoff/pending``)
   * - Top release run (run top-release-5)
     - 3,114 s
     - SIGNOFF FAIL, 28 passed, failed: goals (the workload rate)
   * - Project checks (run checks-7)
     - 4,424 s
     - failed: window latency on the netlists, time-out after 1,800 s; every other check passed
   * - Hand-off (run handoff-5)
     - 1,098 s
     - built and read back

.. list-table:: Against release-4 (commit ac05f0d)
   :header-rows: 1

   * - Figure
     - release-4
     - release-5
   * - Mutants, default draw: lane full and control
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - Mutants, default draw: top full and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Mutants, seed 2: lane, top (full and control)
     - not run
     - 27 of 30 and 17 of 20, 26 of 30 and 18 of 20 (seeds-1, commit b7b1cf0)
   * - Mutants, seed 3: lane, top (full and control)
     - not run
     - 24 of 30 and 19 of 20, 23 of 30 and 16 of 20 (seeds-1, commit b7b1cf0), full draws under the bar
   * - Coverage, lines and branches: lane
     - 94.8% and 91.7%
     - 94.9% and 92.0%
   * - Coverage, lines and branches: top
     - 96.1% and 93.3%
     - 96.4% and 93.9%
   * - Twelve bench runs, simulation time as sign-off measured it in the top's recorded run
     - 28.4 s
     - 35.3 s (limit 40)
   * - Top setup at SS, worst path
     - +53.1 ps, ``u_parser.u_length_loop.group_symbol[0][3]`` to ``stop_end[2]``
     - +34.8 ps, ``group_symbol[0][3]`` to ``stop_end[1]``
   * - Top hold at FF, worst path
     - +14.0 ps, ``u_parser.u_window.bits[12]`` to a scan input in the length loop
     - +14.4 ps, ``u_parser.u_window.bits[10]`` to the scan input of ``u_ring0.last_word[0][0]``
   * - Lane setup at SS, worst path
     - +13.9 ps, ``u_decoder.u_distance.word_copy_length[2]`` to ``u_decoder.literal_tree[0]``
     - +22.4 ps, ``stg_rsp_data[56]`` to its input register
   * - Lane hold at FF, worst path
     - +6.7 ps, ``dict_rsp_data[54]`` to its input register
     - +10.2 ps, ``u_decoder.distance_count[19]`` to the scan input of ``u_decoder.command_count[23]``
   * - Flat setup at SS, hold at SS and FF
     - +13.9, +25.9 and +10.1 ps
     - +23.0 (``u_lane1``'s ``word_copy_length[4]`` to ``literal_tree[2]``), +27.2 and +10.2 ps
   * - Cells: lane synthesis and end
     - 34,212 and 38,462
     - 34,252 and 39,367
   * - Cells: top synthesis and placed
     - 44,544 and 60,525
     - 44,558 and 61,550
   * - Cell area: lane, top
     - 5,469.4 and 8,271.9 um2
     - 5,558.8 and 8,313.3 um2
   * - Die area, both levels
     - lane 19,408.9 um2, top 284,527 um2
     - the same
   * - IR drop: lane, top
     - 0.41%, 2.20%
     - 0.43%, 2.20%
   * - Power (TT, workload): lane, top
     - 52.37 mW, 318.46 mW
     - 52.44 mW, 318.61 mW
   * - Window read
     - 4 to 5 edges in flat timing, least stage 136.7 ps at SS; 3 to 4 cycles in simulation
     - 4 to 5 edges, least stage 167.1 ps at SS and 39.2 ps of hold at FF; 3 to 4 cycles in simulation
   * - SLVT share, flat
     - 14.2%
     - 18.3% (top 17.3%, lane 18.7%)
   * - Least port-budget margin at SS
     - +25.5 ps (``u_lane1``, registered outputs)
     - +90.7 ps (``u_lane1``, ``mb_done_pos[9]``)
   * - IR sum, VDD and VSS
     - 2.61% and 2.59%
     - 2.63% and 2.59%

The window latency check on the netlists runs ``directed`` and ``ecc`` on the final netlists of both levels. ``switch_deep``, added to ``directed`` for the seed draws' survivors, about doubles that run, and the check stopped at the project's common limit of 1,800 s::

    FAIL window latency gates: time-out after 1,800 s, see build/checks/window_latency_gates.log

The same check ran again on the release's netlists, in the release checkout, with a limit of 5,400 s (run window-gates-1). It passed in 1,958 s, 512 s to build, 1,068 s for ``directed`` and 378 s for ``ecc``, with every lane's window reads back in 3 to 4 cycles::

    PASS window latency: every lane's window reads are back within 6 cycles in 2 bench runs on the netlists

The check now has a limit of 3,600 s of its own (commit 6f28fa8). ``make checks-final`` has not passed at the release commit in one run, so the release does not meet that part of its aim, and a further ``make release`` is needed for it.

The RTL change of this release, the fixes of T1 and T2, adds 40 cells at synthesis to each lane (a 4-bit count with each dictionary request and its copy in the port, less the parity bit of the command queue). The lane's 905 cells more at the end and its higher SLVT share come from the layout's repair on the new netlist, and the top's 1,025 more placed cells from the scan enable tree's margin and its own repair on the new lane's views. The lane's setup rose by 8.5 ps and its hold by 3.5 ps, and the top's setup fell by 18.3 ps. The die areas are unchanged.

The twelve bench runs took 35.3 s in the top's recorded run, within sign-off's 40 s but closer to it than before. A bench check at commit 3716aef, before the last part of ``review_cases`` (about 0.6 s more), took 26.2 s on a quieter machine, so the margin depends on the load. The proofs in ``tests/proofs`` are not part of the release run: they ran in proofs-2. The gate-level simulation with cell delays was not run.
