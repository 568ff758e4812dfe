lane-signoff-2
==============

The lane's whole sign-off run after the rate change (``make signoff-lane``, ``signoff run signoff/dcmp_lane.toml -j 8 --record``) in a clean checkout of commit e34c714. The layout is the one that ``make gds-lane lane-views`` built in run signoff-2 at commit ca909f1 (RTL of commit 0aaab24, flow and constraints of commit e3ea6ef), copied into that checkout, where make found every stage up to date. It took 19 minutes and gave SIGNOFF PASS: 26 checks passed, and lock, frozen, antenna, rebuilt, levels, goals, faults and record had nothing to judge (no lock folder in a clean checkout). The later commits up to 10840a5 change no input of this run but ``signoff/pending``, whose new row is a project key that sign-off does not read.

The first run of this layout, in the ``make signoff`` run of commit ca909f1 (run signoff-2), failed only its sdc check::

    FAIL  sdc          18 of 20 items passed
            fail input_delay/func: win_rsp_data[0], win_rsp_data[10], win_rsp_data[11] and 63 more: [0.1, 0.85] ns against the mean clock arrival at SS (min at most 0, max at least 0.85)

The constraints had given the window pair's inputs a 100 ps minimum input delay, because the pair always comes straight from a window SRAM's output (218 ps clock-to-output) and hold buffers put in for a floor of 0 took those inputs' setup slack (run rate-1). The configuration's port budget still allowed only 0, and now gives 0.1 ns in both modes (commit e34c714).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1
     - lane-signoff-2
   * - Setup and hold slack (sign-off)
     - +10.3, +4.4 ps
     - +14.5, +6.4 ps
   * - Synthesized and placed cells
     - 31,839 and 35,877
     - 34,212 and 38,392
   * - Cell area, utilization of the core's free rows
     - 5,158 um2
     - 5,455 um2, 71.0%
   * - Coverage, lines and branches
     - 96.4%, 96.8%
     - 94.7%, 91.6%
   * - Mutants caught, full draw and control
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - Power on the workload, IR drop
     - 51.15 mW, 0.41%
     - 52.28 mW, 0.44%
   * - Workload figure of the bench
     - 3.1954
     - 4.6353

Lines from the report::

    PASS  bench        15 of 15 items passed, 376 s
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 1136 s
    SIGNOFF PASS dcmp_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The four survivors of the full draw are the dictionary port's fill bit 1 and a write address bit, which differ only with a response beat of under 8 bytes before the last, which the Interface rules out; the job position after an end job, which dispatch never reads with ``mb_done_end``; and one extra window read during an ECC abort, which the Interface does not bound and the End waits for (reasoned, not proved).
