bench-2
=======

The bench cases for the mutant survivors of runs lane-signoff-5 and top-signoff-6 and for the weaknesses of the tests (Design review). The bench check ran at commit aff2a6b with ``signoff run signoff/dcmp_top.toml --only design,bench -j 4``, and the mutant checks of both levels ran one after the other at commit 480464c with ``--only mutants -j 4``. Commit 480464c changes only the bench's stall limit from 103,400 to 105,600 cycles, which no run reached. The RTL is that of release 1.1.

The twelve runs passed in 27.6 s of simulation against sign-off's 40 s::

    PASS  bench        16 of 16 items passed, 71 s
    figures: bench_workload_bytes_per_cycle=4.6353 bench_workload_run_bytes_per_cycle=4.1771 bench_review_held_context_reads=28 bench_review_late_word_answers=23

The same command at commit 9e11392 gave 28.5 s. The new runs have 16.8% more cycles, and the machine carried other work during both, so at the first run's rate they would take about 33 s.

.. list-table:: Bench runs, seconds of simulation and cycles
   :header-rows: 1

   * - Run
     - Commit 9e11392
     - Commit aff2a6b
   * - ``workload``
     - 4.71, 94,549
     - 4.79, 94,549
   * - ``directed``
     - 4.04, 93,687
     - 3.18, 88,175
   * - ``backpressure``
     - 1.22, 22,933
     - 1.05, 22,931
   * - ``reset_core``
     - 2.15, 31,349
     - 1.17, 31,905
   * - ``reset_lite``
     - 0.91, 16,847
     - 0.78, 16,847
   * - ``reset_both``
     - 4.46, 76,627
     - 3.02, 77,361
   * - ``ecc``
     - 2.58, 55,441
     - 3.02, 62,743
   * - ``registers``
     - 1.22, 24,463
     - 0.90, 24,519
   * - ``dict_reset``
     - 1.41, 28,429
     - 1.17, 28,429
   * - ``ring_order``
     - 1.05, 23,187
     - 3.47, 95,893
   * - ``ring_ends``
     - 0.83, 21,889
     - 1.17, 21,889
   * - ``review_cases``
     - 3.93, 83,143
     - 3.85, 103,629
   * - Total
     - 28.5, 572,544
     - 27.6, 668,870

The mutant checks kept both levels' draws. The lane catches ``object_parity`` held at 0 (number 102), through the abort of ``tail_copy`` at the end of ``ecc``. Its other seven survivors stand, and the top's seven are those of run top-signoff-6::

    PASS  mutants      2 of 2 items passed, 552 s      (lane)
    86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 1124 s     (top)
    86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - bench-2
   * - Lane mutants caught, full draw and control
     - 26 of 30, 16 of 20 (lane-signoff-5)
     - 26 of 30, 17 of 20
   * - Top mutants caught, full draw and control
     - 26 of 30, 17 of 20 (top-signoff-6)
     - 26 of 30, 17 of 20
   * - Held context reads and late word answers counted in ``review_cases``
     - not counted
     - 28 of 28, 23 of 24
   * - Coverage of lines and branches, lane (``--only coverage`` at commit 480464c)
     - 94.8%, 91.7% (lane-signoff-5)
     - 94.9%, 92.0%
   * - Coverage of lines and branches, top
     - 96.1%, 93.3% (top-signoff-6)
     - 96.2%, 93.6%
   * - Stall limit without a stream transfer
     - 20,000 cycles
     - 105,600 cycles (plan, Header parse time)

The lane's survivor 16 is the spill of byte 5 into word 3 of the dictionary port's buffer, as the mutated netlist of the run shows, so the longer answers of ``review_cases`` do not reach it. A stand-in whose first beat holds 6 bytes caught it in ``directed`` in a simulation outside the run, but that beat breaks the Interface's rule for the unit and was not added. Survivors 30, 94, 96 and 100 were traced through the RTL and cannot change an output (Design review, Weaknesses of the tests). No tool proved it.

Two cases written for the survivors fail on the present RTL, and stay as the runs ``abort_two_ahead`` and ``long_responses`` outside the twelve (Design review, T1 and T2). Run with the bench check's build::

    ERROR at cycle 5194: tid 0 object 2 (small_q5): status ECC_ERROR after 28 bytes, expected OK
    dictionary stand-in error at cycle 1409: request 00000644 (length 4, word 50, transform 0) is in no loaded table

Not run: gate-level simulation of the new cases. The hazard counts are lower bounds inferred at the macros and the dictionary port, and the hazards of the other objects of ``review_cases`` are not counted.
