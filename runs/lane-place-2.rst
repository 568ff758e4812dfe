lane-place-2
============

The lane's window-edge pins were reordered so that each ``win_rd_`` pin stands level with the bank address pin it meets and each ``win_rsp_`` pin with its read data pin, in all four placements (``flow/lane/pins.tcl``, commit 3be2f64). Same netlist as lane-place-1.

.. list-table::
   :header-rows: 1

   * - 
     - lane-place-1
     - lane-place-2
   * - Setup at SS (ps)
     - +59.6
     - +47.6
   * - Hold (ps)
     - +15.8
     - +16.2
   * - Area of cells and macros (um2)
     - 10,052
     - 10,041

The lane's worst paths are now its ``win_rd_addr`` output registers, which sit 65 to 80 um below their pins, beside the copy engine. The top gains far more (top-place-1).
