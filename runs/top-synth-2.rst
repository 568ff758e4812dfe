top-synth-2
===========

The top was synthesized again after the size work (``make synth-top``, commit c810809), with the lane as a black box: 44,158 cells and 9,248 registers, against 63,656 and 15,202 in top-synth-1, and under sign-off's ceiling of 51,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - top-synth-1
     - top-synth-2
   * - Header parser
     - 27,600
     - 17,578
   * - Output merge
     - 14,400
     - 9,861
   * - Staging rings
     - 7,600
     - 2,297
   * - Ingress and ring reader
     - 1,800
     - 751

The parser's code-length store (7,613 cells, 2,816 registers) is gone: each complex code is read twice from the ring, which keeps a header until its parse ends, and the header work fell from 32,047 to 30,046 cycles for the workload's eight headers. Output merge keeps 8 transfers per lane, so the lanes now start with 8 credits, and each ring lists up to eight object ends instead of 256 last flags. The synthesis estimate still meets 1066.667 ps. SLVT cells are 5.8%. The m_axis port now comes from the lane select with about 37 ps of estimated slack, against about 312 ps from a register before, which the top's layout must watch.
