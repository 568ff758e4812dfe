mends-1
=======

Both levels laid out again and signed off after the mends of six faults at the block's ports, a lane hold floor and the skew allowed between the two clocks. One command in a clean checkout of commit c332e46 with a build folder of its own, 19:21 to 21:28 UTC: ``make gds-lane lane-views``, then ``make signoff-lane`` beside ``make gds-top``, then ``make signoff-top``, then ``make checks-final`` beside ``make handoff``. That is the order of ``make release`` without its two release runs, which were not made. Every part passed. CI of the same commit, on three cores beside the run, passed 8 of 8 in 2,595 s.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Lane layout and views
     - 201 s
     - built
   * - Top layout, beside the lane's sign-off
     - 211 s
     - built
   * - Lane sign-off, recorded (run lane-signoff-9)
     - 1,136 s
     - SIGNOFF PASS, 26 passed
   * - Top sign-off, recorded (run top-signoff-10)
     - 2,614 s
     - SIGNOFF OPEN, 27 passed, open: goals (the workload rate, in ``signoff/pending``)
   * - Project checks (run checks-9)
     - 3,659 s
     - every check passed; the window latency builds took 1,671 s on the RTL (limit 1,800 s for the check) and 333 s on the netlists
   * - Hand-off (run handoff-7)
     - 688 s
     - built and read back

Faults and mends
----------------

