seeds-1
=======

The mutant check of both levels on two draws that no test was written against, with ``signoff run signoff/dcmp_lane.toml --only mutants -j 4 --seed 2`` and ``--seed 3``, and the same for ``signoff/dcmp_top.toml``, each with its own ``--out``, in a clean clone of commit 431be8a. That commit carries the RTL with the fixes of rows T1 and T2 and the bench of run bench-2. The four runs went side by side and took 608, 652, 1,415 and 1,634 s.

Every test of the benches was written against the draw of sign-off's default seed, whose survivors the design review lists: the draws of runs lane-signoff-3 to lane-signoff-5 and top-signoff-4 to top-signoff-6, and the check of bench-2. The draws here are new, and they show how far the benches' catch holds away from the mutants that they were tuned on.

.. list-table:: Caught counts against sign-off's bars (85% of the full draw, 70% of the control draw)
   :header-rows: 1

   * - Level and seed
     - Full draw, commit 431be8a
     - Control draw, commit 431be8a
     - Full draw, commit b7b1cf0
     - Control draw, commit b7b1cf0
   * - Lane, default seed
     - 27 of 30, 90.0% (CI)
     - 17 of 20, 85% (CI)
     - in release-5
     - in release-5
   * - Lane, seed 2
     - 25 of 30, 83.3%, fails
     - 15 of 20, 75%
     - 27 of 30, 90.0%
     - 17 of 20, 85%
   * - Lane, seed 3
     - 22 of 30, 73.3%, fails
     - 18 of 20, 90% (one more proved equivalent by sign-off)
     - 24 of 30, 80.0%, fails
     - 19 of 20, 95% (one more proved equivalent)
   * - Top, default seed
     - 26 of 30, 86.7% (CI)
     - 17 of 20, 85% (CI)
     - in release-5
     - in release-5
   * - Top, seed 2
     - 24 of 30, 80.0%, fails (two more proved equivalent by sign-off)
     - 17 of 20, 85%
     - 26 of 30, 86.7% (two more proved equivalent)
     - 18 of 20, 90%
   * - Top, seed 3
     - 22 of 30, 73.3%, fails (one more set aside by sign-off's rule and redrawn)
     - 15 of 20, 75% (one more proved equivalent by sign-off)
     - 23 of 30, 76.7%, fails (one more set aside)
     - 16 of 20, 80% (one more proved equivalent)

All four new full draws miss the bar, and every control draw meets its own. Of the 42 survivors, 14 lie in the block switch, the literal context and the decoder's block counts, where the benches run few block types, short block counts and no literal block type above 7. The rest spread over the copy engine, the dictionary port and arbiter, the parser's window, dispatch and the output merge. Each survivor, with the case written for it or the reason that none was, is in the design review (Weaknesses of the tests, Draws with seeds 2 and 3).

The same four checks ran again at commit b7b1cf0, which adds ``switch_deep`` and the last part of ``review_cases`` for these survivors, in a clean clone with ``-j 2`` under ``nice`` beside release-5 (1,015, 1,178, 2,271 and 2,733 s). Each catch that the design review gives for a new case showed up, and one more: the lane's seed 2 number 16 (``plan_quiet`` held at 1 after a residue) fell to ``review_cases``. The seed 2 draws now meet both bars at both levels, and the seed 3 full draws still miss, the lane by two mutants and the top by three.
