.. Written by flow/checks/port_budgets.py (make check-budgets) from the databases of run mends-1, in run checks-9, and copied here unchanged below this comment.

Lane port budgets as used
=========================

Each lane port group's outside share as the routed design uses it, from flat timing of both levels with their extracted parasitics (``func``, clocks propagated, the top's sign-off run ``build/signoff/dcmp_top``). Times count from the mean clock arrival at the lane's own registers, as the budgets do. For an input the share runs to the data's latest arrival at the first cell inside the lane, and for an output from the lane's driving pin to the capturing register, as 1,034.667 ps less the required time there. The wire between the lane's pin and its first cell counts outside. Each entry gives the share used, the budget's margin and the pin of the worst use. The clock, ``scan_en`` (held by case analysis) and ``scan_out`` (false in ``func``) have no budget.

.. list-table:: Outside shares at SS (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``stg_``, ``tbl_``, ``mb_``, ``out_`` inputs
     - 780
     - 624.6 (+155.4, ``stg_rsp_data[7]``)
     - 667.3 (+112.7, ``stg_rsp_data[99]``)
     - 548.3 (+231.7, ``stg_rsp_data[18]``)
     - 555.1 (+224.9, ``stg_rsp_data[95]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 544.5 (+155.5, ``mb_done_pos[5]``)
     - 588.1 (+111.9, ``mb_done_pos[7]``)
     - 515.9 (+184.1, ``out_data[27]``)
     - 545.8 (+154.2, ``out_status[1]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 581.0 (+219.0, ``dict_rsp_data[42]``)
     - 740.5 (+59.5, ``dict_rsp_data[42]``)
     - 526.0 (+274.0, ``scan_in[0]``)
     - 653.1 (+146.9, ``dict_rsp_last``)
   * - ``win_rd_``
     - 850
     - 523.5 (+326.5, ``win_rd_addr[9]``)
     - 334.9 (+515.1, ``win_rd_addr[4]``)
     - 579.9 (+270.1, ``win_rd_valid``)
     - 564.6 (+285.4, ``win_rd_addr[7]``)
   * - ``win_rsp_``
     - 880
     - 755.6 (+124.4, ``win_rsp_err``)
     - 779.4 (+100.6, ``win_rsp_err``)
     - 762.7 (+117.3, ``win_rsp_err``)
     - 725.9 (+154.1, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 239.0 (+261.0, ``rst``)
     - 226.0 (+274.0, ``rst``)
     - 179.0 (+321.0, ``rst``)
     - 251.6 (+248.4, ``rst``)

.. list-table:: Outside shares at FF (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``stg_``, ``tbl_``, ``mb_``, ``out_`` inputs
     - 780
     - 356.1 (+423.9, ``stg_rsp_data[7]``)
     - 379.6 (+400.4, ``stg_rsp_data[99]``)
     - 302.1 (+477.9, ``stg_rsp_data[18]``)
     - 305.7 (+474.3, ``stg_rsp_data[43]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 271.3 (+428.7, ``mb_done_pos[5]``)
     - 346.3 (+353.7, ``mb_done_pos[7]``)
     - 235.6 (+464.4, ``out_data[27]``)
     - 295.9 (+404.1, ``dict_req_data[13]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 447.6 (+352.4, ``scan_in[3]``)
     - 547.6 (+252.4, ``scan_in[2]``)
     - 424.3 (+375.7, ``scan_in[3]``)
     - 442.0 (+358.0, ``scan_in[2]``)
   * - ``win_rd_``
     - 850
     - 287.3 (+562.7, ``win_rd_addr[2]``)
     - 220.6 (+629.4, ``win_rd_addr[4]``)
     - 293.9 (+556.1, ``win_rd_addr[0]``)
     - 305.1 (+544.9, ``win_rd_addr[0]``)
   * - ``win_rsp_``
     - 880
     - 543.7 (+336.3, ``win_rsp_err``)
     - 533.8 (+346.2, ``win_rsp_err``)
     - 553.8 (+326.2, ``win_rsp_err``)
     - 531.5 (+348.5, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 122.6 (+377.4, ``rst``)
     - 94.4 (+405.6, ``rst``)
     - 106.0 (+394.0, ``rst``)
     - 133.7 (+366.3, ``rst``)
