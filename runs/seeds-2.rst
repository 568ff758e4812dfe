seeds-2
=======

The mutant check of both levels on the draws of seeds 2 and 3 again, with ``signoff run signoff/dcmp_lane.toml --only mutants -j 2 --seed 2`` and ``--seed 3``, and the same for ``signoff/dcmp_top.toml``, each with its own ``--out``, in a clean clone of commit 6130557 under ``nice``, beside the end of release-6 (852, 1,002, 1,863 and 2,649 s). That commit follows release 1.3 and adds the cases for the survivors that run seeds-1 left open: ``word_end_wait``, ``switch_stall`` and ``corrupt_carry`` with the check that no dictionary request follows an uncorrectable window read, and ``metadata_overrun``, ``overrun_next`` and ``header_256_replay``, all at the end of ``review_cases``. The RTL is that of release 1.3. These figures are not release 1.3's, whose draws are those of seeds-1.

.. list-table:: Caught counts against sign-off's bars (85% of the full draw, 70% of the control draw)
   :header-rows: 1

   * - Level and seed
     - Full draw, commit b7b1cf0 (seeds-1)
     - Control draw, commit b7b1cf0 (seeds-1)
     - Full draw, commit 6130557
     - Control draw, commit 6130557
   * - Lane, seed 2
     - 27 of 30
     - 17 of 20
     - 27 of 30, 90.0%
     - 19 of 20, 95%
   * - Lane, seed 3
     - 24 of 30, fails
     - 19 of 20 (one more proved equivalent)
     - 24 of 30, 80.0%, fails
     - 20 of 20 (one more proved equivalent)
   * - Top, seed 2
     - 26 of 30 (two more proved equivalent)
     - 18 of 20
     - 27 of 30, 90.0% (two more proved equivalent)
     - 19 of 20, 95%
   * - Top, seed 3
     - 23 of 30, fails (one more set aside)
     - 16 of 20 (one more proved equivalent)
     - 24 of 30, 80.0%, fails (one more set aside); 25 of 30, 83.3%, fails, at commit 2a1d45b
     - 17 of 20, 85% (one more proved equivalent), the same at commit 2a1d45b

The new cases caught every survivor that they were written for: lane seed 2 numbers 92 and 95 and lane seed 3 number 106 in the control draws, top seed 2 number 15 and top seed 3 number 21 in the full draws, and top seed 2 number 108 and top seed 3 number 105 in the control draws. Each mutant was caught by ``review_cases``. The order rounds of ``review_cases``, which check the Interface's order of dictionary requests, came after this check, so the top's seed 3 draw ran once more at commit 2a1d45b with ``-j 6`` alone (1,124 s), where the arbiter's age bit (number 24) fell to them too and every other verdict stayed as it was.

Both seed 3 full draws still miss the bar, the lane by two mutants and the top by one. No case can reach the lane's six survivors: table 0's macro enable held at 1 and the block switch's ``hit_zero`` and ``single`` terms are reasoned to change no output, the dictionary port's word address needs a beat that the Interface forbids, ``symbol_release`` is overridden in the same cycle, and the context mode word is rewritten before any read (design review, Draws with seeds 2 and 3). None of these was proved by a tool. The top's five are the dictionary port's word compare, which needs a beat that the Interface forbids, lane 1's word-length fault and lane 3's ``single`` term, which are reasoned to change no output, the parser's list term of ``outputs_idle``, reasoned from the RTL, and the output merge's turn between two lanes, which changes only the order of beats between streams, which the Interface leaves free.

The bench now takes longer: the twelve runs took 41.4 s as the top's CI check measured them at commit 2a1d45b, beside this check with six threads, against 33.7 s for release 1.3's bench in run top-signoff-9. On the quiet machine after these checks, ``signoff run signoff/dcmp_top.toml --only design,bench -j 4`` at the same commit (run bench-3) measured 36.5 s, under sign-off's 40 s with less margin than before. No run was shortened, so coverage and the caught counts could only rise: the CI check of commit 2a1d45b gave the top 96.4% of lines and 93.9% of branches and the default draws 26 of 30 and 18 of 20, as in release 1.3, and the lane 94.9% and 92.1%, with 27 of 30 and 17 of 20.
