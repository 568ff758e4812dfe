rate-1
======

The workload goal of run top-signoff-1 (3.20 bytes a cycle against 6) was taken up with three changes, planned first and given to a fresh review of the changed plan (design review, C1 to C10): early context bytes for the literal after a copy, dictionary words taken off the decoder's path, and table fills that let the tables of a group load in parallel. Each was measured in its unit bench, then together in the top-level bench. The RTL is that of commit 0aaab24.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ctx-lane-base, ctx-lane-2
     - The lane alone with a scripted header load, workload2 and workload3, dictionary answers after 18 cycles, seed 1, before and after the lane change
     - Job cycles of workload2 117,168 and 80,121, of workload3 115,577 and 79,558. Context waits of workload2 51,044 and 25,572 cycles, a dictionary reference 24.7 and 4.0 cycles on average
   * - perf_base, main_perf
     - The parser with the lane's seven table wrappers, the workload headers, ring latency 1 to 3, before and after the table change
     - Header cycles of the four objects 30,046 and 19,723, workload2 10,803 and 6,560, workload3 11,655 and 7,036
   * - repo_base, repo, repo_c1, repo_c4
     - Synthesis of the top with the lane as a block, at 2, 2, 1 and 4 code lengths a cycle
     - 44,399, 44,777, 42,824 and 48,437 top cells; worst slack before repair -254 ps at 2, -362 ps at 1, -877 ps at 4
   * - ctx-top-3
     - ``signoff run signoff/dcmp_top.toml --only bench`` with both changes
     - 15 of 15 bench runs passed. ``bench_workload_bytes_per_cycle`` 4.6353, ``bench_workload_run_bytes_per_cycle`` 4.1771
   * - trial, t1, t3
     - The lane through GDS with both changes (``make gds-lane lane-views``), then with the dictionary index registered after its subtract, then with the window pair's 100 ps minimum input delay
     - Setup at SS +1.9, +1.0 and +10.7 ps, hold at FF -0.2, +6.1 and +2.8 ps, by the flow's routed timing

Lines from the bench check of ctx-top-3::

    PASS  bench        15 of 15 items passed
    figures: bench_workload_bytes_per_cycle=4.6353 bench_workload_run_bytes_per_cycle=4.1771

The figure rose from 3.20 to 4.64 and stays short of 6. A quality-11 lane decodes its object in about 80,000 cycles against the 62,300 that 6 bytes a cycle need, and its symbols alone take 52,300. The context reads are the largest remainder, 16,500 cycles an object, because each waits for a window round trip and 4,200 of them fall in each quality-11 object. The dictionary answers (about 5,500 cycles), the drained waits (3,000 to 4,000) and the headers (6,560 and 7,036) add to it. The table change alone moved the figure only from 3.1954 to 3.2027, because the measured window starts once all four lanes have output and the second headers fall where the slowest lane sets the pace.

With the lane change in, the routed lane's worst setup path ran from the dictionary index register through the transform table into the literal tree register (+1.9 ps). Registering the index after its subtract moved that path off the limit, and the window pair's inputs then set it: their hold buffers, put in for a minimum input delay of 0, took their setup slack. A floor of 100 ps, below the window SRAM's 218 ps clock-to-output, gave +10.7 ps setup. ``CODE_LENGTHS_PER_CYCLE`` stays at 2: no value reaches 6, the three workload figures lie within 1.2% of each other, and 4 misses timing at synthesis by far.

Run t5 took a clean checkout of the rate change through both flows. Sign-off's slack and electrical checks gave the top +33.7 ps setup and +13.7 ps hold. The lane first failed them on twelve pins 10 ps over the slew limit and on shift-mode hold at the window pair's inputs, whose floor only the func SDC had raised; with repair 10% under the slew limit and the floor in shift mode too (commit e3ea6ef) it passed with +14.5 ps setup and +6.4 ps hold.

The unit benches are not part of the repository. Their cases for the review items C1, C3 and C4 (``r1_held``, ``r4_copy``, ``r4_raw``) have no top-level vector yet.
