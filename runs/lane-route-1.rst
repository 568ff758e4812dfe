lane-route-1
============

The lane was taken through the clock tree, routing and GDS (``make route-lane``, ``make gds-lane``, lane RTL of the afternoon before commit cdba43d) and given its first whole sign-off run (``signoff run signoff/dcmp_lane.toml``, out folder lane-whole). The SRAM clock pins were kept off the tree builder's macro tree and hung on the register tree after it, and the SDC was sourced again after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (sign-off)
     - +5.7 ps
   * - Hold slack (sign-off)
     - +8.2 ps
   * - Clock latency, skew
     - 180 ps, 19.5 ps
   * - Router violations
     - 0
   * - Placed cells, utilization
     - 35,928, 68.9%

Passed: lock, design, size, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions. Failed: equiv and rtl (the RTL had changed after this layout: the slice-write fixes of cdba43d and the credit count of c810809), and bench, coverage, mutants, gatesim, power, ir and record could not run in that configuration. The lane is to be rebuilt from the present RTL and run again; the top is not routed.
