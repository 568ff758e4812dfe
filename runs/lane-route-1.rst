lane-route-1
============

The lane was taken through the clock tree, routing and GDS (``make route-lane``, ``make gds-lane``, lane RTL of commit c810809, layout built from f0e606f) and given its first whole sign-off run (``signoff run signoff/dcmp_lane.toml``, out folder lane-whole). The SRAM clock pins were kept off the tree builder's macro tree and hung on the register tree after it, and the SDC was sourced again after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (sign-off)
     - +10.3 ps
   * - Hold slack (sign-off)
     - +4.4 ps
   * - Clock latency, skew
     - 180 ps, 16.3 ps
   * - Router violations
     - 0
   * - Placed cells, utilization
     - 35,877, 69.0%

Passed: lock, design, size, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions. The tables of a column had to stand 0.48 um apart, because the router could not reach a table's first read-data pin past an abutting table (9 violations before, 0 after). Global routing keeps 30% of M2, 5% of M3 and M5 and 25% of M4 and M6 back, which removed the vertical overflow in the decode channel.

The run was OPEN on bench, coverage, mutants, gatesim, equiv, rtl, power, ir and record. The bench did not build, because the lane's configuration lacked the top's memory models, and equiv and rtl failed because the scan insertion was not declared. Both are now in signoff/dcmp_lane.toml. A scratch run with those lines passed bench, equiv and rtl, gave 51.1 mW and an IR drop of 0.41% against 0.5%, and left coverage (branches 88.8% against 90%), mutants (83.3% against 85%) and gatesim (an assertion in the top's ring reader under a random start) open. The top is not routed.
