lane-fix-1
==========

The lane laid out from the RTL with the fixes of rows T1 and T2 of the design review (the abort taken only with no End pending, and the literal context taken from the word's own last bytes), to see what the change costs before the release that carries it. ``make gds-lane lane-views`` ran in a checkout of the fix's branch at commit 42917cd, and ``signoff run signoff/dcmp_lane.toml --only timing`` timed it. The top was not laid out on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-6 (release 1.2)
     - lane-fix-1
   * - Cells at synthesis, registers
     - 34,212, 6,334
     - 34,252, 6,334
   * - Cells at the end, cell area
     - 38,462, 5,469.4 um2
     - 39,716, 5,580.3 um2
   * - SLVT share
     - 13.7%
     - 19.1%
   * - Setup at SS, hold at FF (sign-off timing group)
     - +13.9 and +6.7 ps
     - +22.8 and +6.3 ps
   * - Electrical group
     - passed
     - failed: ``win_rsp_data[39]`` meets its register with no buffer between

The change itself adds 40 cells at synthesis (a 4-bit count with each dictionary request and its copy in the port, less the parity bit of the command queue). The 1,254 cells more at the end and the higher SLVT share come from the layout's repair, which took another course on the new netlist. The electrical miss is the layout's too: on this run the repair left the input register of ``win_rsp_data[39]`` driven straight from its pin. It was not mended here, and the release that carries the fix must lay the lane out clean. The rest of sign-off and the top were not run on this layout.