Each fault was first shown by a bench case that failed on main at bba515d (runs so-bench-1 and so-bench-2 in the helpers' worktrees, and single runs of ``+test=boundary``) and passes on c332e46 (run so-bench-m4, and the bench of top-signoff-10).

- A last compressed meta-block ended with OK although its fill bits were set (RFC 7932, section 9.3). The decoder now keeps a registered flag of the bits from the reader to the next byte boundary, and a copy taken with the position after a final word, and ends with CORRUPT when the flag is set. Cases ``fill_ones``, ``fill_literal``, ``fill_copy`` and ``fill_word`` failed with OK; their zero-fill controls pass.
- The length loop's ``rows_fit`` assertion fired on a repeat past the alphabet of an insert-and-copy code. The group that raises the error is now dropped before the row assembler and the counts. ``command_overrun`` failed on the assertion.
- A long copy left at 32 bytes every 9 cycles, and 3.20 to 3.25 bytes a cycle each with four lanes. The packer now gathers the next beat's first word into a spare register while its beat is shown, and the merge picks a lane whose beat finishes in the same cycle. The copy-rate check at the end of ``directed`` measured 3.56 bytes a cycle before and passes at 8 cycles a beat after.
- An object cut where a meta-block ends on the end of its last beat made dispatch set the ring base past the word flagged last, and the lane then hung or fired the dispatch assertion. Dispatch now ends such an object with CORRUPT and lets the ring discard its words by its own step. ``cut_raw_end``, ``cut_compressed_end``, ``cut_metadata_empty``, ``cut_metadata_header`` and ``cut_short`` failed.
- A valid distance or insert-and-copy symbol read through a pointer near the end of the object gave CORRUPT, because the fault checks counted a pointer's pool base as extra bits. They now count extra bits for leaves only. ``distance_pointer_end``, ``distance_pointer_literals`` and ``command_pointer_end`` failed with CORRUPT after 1, 4 and 8 bytes.
- The ports took a transfer on the fourth edge after a reset fell. Each ready and valid output is now gated by its unit's reset register, and the ingress has a reset register of its own. With the bench judging from the fourth edge, ``reset_core``, ``reset_lite``, ``reset_both``, ``registers`` and ``dict_reset`` failed.

Constraints and flow
--------------------

- The lane's 100 ps hold floor on ``win_rsp_`` now covers ``win_rsp_data`` alone. With a floor of 0 on ``win_rsp_valid`` and ``win_rsp_err``, hold repair buffered both and the lane's setup on ``win_rsp_valid`` fell to +1.9 ps at SS in a trial layout. They now have 30 ps, under the bay register's least clock-to-output of 35.1 ps at FF on a trial top. In flat timing the paths into the lanes have at least 38.0 ps of hold at FF.
- The paths between ``clk`` and ``lite_clk`` carry 100 ps more setup and hold uncertainty in both directions. Flat timing reports them as items of their own. With the uncertainty raised to 1,100 ps for setup and 600 ps for hold in a copy of the constraints, the items failed (``FAIL flat timing setup slow clk to lite_clk: -868.7 ps``), as the check should.
- In the first lane sign-off of the new RTL, a trial in the working tree (so-lane-t6), the electrical check failed: ``stg_rsp_valid`` met logic with no buffer, because a placement repair had removed its port buffer before the global-route hook keeps them. The hook now puts a buffer back where one is missing (``347 input port buffers kept through the repairs, 1 added``).
- The lane's clock-tree stage now also goes by the content of the placed SDC, since a change of hold floors alone had left it unbuilt.

.. code-block:: text

   SIGNOFF PASS dcmp_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat timing setup slow WNS: 18.0 ps, TNS 0.0 ps, u_lane1/u_decoder.u_distance.word_copy_length[2]$_DFFE_PP_/QN to u_lane1/u_decoder.literal_tree[0]$_DFF_P_/D
   PASS flat timing setup slow lite_clk to clk: 40.0 ps, u_regs.clear_toggle$_SDFFE_PP0P_/QN to u_regs.corrected[60]$_SDFF_PP0_/D
   PASS flat timing hold fast lite_clk to clk: 41.4 ps, u_lite_reset_sync.rst$_DFF_P_/QN to u_regs.corrected[37]$_SDFF_PP0_/D

.. list-table:: Against release 1.3 (run release-6, commit b5b5f8e)
   :header-rows: 1

   * - Figure
     - release-6
     - mends-1
   * - Lane setup at SS, hold at FF
     - +22.4 and +10.2 ps
     - +17.9 ps (``word_copy_length[2]`` to ``literal_tree[0]``) and +2.7 ps (the input port ``mb_mlen[20]``)
   * - Top setup at SS, hold at FF
     - +34.8 and +14.4 ps
     - +33.0 ps (``u_parser.u_length_loop.previous[0]`` to ``stop_end[1]``) and +14.6 ps
   * - Flat setup at SS, hold at SS and FF
     - +23.0, +27.2 and +10.2 ps
     - +18.0, +27.3 and +10.2 ps
   * - Paths between the clocks, least setup and hold beyond 100 ps of skew
     - not constrained
     - +40.0 ps (SS) and +41.4 ps (FF)
   * - Cells: lane synthesis and end
     - 34,252 and 39,367
     - 34,313 and 38,763
   * - Cells: top synthesis and placed
     - 44,558 and 61,550
     - 45,461 and 63,206
   * - Cell area: lane, top
     - 5,558.8 and 8,313.3 um2
     - 5,477.0 and 8,489.8 um2
   * - Coverage, lines and branches: lane, top
     - 94.9% and 92.0%, 96.4% and 93.9%
     - 95.0% and 92.2%, 96.3% and 93.9%
   * - Mutants, default draw: lane, top (full and control)
     - 27 of 30 and 18 of 20 (17 in lane-release-6), 26 of 30 and 18 of 20
     - 27 of 30 and 17 of 20, 26 of 30 and 18 of 20
   * - Twelve bench runs in the top's recorded run
     - 33.7 s
     - 30.9 s
   * - Workload rate
     - 4.64 (4.18 over the run)
     - 4.64 (4.18 over the run)
   * - Window read: edges, least stage at SS and FF
     - 4 to 5, 167.1 and 39.2 ps
     - 4 to 5, 128.5 and 33.4 ps
   * - Power on the workload, lane and top
     - 52.44 and 318.61 mW
     - 52.44 and 319.08 mW
   * - Static drop: lane, top, sum on VDD and VSS
     - 0.43%, 2.20%, 2.63% and 2.59%
     - 0.41%, 2.20%, 2.60% and 2.59%
   * - SLVT share of the flat design
     - 18.3%
     - 15.6%
   * - Port budgets, least margin at SS
     - 90.7 ps
     - 59.5 ps (``u_lane1``'s ``dict_rsp_`` group)

The workload rate did not move: the workload is limited by the decoders, not by the port. The lane's worst setup path at SS is again the decoder's ``word_copy_length`` to ``literal_tree``, 4.5 ps short of release-6's worst, which was an input port. The lane's own hold at FF is +2.7 ps on an input port, because its repair aims at the constraints' floor of 0, while the real path at the top has at least 38.0 ps. The top's control draw left the packer's ``flush_status`` written every cycle, a survivor that is new with the spare word. The flush-end cases added to ``backpressure`` after this run catch it, by hand on each lane and in sign-off's mutant check (19 of 20 in the CI of commit 56410fd, bench 31.7 s there). The mutant draws with seeds 2 and 3 were not run on the new RTL. Gate-level simulation with cell delays was not run.
