budget-2
========

The top rebuilt with its repair holding the lane ports to their budgets (``constraints/dcmp_top_budgets.sdc``, plan, Budgets), in a checkout of commit 9143e76 with the change, on the lane of run lane-signoff-3. ``make route-top`` and ``make gds-top`` made the layout, ``signoff run signoff/dcmp_top.toml --only timing`` gave its netlist and parasitics, and ``make -f tools/checks.mk check-budgets check-flat-timing`` read them with the lane's netlist and parasitics of run lane-signoff-3.

On the top of release 1.0 the registered outputs of ``u_lane1`` used 701.1 ps of their 700 ps share (run checks-3), although flat timing met the path with 127.7 ps. The path leaves the lane's north pins at y 564 um, runs east along the north strip and down the channel beside bay 1, through seven BUFx2 repeaters, to ``u_ports1.mb_done_pos_q[0]`` at (124.4, 208.4) um, where the top's capture clock arrives 73 ps before the lane's. The flow's repair saw only the clock and stopped there. With the budget file read in placement, clock tree and global-route repair, the same check passes:

.. code-block:: text

   PASS port budgets: 6 groups in 4 lanes within their outside shares
   PASS flat timing setup slow WNS: 11.2 ps, TNS 0.0 ps, u_lane0/u_decoder.u_distance.word_copy_length[2]$_DFFE_PP_/QN to u_lane0/u_decoder.literal_tree[0]$_DFF_P_/D
   PASS flat timing hold fast WNS: 10.0 ps, TNS 0.0 ps, u_parser.u_length_loop.group_size[0]$_DFFE_PP_/QN to u_parser.u_length_loop.stop_end[4]$_DFFE_PP_/SI

.. list-table:: Least budget margin at SS over the four lanes (ps)
   :header-rows: 1

   * - Ports
     - checks-3
     - budget-2
   * - ``stg_``, ``tbl_``, ``mb_``, ``out_`` inputs
     - +94.4
     - +141.1
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - -1.1 (``u_lane1``)
     - +81.7 (``u_lane1``)
   * - ``dict_rsp_``, ``scan_in``
     - +96.4
     - +123.3
   * - ``win_rd_``
     - +195.1
     - +214.6
   * - ``win_rsp_``
     - +1.9 (``u_lane0``)
     - +83.2 (``u_lane0``)
   * - ``rst``
     - +253.8
     - +296.0

At FF every group kept at least 295.1 ps. The top's sign-off timing group gave +22.1 ps of setup and +10.0 ps of hold, against +13.7 and +10.1 ps in run top-signoff-4. Global-route repair ended with 59,135 cells. The rest of sign-off, the other project checks and the hand-off were not run on this layout; the release run that follows makes them from the committed files.
