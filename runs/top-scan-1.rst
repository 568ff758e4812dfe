top-scan-1
==========

Both levels laid out from the RTL with the fixes of rows T1 and T2, to mend the lane's missing pin buffer of run lane-fix-1 and to see the top on the fixed lane before release 1.3. Each layout was timed by ``signoff run ... --only timing`` with an ``--out`` of its own. The lane's layout and the last top layout are those that the release builds again from the same files.

The lane ran ``make gds-lane lane-views`` with the global-route hook that keeps each signal input's single buffer or inverter (348 of them) through the repairs after global routing. The electrical group then passed, with setup +22.4 ps at SS and hold +10.2 ps at FF.

The top ran ``make gds-top route-top`` four times on that lane. The first layout failed the electrical group on the scan enable tree::

    fail slew/func/SS: 51 pins over; worst u_parser.list_data[1][1]$_DFFE_PP_/SE 0.3485 ns (at most 0.32)

Placement's repair, which sees the tree through ``-case_ports``, had given the last buffer before 28 scan enables a BUFx8. The electrical repair after global routing sized it to BUFx2. A probe of that stage on the same database showed the repair there sizing it to x2 with or without ``-case_ports``, so on global-route estimates it saw no slew miss. The second layout, with ``-case_ports`` at global routing alone, kept the x2, as read from its database, and was not timed. The third kept the tree's 441 buffers at placement's sizes, and 21 pins stayed over by up to 4 ps, since placement had sized them on its shorter wire estimates. The fourth repairs the tree at placement 15% under the limit and keeps those sizes, and its electrical group passed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells at the end
     - Setup at SS
     - Hold at FF
     - Electrical
   * - Release 1.2 (top-signoff-7)
     - 60,525 placed (sign-off's count)
     - +53.1 ps
     - +14.0 ps
     - passed
   * - 1, as release 1.2's flow
     - 61,491
     - +29.1 ps
     - +14.4 ps
     - 51 scan enables over
   * - 3, the tree kept at placement's sizes
     - 59,658
     - +33.4 ps
     - +15.1 ps
     - 21 scan enables over
   * - 4, the tree repaired 15% under the limit and kept
     - 60,900
     - +34.8 ps
     - +14.4 ps
     - passed

Setup fell by about 20 ps from release 1.2. The top's netlist was synthesized again against the new lane's views, and the layout took another course. The project's budget and flat-timing checks ran on the first layout (all passed) and not on the fourth, which the release checks.
