mends-2
=======

Both levels signed off again on the layouts of run mends-1, after a lane assertion that fired on a legal cut stream was narrowed and the reference model was brought in line with the Interface for a cut last metadata block. Neither change reaches synthesis, so the layouts stand. One command in a clean checkout of commit ef0d0b1 with a copy of mends-1's build folder, from 00:40 UTC: ``make gds-lane lane-views`` and ``make gds-top``, then ``make signoff-lane``, then ``make signoff-top``, then ``make checks-final`` beside ``make handoff``. That is the order of ``make release`` without its two release runs, which were not made. The project's checks failed on the window latency check's time-out alone, and were made again at commit 482f491, which mends that check, in the same checkout and build folder. Every other part passed. A first start of the same command at 00:28 was stopped after 11 minutes: a compile process of the lane's activity run had been ended together with those of a probe build, so sign-off's power and IR checks would have failed on it. CI of commit ef0d0b1, on three cores beside the run, passed 8 of 8 in 2,817 s, and CI of commit 482f491, on seven cores beside checks-11, in 1,566 s.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Lane and top layout
     - 11 s
     - synthesis of the lane again, the same netlist; nothing else rebuilt
   * - Lane sign-off, recorded (run lane-signoff-10)
     - 1,526 s
     - SIGNOFF PASS, 26 passed
   * - Top sign-off, recorded (run top-signoff-11)
     - 2,791 s
     - SIGNOFF OPEN, 27 passed, open: goals (the workload rate, in ``signoff/pending``)
   * - Project checks (run checks-10)
     - stopped after about 3,240 s
     - the window latency check on the RTL timed out at 1,800 s while its bench compiled; every check before it passed, and the run was stopped during the next
   * - Project checks at 482f491 (run checks-11)
     - 2,656 s
     - every check passed, with the figures of checks-9; the window latency builds took 131 s on the RTL and 362 s on the netlists
   * - Hand-off (run handoff-8)
     - 10 s
     - views unchanged, manifest written again for the new commit

Fault and mend
--------------

The lane's assertion ``fill_settled`` fired on a cut stream whose last insert runs past the object's end. The decoder enters ``CS_FINISH`` when it accepts the final insert and decodes that insert's literals there. The literal that needs bits past the end raises ``fault``, and in the same cycle the reader moves on, so the registered fill flag lags the reader by a cycle. The fault, not the flag, then ends the object with CORRUPT, but the assertion's antecedent did not leave the fault out. It now holds only at an end that the flag decides, with no fault and no ECC abort in that cycle (commit 6246c19). The outcome at the ports was right before and is unchanged.

The case ``cut_insert_end`` at the end of ``review_cases`` sends the object of the fault on every TID, two at a time, each followed by ``cut_next``. Its bytes are checked against ``cut_insert_end_zeros``, the same stream with the zero byte that completes its last beat. With ``rtl/lane_decoder.sv`` of commit 3d0e0ed it failed in run so-bench-30a:

.. code-block:: text

   %Error: lane_decoder.sv:1774: Assertion failed in dcmp_tb.dut.u_lane2.u_decoder.fill_settled: 'assert' failed.

On 6246c19 it passes (so-bench-30b), and each object ends with CORRUPT and 8 of 8 bytes, 4,279 or 8,423 cycles after its last beat. With the object on all four TIDs at once, the fourth ended more than 16,000 cycles after its last beat, because each header holds the shared parser for about 4,150 cycles, so the case sends the objects in pairs.

The staging ring's assertion on a base set with a word flagged last ahead was checked for the same kind of path. A lane's read frees the ring up to the word before it, so a base set after a job moves the base at most a word past the lane's last read, and dispatch ends the object with CORRUPT where the move would pass the word flagged last. A probe, not committed, sent 144 cut objects on each of the four TIDs, each followed by ``cut_next``, with the RTL of 6246c19 and assertions on: 96 with headers of 255 and 256 ring words, uncompressed, metadata and compressed meta-blocks of 4 to 9 KiB that end on or near the end of the last beat, and stock streams cut around the ring's size, and 48 last compressed meta-blocks cut inside the literals of their final insert, as in ``cut_insert_end``, on seed 30. No assertion fired and every run passed. A monitor of the four rings found no base set that moved the base more than one word.

