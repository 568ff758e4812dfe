release-3
=========

Release 1.1: ``make release`` as one command in a clean checkout of commit 85c2499 with a build folder of its own, 10:28:18 to 12:49:45 UTC, 8,487 s, in the Makefile's order (lane sign-off then lane release run beside the top's layout, top sign-off alone, top release run beside the checks and the hand-off). No part was stopped by the machine's memory. It ended ``release: failed: release-top``, on the two listed goals alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Lane layout and views
     - 262 s
     - built
   * - Top layout, beside the lane's runs
     - 377 s
     - built
   * - Lane sign-off, recorded (run lane-signoff-5)
     - 1,361 s
     - SIGNOFF PASS, 26 passed
   * - Lane release run (run lane-release-3)
     - 1,230 s
     - SIGNOFF PASS, 27 passed
   * - Top sign-off, recorded (run top-signoff-6)
     - 2,647 s
     - SIGNOFF OPEN, 27 passed, open: goals (workload rate and die area, both in ``signoff/pending``)
   * - Top release run (run top-release-3)
     - 2,401 s
     - SIGNOFF FAIL, 28 passed, failed: goals (the same two)
   * - Project checks (run checks-5)
     - 2,321 s
     - every check passed
   * - Hand-off (run handoff-3)
     - 666 s
     - built and read back

.. list-table:: Against release-2 (commit b9ac5c9)
   :header-rows: 1

   * - Figure
     - release-2
     - release-3
   * - Lane outline, utilization at the start and at the end
     - 107.136 x 172.8 um, 57.1%, 56.4%
     - 112.32 x 172.8 um, 54.3%, 53.7%
   * - Top bounding box, die area, notch share
     - 490.32 x 576.72 um, 282,777 um2, 37.5%
     - 498.96 x 570.24 um, 284,527 um2, 38.7%
   * - Channels
     - 10.8 and 5.06 um
     - 10.8 and 5.06 um
   * - Lane sign-off setup (SS) and hold
     - +11.2 and +7.1 ps
     - +13.9 and +6.7 ps
   * - Top sign-off setup (SS) and hold (FF)
     - +22.1 and +10.0 ps
     - +8.4 and +13.3 ps
   * - Flat setup (SS), hold (SS, FF)
     - +11.2, +27.0, +10.0 ps
     - +2.8, +25.9, +10.1 ps
   * - Port budgets
     - every group within its share, least +81.7 ps at SS
     - every group within its share
   * - IR drop: lane, top, sum (VDD)
     - 0.41%, 2.19%, 2.59%
     - 0.41%, 2.20%, 2.61%
   * - Cells: lane synthesis and end, top synthesis and placed
     - 34,212 and 38,789, 44,358 and 59,136
     - 34,212 and 38,462, 44,544 and 61,076
   * - Power (TT, workload): lane, top
     - 52.28 mW, 318.06 mW
     - 52.37 mW, 318.48 mW
   * - Decap cells and capacitance (TT)
     - 129,209, 435.7 pF
     - 123,718, 407.9 pF
   * - SLVT share flat
     - 16.2%
     - 14.2%

The worst setup path of the top and of flat timing is now the ``dict_rsp_`` input into the dispatch's response register (``u_dispatch.u_dict.lane_rsp_data``), whose clock arrives about 20 ps after the mean of the port registers; its pins moved with the notch's inner corner. Its least port-budget margin was not read out of ``doc/budgets_as_built.rst`` into this record. Decap figures are from ``flow/top/decap_capacitance.py`` on each run's fill counts.
