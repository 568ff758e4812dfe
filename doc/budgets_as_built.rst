.. Written by flow/checks/port_budgets.py (make check-budgets) from the databases of run release-1, in run checks-3, and copied here unchanged below this comment.

Lane port budgets as used
=========================

Each lane port group's outside share as the routed design uses it, from flat timing of both levels with their extracted parasitics (``func``, clocks propagated, the top's sign-off run ``top-signoff-4``). Times count from the mean clock arrival at the lane's own registers, as the budgets do. For an input the share runs to the data's latest arrival at the first cell inside the lane, and for an output from the lane's driving pin to the capturing register, as 1,034.667 ps less the required time there. The wire between the lane's pin and its first cell counts outside. Each entry gives the share used, the budget's margin and the pin of the worst use. The clock, ``scan_en`` (held by case analysis) and ``scan_out`` (false in ``func``) have no budget.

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
     - 685.6 (+94.4, ``stg_rsp_data[55]``)
     - 680.7 (+99.3, ``stg_rsp_data[8]``)
     - 617.0 (+163.0, ``stg_rsp_data[17]``)
     - 680.3 (+99.7, ``stg_rsp_data[126]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 520.7 (+179.3, ``mb_done_pos[14]``)
     - 701.1 (-1.1, ``mb_done_pos[0]``)
     - 664.1 (+35.9, ``out_data[8]``)
     - 600.2 (+99.8, ``out_valid``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 611.7 (+188.3, ``dict_rsp_data[24]``)
     - 703.6 (+96.4, ``dict_rsp_data[15]``)
     - 439.4 (+360.6, ``scan_in[2]``)
     - 680.5 (+119.5, ``dict_rsp_data[37]``)
   * - ``win_rd_``
     - 850
     - 495.4 (+354.6, ``win_rd_addr[8]``)
     - 542.7 (+307.3, ``win_rd_valid``)
     - 589.5 (+260.5, ``win_rd_addr[4]``)
     - 654.9 (+195.1, ``win_rd_addr[3]``)
   * - ``win_rsp_``
     - 880
     - 878.1 (+1.9, ``win_rsp_err``)
     - 819.3 (+60.7, ``win_rsp_err``)
     - 857.2 (+22.8, ``win_rsp_err``)
     - 817.4 (+62.6, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 167.8 (+332.2, ``rst``)
     - 198.4 (+301.6, ``rst``)
     - 165.7 (+334.3, ``rst``)
     - 246.2 (+253.8, ``rst``)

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
     - 334.0 (+446.0, ``stg_rsp_data[1]``)
     - 358.5 (+421.5, ``stg_rsp_data[1]``)
     - 322.0 (+458.0, ``stg_rsp_data[27]``)
     - 384.8 (+395.2, ``stg_rsp_data[126]``)
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 276.8 (+423.2, ``mb_done_pos[9]``)
     - 393.3 (+306.7, ``stg_req_addr[7]``)
     - 300.5 (+399.5, ``out_data[8]``)
     - 300.4 (+399.6, ``out_status[0]``)
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 433.9 (+366.1, ``scan_in[1]``)
     - 503.4 (+296.6, ``scan_in[1]``)
     - 381.2 (+418.8, ``scan_in[2]``)
     - 419.5 (+380.5, ``scan_in[1]``)
   * - ``win_rd_``
     - 850
     - 278.5 (+571.5, ``win_rd_addr[8]``)
     - 297.1 (+552.9, ``win_rd_addr[8]``)
     - 314.8 (+535.2, ``win_rd_addr[4]``)
     - 333.6 (+516.4, ``win_rd_addr[3]``)
   * - ``win_rsp_``
     - 880
     - 586.6 (+293.4, ``win_rsp_err``)
     - 548.6 (+331.4, ``win_rsp_err``)
     - 579.2 (+300.8, ``win_rsp_err``)
     - 571.2 (+308.8, ``win_rsp_err``)
   * - ``rst``
     - 500
     - 82.3 (+417.7, ``rst``)
     - 83.7 (+416.3, ``rst``)
     - 89.0 (+411.0, ``rst``)
     - 127.6 (+372.4, ``rst``)
