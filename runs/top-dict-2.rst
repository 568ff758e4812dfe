top-dict-2
==========

The top laid out again from placement with the port budget file derived from run top-dict-1 (``flow/checks/derive_budgets.py``: 183, 174, 139, 60, 96 and 104 ps of tightening), in the working checkout with the same netlist and lane. Three settings of the routed repair were tried on the same routed database, each read with the flow's own timing on extracted wires. The last was timed by ``signoff run signoff/dcmp_top.toml --only timing`` and read by ``make -f tools/checks.mk check-budgets check-flat-timing`` with the lane of run lane-signoff-5.

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Hold buffers it added
     - Flow's setup at SS
     - Flow's hold at FF
   * - a: hold margin 15 ps, no setup margin
     - 1,220
     - -5.7 ps
     - +17.9 ps
   * - b: hold margin 10 ps, no setup margin (as before)
     - 267
     - -5.7 ps
     - +12.6 ps
   * - c: hold margin 12 ps, setup margin 25 ps
     - 547
     - +34.9 ps
     - +14.5 ps

Before the routed repair the layout had +43.1 ps of setup and +2.7 ps of hold by the repair's own extraction. In a and b, hold repair sized a setup repeater on the path from ``u_ports3.out_data_q[6]`` into ``u_bay3.queue_word[0][72]`` down to a hold cell (HB1xp67, 110 ps into 13.7 fF), and the repair kept the result at +0.6 ps by its own extraction, which the final extraction priced at -5.7 ps. With a setup margin the repair mended that path in a second round (+40.1 ps by its own extraction), so setting c, which aims for the margins that the release holds at sign-off with a little in hand, went into the flow (commit ac05f0d).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6 (release-3)
     - top-dict-2 (c)
   * - Top setup at SS (sign-off timing group)
     - +8.4 ps, ``dict_rsp_data[58]``
     - +53.1 ps, ``u_parser.u_length_loop.group_symbol[0][3]`` to ``stop_end[2]``
   * - Top hold at FF
     - +13.3 ps
     - +14.0 ps, a scan input of ``u_parser.u_length_loop.table_length[2][2]``
   * - ``dict_rsp_data[58]``: hold cells, pin to register at SS, setup slack
     - 7, 532 ps, +8.4 ps
     - 3, 226 ps, +301.1 ps
   * - Worst ``dict_rsp_`` input, setup at SS and hold at FF
     - +8.4 and +81.3 ps
     - +301.8 and +25.8 ps
   * - Flat setup (SS) and hold (SS, FF)
     - +2.8, +25.9, +10.1 ps
     - +13.9 (``u_lane0/u_decoder.literal_tree[0]``), +25.9, +10.1 ps
   * - Least port-budget margin at SS
     - +63.7 ps (``u_lane1`` registered outputs)
     - +25.5 ps (``u_lane1``, ``mb_done_pos[1]``)

Every port group kept its share in every lane. The registered outputs of ``u_lane1`` came closer to their share than in release-3, although their tightening changed by 1 ps, so the placement rather than the file moved them. Derived again from this layout the file would hold 146 ps for ``dict_rsp_`` and ``scan_in`` and 98 and 106 ps for ``win_rsp_`` and ``rst``, within 7 ps of the one used, and it was left as derived from top-dict-1. Flat setup is now set inside the lane (+13.9 ps, the same path as the lane's own sign-off), so the top no longer decides it. The rest of sign-off was made by the release run that follows.
