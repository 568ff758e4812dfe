proofs-2
========

The proofs of ``tests/proofs`` after ``parser_window_start`` was given helper invariants and an induction engine, and ``window_loop_head_dry`` was narrowed to what that proof gives. All runs are at commit 44c8bb2 of the proofs, under ``nice -n 19`` and with two jobs at most, beside a release run. The commands were ``python3 tests/proofs/run_proofs.py -j 2`` on every survivor but ``parser_head_dry`` and ``parser_context_map``, then ``--controls -j 2`` on every proof, then ``-j 1 parser_head_dry parser_context_map``.

.. code-block:: text

   ok   window_bay_queue       survivor proved            2.5 s
   ok   out_packer_gathered    survivor proved            3.4 s
   ok   dispatch_base_word     survivor proved            5.3 s
   ok   window_loop_head_dry   survivor proved           22.6 s
   ok   dispatch_done_position survivor proved           10.5 s
   ok   block_switch_slot      survivor proved           28.9 s
   ok   dict_port_fill         survivor proved           20.4 s
   ok   table_merge            survivor proved            2.9 s
   ok   parser_window_start    survivor proved            4.3 s
   ok   decoder_job_position   survivor proved          111.0 s
   proofs: 10 passed, 0 failed
   MISS parser_head_dry        survivor timeout         182.0 s
   MISS parser_context_map     survivor timeout         181.8 s
   proofs: 0 passed, 2 failed
   ok   parser_window_start    control  counterexample    4.7 s  (parser_window_start.sv:55 step 1)
   ok   window_loop_head_dry   control  counterexample   19.3 s  (window_loop_head_dry.sv:170 step 1)
   ok   parser_head_dry        control  counterexample   86.4 s  (parser_miter.sv:98 step 1)
   ok   parser_context_map     control  counterexample   94.8 s  (parser_miter.sv:98 step 3)
   proofs: 12 passed, 0 failed

Of the twelve control lines, those of the parser are shown. The other eight controls gave counterexamples as in run proofs-1.

Cause and fix
-------------

PDR on the whole parser was undecided for ``parser_window_start`` after 180 s in run proofs-1. The property holds for a simple reason. The window is started only in ``S_IDLE`` and ``S_SEEK``, the loop speculates only in its loop phase, and that phase is held only in ``S_SKIP``, ``S_LOOP``, ``S_END`` and ``S_SEND``. The property alone is not inductive, because an arbitrary state can hold the loop phase in ``S_IDLE``. Five helper invariants make it so, each asserted beside the property, and the copy's probe outputs carry the states and registers that they name. The proof is now 2-step induction in the SMT solver (Yices). Its old control let the loop speculate in the done phase, which a trace reaches only after a whole first pass of a code. The new control lets it speculate while idle, which a grant meets in the first cycle. Its counterexample breaks the first helper (line 55), which every break of the property also breaks in the same step, and without the helpers the property itself fails at step 1 (below).

``window_loop_head_dry`` assumed A in every cycle, the reset cycle too, which ``parser_window_start`` does not prove. It now assumes A from the second cycle on. In the reset cycle the two parsers' ``head_dry`` can differ from an arbitrary start state, so the mutant copy's ``replay`` is free in that cycle while ``loop_start`` is low.

.. list-table::
   :header-rows: 1

   * - Proof
     - Run proofs-1
     - Run proofs-2
   * - ``parser_window_start``
     - timeout at 180 s, control timeout
     - proved in 4.3 s, control counterexample at step 1
   * - ``window_loop_head_dry``
     - proved in 22.6 s, A in every cycle
     - proved in 22.6 s, A after reset, ``replay`` free in the reset cycle
   * - ``parser_head_dry``
     - timeout at 180 s
     - timeout at 182.0 s
   * - ``parser_context_map``
     - timeout at 180 s
     - timeout at 181.8 s

Checks of the proofs themselves
-------------------------------

These were run by hand on copies under the build folder, which are not committed.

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
   * - ``window_loop_head_dry`` with the mutant copy's ``replay`` free in the reset cycle whatever ``loop_start``
     - counterexample at step 1 in 30.1 s (``loop_start`` high, ``replay`` differing)

The last two show that the reset cycle needs the narrow form. That a starving front state changes only ``replay`` among the window and loop inputs, and only while ``loop_start`` is low, was read from the front state machine and is not checked by a tool.

Open
----

``parser_head_dry`` and ``parser_context_map`` are still undecided over the whole parser. The ``head_dry`` survivor is settled by ``window_loop_head_dry`` and ``parser_window_start`` together with the reading above. The context map survivor is not settled. The design review (Weaknesses of the tests, Proofs of the survivors) gives the race on which it turns.
