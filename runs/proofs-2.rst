proofs-2
========

The proofs of ``tests/proofs`` after ``parser_window_start`` was given helper invariants and an induction engine, ``parser_head_dry_reset`` was added for the reset cycle of the ``head_dry`` survivor, and ``window_loop_head_dry`` was narrowed to what those two give. All runs are at commit b8546a0 of the proofs, under ``nice -n 19`` with two jobs at most, beside a release run. The commands were ``python3 tests/proofs/run_proofs.py -j 2`` on every survivor but ``parser_head_dry`` and ``parser_context_map``, then ``--controls -j 2`` on every proof, then ``-j 2 parser_head_dry parser_context_map``.

.. code-block:: text

   ok   window_bay_queue       survivor proved            1.9 s
   ok   out_packer_gathered    survivor proved            2.8 s
   ok   dispatch_base_word     survivor proved            4.5 s
   ok   window_loop_head_dry   survivor proved           17.2 s
   ok   dispatch_done_position survivor proved            9.9 s
   ok   block_switch_slot      survivor proved           26.2 s
   ok   dict_port_fill         survivor proved           18.7 s
   ok   table_merge            survivor proved            3.6 s
   ok   parser_window_start    survivor proved            4.4 s
   ok   decoder_job_position   survivor proved          101.7 s
   ok   parser_head_dry_reset  survivor proved           90.6 s
   proofs: 11 passed, 0 failed
   MISS parser_head_dry        survivor timeout         181.9 s
   MISS parser_context_map     survivor timeout         182.2 s
   proofs: 0 passed, 2 failed
   ok   parser_context_map     control  counterexample   87.9 s  (parser_miter.sv:98 step 3)
   ok   parser_head_dry        control  counterexample   80.4 s  (parser_miter.sv:98 step 1)
   ok   parser_head_dry_reset  control  counterexample   14.6 s  (same value gate.map_active step 1)
   ok   window_loop_head_dry   control  counterexample   17.7 s  (window_loop_head_dry.sv:162 step 1)
   ok   parser_window_start    control  counterexample    4.1 s  (parser_window_start.sv:55 step 1)
   proofs: 13 passed, 0 failed

Of the thirteen control lines, those of the parser are shown. The other eight controls gave counterexamples as in run proofs-1.

Cause and fix
-------------

PDR on the whole parser was undecided for ``parser_window_start`` after 180 s in run proofs-1. The property holds for a simple reason. The window is started only in ``S_IDLE`` and ``S_SEEK``, the loop speculates only in its loop phase, and that phase is held only in ``S_SKIP``, ``S_LOOP``, ``S_END`` and ``S_SEND``. The property alone is not inductive, because an arbitrary state can hold the loop phase in ``S_IDLE``. Five helper invariants make it so, each asserted beside the property, and the copy's probe outputs carry the states and registers that they name. The proof is now 2-step induction in the SMT solver (Yices). Its old control let the loop speculate in the done phase, which a trace reaches only after a whole first pass of a code. The new control lets it speculate while idle, which a grant meets in the first cycle. Its counterexample breaks the first helper (line 55), which every break of the property also breaks in the same step, and without the helpers the property itself fails at step 1 (below).

``window_loop_head_dry`` assumed A in every cycle, the reset cycle too, which ``parser_window_start`` does not prove. It now assumes A from the second cycle on. The reset cycle is covered by ``parser_head_dry_reset`` instead, the ``head_dry`` miter over the whole parser run for two cycles, in which ``shared_start.py --check-pairs`` asserts that all 2,862 flip-flop bits (352 registers) of the two copies agree in the second cycle. Its control resets ``map_active`` to 1 in the mutant copy. Its model preparation finds no logic loop in the two parsers (``Found 0 SCCs in module parser_miter``), which the composition in the design review needs.

.. list-table::
   :header-rows: 1

   * - Proof
     - Run proofs-1
     - Run proofs-2
   * - ``parser_window_start``
     - timeout at 180 s, control timeout
     - proved in 4.4 s, control counterexample at step 1
   * - ``window_loop_head_dry``
     - proved in 22.6 s, A in every cycle
     - proved in 17.2 s, A after the reset cycle
   * - ``parser_head_dry_reset``
     - not written
     - proved in 90.6 s (two cycles), control counterexample at step 1
   * - ``parser_head_dry``
     - timeout at 180 s
     - timeout at 181.9 s
   * - ``parser_context_map``
     - timeout at 180 s
     - timeout at 182.2 s

Checks of the proofs themselves
-------------------------------

These were run by hand on copies under the build folder, at commits 7a29f48 and 44c8bb2, and are not committed.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``parser_window_start`` with the five helpers removed
     - the 2-step induction fails in 6 s and the base case passes, so undecided
   * - the same, on the control mutant
     - counterexample on the property itself at step 1 in 5 s
   * - ``window_loop_head_dry`` with every input of the mutant copy free in the reset cycle
     - counterexample at step 1 in 26.9 s
   * - ``window_loop_head_dry`` with the mutant copy's ``replay`` alone free in the reset cycle
     - counterexample at step 1 in 30.1 s, with ``loop_start`` high
   * - BMC of the whole parser from reset for a builder fallback seen while the context map is active and not done (``abc bmc3``)
     - none within 60 cycles, stopped after 400 s

The two ``window_loop_head_dry`` rows show why the reset cycle was taken to a proof over the whole parser, rather than modelled at the window and loop.

Open
----

``parser_head_dry`` and ``parser_context_map`` are still undecided over the whole parser. The ``head_dry`` survivor is settled by ``parser_window_start``, ``parser_head_dry_reset`` and ``window_loop_head_dry`` together, by a composition that is argued in the design review and not checked by a tool. The context map survivor is not settled. The design review (Weaknesses of the tests, Proofs of the survivors) gives the race on which it turns. The BMC search above says little about it, since such a trace is far longer than 60 cycles.

Before the helper invariants, the three whole-parser proofs ran once more with their time limit raised to 3,600 s in a scratch clone of commit 431be8a (``abc scorr; pdr`` and ``abc pdr`` as committed then), and the old control of ``parser_window_start`` after them. All four ended at the limit undecided (3,601.3 to 3,602.2 s), so a longer limit does not settle them with that engine.

The ``table_merge`` line above is void. Its mutant then changed ``left`` alone, after sign-off's report, which names the logic of ``left``. Sign-off's own mutant is caught by ``switch_deep`` in release-5, so it moves ``word`` as well, and the proof now carries the first form again and gives a counterexample at step 3 (1.3 s, commit of this note). It no longer stands for a survivor.
