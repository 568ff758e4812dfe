proofs-1
========

The proofs of ``tests/proofs`` on the survivors of runs lane-signoff-5 and top-signoff-6, with ``python3 tests/proofs/run_proofs.py -j 4`` and ``--controls -j 4`` at commit 46293f1 of the proofs (259 and 254 s), and the two lane proofs again on the RTL with the fixes of rows T1 and T2 (``dict_port_fill`` and ``decoder_job_position``, whose mutant lines moved). The verdicts, assumptions and the counterexamples are in the design review (Weaknesses of the tests, Proofs of the survivors).

.. code-block:: text

   ok   window_bay_queue       survivor proved            2.6 s
   ok   out_packer_gathered    survivor proved            3.6 s
   ok   window_loop_head_dry   survivor proved           22.6 s
   ok   dispatch_base_word     survivor proved            6.4 s
   ok   block_switch_slot      survivor proved           33.1 s
   ok   dispatch_done_position survivor proved           14.8 s
   ok   dict_port_fill         survivor proved           18.8 s
   ok   decoder_job_position   survivor proved          101.5 s
   MISS table_merge            survivor counterexample    1.3 s
   MISS parser_context_map     survivor timeout         181.3 s
   MISS parser_head_dry        survivor timeout         182.2 s
   MISS parser_window_start    survivor timeout         181.9 s

Eight survivors are proved, three of them under assumptions that are not proved (A and J of the design review). Three proofs end undecided at their 180 s limit and prove nothing, and the table merge survivor gives a counterexample at its module's ports, so it is reachable there and needs a case. Every control mutant gave a counterexample but that of ``parser_window_start``, which timed out. The runner was seen to fail on a bad input: a wrong line number in ``mutants.toml`` gave an error verdict and exit 1. ``make proofs`` therefore fails today, and it is not part of CI.
