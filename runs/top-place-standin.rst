top-place-standin
=================

The top was floorplanned on its L-shaped die (453.60 x 576.72 um bounding box, notch from (190.08, 207.36) to (453.60, 576.72)) and placed with repair, with a stand-in lane view of the planned size (95.04 x 172.8 um, pins copied from the lane's pin script, invented timing). The netlist was that of top-synth-1. All figures are estimates.

Setup WNS at SS was -74.9 ps with 3,149 failing endpoints, 3,135 of them inside the parser, which synthesis already estimated 372 ps short in this netlist. Outside the parser, the bays' ECC flags to the register block's counters reached -20.0 ps over 300 to 400 um, and the parser's result to the rings' base pointers -16.2 ps.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - Kept
   * - first run, south spine 24 um
     - -68.7
     - 
   * - parser held in the elbow by a region
     - -158.9
     - no
   * - higher repair effort
     - -68.7
     - no
   * - south spine 26 um (global route overflow 28 to 14 edges)
     - -80.9
     - yes
   * - regions for the register block, dispatch and parser
     - -176.1
     - no
   * - clocks moved to the east end of the south edge
     - -74.9
     - yes

Holding the parser in the elbow made its own paths longer, so only the bays keep regions. The window buses measured 139 to 316 um from lane pin to macro pin, with the lanes' present pin order. The real lane is 107.136 um wide, so the floorplan is being derived from the lane's view rather than from fixed coordinates. Not run: clock tree, routing, IR drop.
