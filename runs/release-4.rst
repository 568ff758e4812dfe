release-4
=========

Release 1.2: ``make release`` as one command in a clean checkout of commit ac05f0d with a build folder of its own, 16:26:36 to 19:23:24 UTC, 10,608 s, in the Makefile's order. No part was stopped by the machine's memory. It ended ``release: failed: release-top``, on the workload goal alone. The lane is built from the same RTL, constraints and flow as in release-3 and gave the same layout. The top was placed, routed and repaired again with the flow of runs top-dict-1 and top-dict-2 and the budget file derived from top-dict-1, and its layout equals that of run top-dict-2 (same DEF).

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Lane layout and views
     - 287 s
     - built
   * - Top layout, beside the lane's runs
     - 394 s
     - built
   * - Lane sign-off, recorded (run lane-signoff-6)
     - 1,241 s
     - SIGNOFF PASS, 26 passed
   * - Lane release run (run lane-release-4)
     - 1,236 s
     - SIGNOFF PASS, 27 passed
   * - Top sign-off, recorded (run top-signoff-7)
     - 2,987 s
     - SIGNOFF OPEN, 27 passed, open: goals (the workload rate, in ``signoff/pending``)
   * - Top release run (run top-release-4)
     - 3,451 s
     - SIGNOFF FAIL, 28 passed, failed: goals (the workload rate)
   * - Project checks (run checks-6)
     - 4,017 s
     - every check passed
   * - Hand-off (run handoff-4)
     - 840 s
     - built and read back

The sign-off parts took longer than in release-3 (2,987 against 2,647 s for the top) because other runs shared the machine.

.. list-table:: Against release-3 (commit 85c2499)
   :header-rows: 1

   * - Figure
     - release-3
     - release-4
   * - Top setup at SS, worst path
     - +8.4 ps, ``dict_rsp_data[58]`` to ``u_dispatch.u_dict.lane_rsp_data[58]``
     - +53.1 ps, ``u_parser.u_length_loop.group_symbol[0][3]`` to ``stop_end[2]``
   * - Top hold at FF, worst path
     - +13.3 ps, ``u_parser.u_window.bits[12]`` to the scan input of ``u_parser.u_length_loop.table_length[2][2]``
     - +14.0 ps, the same path
   * - Lane setup at SS and hold at FF, worst paths
     - +13.9 ps (``u_decoder.u_distance.word_copy_length[2]`` to ``u_decoder.literal_tree[0]``), +6.7 ps (``dict_rsp_data[54]`` to its input register)
     - the same
   * - Flat setup at SS, worst path
     - +2.8 ps, ``dict_rsp_data[58]`` to ``lane_rsp_data[58]``
     - +13.9 ps, ``u_lane0``'s ``word_copy_length[2]`` to ``literal_tree[0]``
   * - Flat hold at SS and FF, worst FF path
     - +25.9 and +10.1 ps, ``u_lane0``'s ``fetch_position[2]`` to the scan input of ``out_position[7]``
     - +25.9 and +10.1 ps, the same path in ``u_lane1``
   * - Least port-budget margin at SS: registered inputs
     - +112.3 ps (``u_lane1``, ``stg_rsp_data[105]``)
     - +170.3 ps (``u_lane0``, ``stg_rsp_data[60]``)
   * - Registered outputs
     - +63.7 ps (``u_lane1``, ``stg_req_addr[7]``)
     - +25.5 ps (``u_lane1``, ``mb_done_pos[1]``)
   * - ``dict_rsp_`` and ``scan_in``
     - +78.0 ps (``u_lane1``, ``scan_in[2]``)
     - +126.4 ps (``u_lane1``, ``dict_rsp_data[14]``)
   * - ``win_rd_``
     - +203.6 ps (``u_lane2``, ``win_rd_valid``)
     - +298.2 ps (``u_lane0``, ``win_rd_addr[9]``)
   * - ``win_rsp_``
     - +105.8 ps (``u_lane0``, ``win_rsp_err``)
     - +108.4 ps (``u_lane0``, ``win_rsp_err``)
   * - ``rst``
     - +242.5 ps (``u_lane3``)
     - +264.0 ps (``u_lane0``)
   * - IR drop: lane, top, sum (VDD)
     - 0.41%, 2.20%, 2.61%
     - 0.41%, 2.20%, 2.61%
   * - Cells: lane synthesis and end, top synthesis and placed
     - 34,212 and 38,462, 44,544 and 61,076
     - 34,212 and 38,462, 44,544 and 60,525
   * - Power (TT, workload): lane, top
     - 52.37 mW, 318.48 mW
     - 52.37 mW, 318.46 mW
   * - Die area against the goal
     - 284,527 um2, over the frozen outline's 282,778 (open)
     - 284,527 um2, within the specification's 284,528
   * - Window read
     - 4 to 5 edges in flat timing, least stage 136.7 ps at SS; 3 to 4 cycles in simulation
     - the same
   * - ``clk`` port registers' skew at SS, worst register
     - 20.5 ps, ``u_dispatch.u_dict.lane_rsp_data[17]`` late
     - 12.2 ps, ``u_reset_sync.u_sync.meta`` early

Record release-3 gave a capture clock about 20 ps after the mean as the cause of the dictionary path's small margin. That clock was indeed late, but on a path from an input port it cost hold, not setup: the margin went to the hold cells that the flow's early port reference and the estimates' later clock put on the path (run top-dict-1).

The registered outputs of ``u_lane1`` came closer to their share than in release-3 and stay inside it. The budget file was derived from run top-dict-1, one layout before this one. The gate-level simulation with cell delays was not run.
