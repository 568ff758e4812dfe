budget-1
========

Flat timing and the port budget check on both levels rebuilt from commit 0cdd1a4 (``make gds-lane lane-views``, ``make route-top``), with netlists and parasitics from sign-off's timing group alone (``signoff run ... --only timing`` at each level, in folders of their own). The rebuilt layouts gave the same port figures as run checks-2 to the tenth of a picosecond.

The check failed on the plan's first budgets:

.. code-block:: text

   FAIL port budgets: over budget: u_lane1 ``stg_``, ``tbl_``, ``mb_``, ``dict_req_``, ``out_`` at SS:
   755.8 ps of 700; u_lane1 ``win_rsp_`` at SS: 865.9 ps of 850; u_lane3 ... at SS: 711.7 ps of 700

The worst staging path to ``u_lane1`` starts at the top's port register ``u_ports1.stg_rsp_data[45]``, clocked at 453.7 ps against 401.1 ps for the mean of the lane's registers. It stands at (32.3, 199.3) um, south of ``u_lane0`` and north of the staging macros, and the pin is on the north edge of ``u_lane1`` at (42.1, 563.7) um. The path runs through an inverter and nine BUFx2 repeaters (57 to 72 ps each, slews up to 92 ps) along the spine. It met flat timing with 99.7 ps of slack. The worst pair path leaves bay 1's even macro (clock at 441.5 ps, 240 ps clock-to-output), and the SEC-DED corrector takes 528 ps of it. It met flat timing with 74.3 ps.

.. code-block:: text

   453.7 ^ u_ports1.stg_rsp_data[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   558.3 v u_ports1.stg_rsp_data[45]$_DFF_P_/QN
   ...   nine BUFx2 repeaters
  1206.8 ^ u_lane1/input285/Y (BUFx2_ASAP7_75t_R)
  1279.6 ^ u_lane1/stg_rsp_data_q[45]$_DFF_P_/D          slack 99.7 (MET)

The lane alone, on the same netlist and parasitics at SS, had this setup slack at its ports under the first budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slack (ps)
   * - registered inputs (``stg_``, ``tbl_``, ``mb_``, ``out_``)
     - 161.2, 130.3, 143.0, 165.9
   * - registered outputs (``stg_``, ``mb_``, ``dict_req_``, ``out_``)
     - 114.7, 102.3, 89.6, 122.7
   * - ``dict_rsp_``, ``scan_in``
     - 62.2, 48.7
   * - ``win_rd_``, ``win_rsp_``
     - 43.2, 66.5
   * - ``rst``
     - 98.3

The registered inputs were moved to 780 ps outside and the pair to 880 ps (plan, Budgets), since a registered input needs only its port register and wire inside the lane. The outputs keep 700 ps, because ``dict_req_`` had less than 100 ps to give. With the new table the check passes on the same run, with 24.2 ps to spare for the staging data and 14.1 ps for the pair of ``u_lane1``. The lane's layout and views must be made again under the new constraints, and the check then run on the final layouts.

Left open: the top's spine repeaters are BUFx2 cells placed by slew repair, which a stronger repeater choice could shorten, and the bay's clock arrives 40 ps after the lane's. Neither was changed.
