release-6
=========

Release 1.3 made again: ``make release`` as one command in a clean checkout of commit b5b5f8e with a build folder of its own, 02:00:04 to 04:54:29 UTC, 10,465 s, in the Makefile's order. Release-5 had ended on the time-out of the netlist window-latency check, and commit 6f28fa8 gave that check 3,600 s of its own. No part was stopped by the machine's memory. It ended ``release: failed: release-top``, on the workload goal alone, and every other part passed, ``make checks-final`` among them. The RTL, bench, constraints and flow are those of release-5 (commit b7b1cf0): the commits between change only the proofs, the records and the check's time limit. Both layouts were built again and equal those of release-5 (the same DEF at both levels; the GDS files differ only in their header date), and so do the layout pictures and every figure that sign-off records in ``runs/signoff.csv``. Two single-core simulations of bench work in other worktrees ran beside the release, and from 04:35 the four mutant checks of run seeds-2 under ``nice``.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Lane layout and views
     - 291 s
     - built, the same DEF as release-5
   * - Top layout, beside the lane's runs
     - 307 s
     - built, the same DEF as release-5
   * - Lane sign-off, recorded (run lane-signoff-8)
     - 1,240 s
     - SIGNOFF PASS, 26 passed
   * - Lane release run (run lane-release-6)
     - 1,245 s
     - SIGNOFF PASS, 27 passed
   * - Top sign-off, recorded (run top-signoff-9)
     - 2,904 s
     - SIGNOFF OPEN, 27 passed, open: goals (the workload rate, in ``signoff/pending``)
   * - Top release run (run top-release-6)
     - 2,969 s
     - SIGNOFF FAIL, 28 passed, failed: goals (the workload rate)
   * - Project checks (run checks-8)
     - 3,855 s
     - every check passed
   * - Hand-off (run handoff-6)
     - 929 s
     - built and read back

.. list-table:: Against release 1.2 (run release-4, commit ac05f0d)
   :header-rows: 1

   * - Figure
     - release-4
     - release-6
   * - Mutants, default draw: lane full and control
     - 26 of 30, 16 of 20
     - 27 of 30, 18 of 20 (17 of 20 in lane-release-6)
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
     - 33.7 s (limit 40)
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

The verdict lines of the four sign-off runs::

    SIGNOFF PASS dcmp_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dcmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The project's checks passed as one ``make checks-final`` inside the release. The window latency on the netlists took 1,428 s, 409 s to build, 728 s for ``directed`` and 291 s for ``ecc``, with every lane's reads back in 3 to 4 cycles::

    PASS window latency: every lane's window reads are back within 6 cycles in 2 bench runs on the netlists

Every other check gave the figures of checks-7: flat timing +23.0 ps of setup at SS and +10.2 ps of hold at FF, window reads of 4 to 5 edges with a least stage of 167.1 ps at SS and 39.2 ps of hold at FF, SLVT 18.3%, IR sums of 2.63% and 2.59%, channels of 10.8 and 5.06 um, the lane at 53.8% of its rows, and every port group within its share, the least by 90.7 ps. The port budgets and the bus plan are written byte for byte as in checks-7.

The figures of release 1.3 against release 1.2 are those of release-5 but for the bench time and the lane's control draw. In lane-signoff-8 sign-off's own equivalence proof settled the control survivor ``ev_free`` held at 1 (number 99), which the design review had only reasoned about, and drew number 112 in its place, which ``reset_lite`` caught, so the control draw gave 18 of 20. In lane-release-6 and in release-5 the same proof was still undecided after sign-off's limit of about a minute, and number 99 stayed a survivor (17 of 20). The recorded figure is therefore the one whose proof finished in time, and the machine's load decides it. The RTL change of release 1.3, the fixes of design review rows T1 and T2, adds 40 cells at synthesis to each lane, and its layout cost is given in release-5. The twelve bench runs took 33.7 s in the top's recorded run, with the machine less loaded than in release-5. The proofs in ``tests/proofs`` are not part of the release run (run proofs-2), and a gate-level simulation with cell delays was not run.