Reference model
---------------

The Interface ends an object with OK once the header of a last metadata block has been read, and the design does, but the model ended such an object with CORRUPT when the block's bytes ran past the end of the input, as the stock decoder does. The model now skips only the bytes that are present and marks the block as cut, and its comparison with the stock decoder excuses that decoder's refusal only for a cut last metadata block (commits d4f4441 and 7cd356e). A new case of ``python3 -m model.check``, a stream with WBITS 10 and a last metadata block of 100 bytes of which 10 are present, failed on the old model:

.. code-block:: text

   FAIL last metadata block cut after 10 of 100 bytes: model CORRUPT with 0 bytes, stream needs bits past the end of the input

With the change the check gives 2,836 passed and 0 failed, and 2,856 with ``cut_insert_end``. With the cut flag held false, mutation trial 741 (a bit fault that makes a last metadata block of 24,983 bytes in a 3,077-byte input) failed as it should. No vector changed.

Window latency check
--------------------

The check builds its own bench on the RTL, and that build compiled at the simulator's default optimization. In mends-1 it took 1,671 s of the check's 1,800 s. With ``cut_insert_end`` the bench's largest C++ file is about 30 MB, and in checks-10 the build was still compiling when the limit ended the check:

.. code-block:: text

   FAIL window latency: time-out after 1800 s, see build/checks/window_latency.log

The RTL's bench is now built without optimization, as the netlists' bench already was (commit 482f491). In a trial on three cores it built in 118 s and the twelve runs took 164 s, with every lane's reads back within 3 to 4 cycles, as before. In checks-11 it built in 131 s and the runs took 184 s.

Layout
------

Synthesis does not read the assertion. The lane's netlist synthesized from the new RTL is the same file as mends-1's, byte for byte, so no stage after it was built again, and the GDS and DEF of both levels have the same checksums as mends-1's. Equivalence checking, with the script of ``make equivalence-lane`` given the routed database of the lane instead of its placed one, proved the routed lane of mends-1 equal to the RTL of commit 6246c19, and sign-off's own ``equiv`` and ``rtl`` checks passed at both levels. The top's RTL did not change.

.. code-block:: text

   SIGNOFF PASS dcmp_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat timing setup slow WNS: 18.0 ps, TNS 0.0 ps, u_lane1/u_decoder.u_distance.word_copy_length[2]$_DFFE_PP_/QN to u_lane1/u_decoder.literal_tree[0]$_DFF_P_/D
   PASS window latency: every lane's window reads are back within 6 cycles in 12 bench runs on the RTL

.. list-table:: Against mends-1
   :header-rows: 1

   * - Figure
     - mends-1
     - mends-2
   * - Lane setup at SS, hold at FF
     - +17.9 and +2.7 ps
     - the same
   * - Top setup at SS, hold at FF
     - +33.0 and +14.6 ps
     - the same
   * - Coverage, lines and branches: lane, top
     - 95.0% and 92.2%, 96.3% and 93.9%
     - 95.3% and 92.4%, 96.4% and 94.0%
   * - Mutants, default draw: lane, top (full and control)
     - 27 of 30 and 17 of 20, 26 of 30 and 18 of 20
     - 27 of 30 and 17 of 20, 26 of 30 and 19 of 20
   * - Twelve bench runs: top's and lane's recorded runs
     - 30.9 and 35.7 s
     - 35.4 and 47.9 s
   * - Power on the workload, lane and top
     - 52.44 and 319.08 mW
     - the same

The top's control draw now catches the packer's ``flush_status`` through the flush-end cases, as the CI of commit 56410fd showed. The lane's bench took 47.9 s, over sign-off's 40 s, which it notes but does not fail; it ran while the probe's build compiled on three other cores. The bench grew by ``cut_insert_end`` (``review_cases`` took 6.98 s in so-bench-30b). The mutant draws with seeds 2 and 3 were not run again, gate-level simulation with cell delays was not run, and the release runs were not made.
