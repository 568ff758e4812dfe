lane-outline-1
==============

The lane at its new outline, 112.32 x 172.8 um (core 110.16 x 170.64 um), from synthesis to GDS and its three timing views, in a working checkout whose lane settings are those of commit 85c2499 (``make lane-ci gds-lane lane-views``, 184 s). It decided the lane's width (plan, Floorplan, Lane).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - The frozen outline, 107.136 x 172.8 um
   * - Floorplan check, cells and macros over the core at global placement
     - 10,210 um2, 54.3%, every check passed
     - 10,221 um2, 57.1%, pending (CI of commit 6a15325)
   * - Decode channel
     - 23.81 um, 14,619 table-loop cells in its region
     - the same
   * - Routed, flow timing at SS
     - setup +9.6 ps, hold +16.1 ps
     -
   * - Routed, flow timing at FF
     - setup +90.8 ps, hold +4.8 ps
     -
   * - Timing views (written one corner a session)
     - SS +13.5 and +15.3 ps, FF +84.0 and +6.8 ps, TT +61.2 and +13.7 ps (setup and hold)
     -
   * - Cells at the end, area without macros
     - 38,462, 5,469 um2 (SLVT 13.7%)
     -
   * - Global route, antennas
     - 1 track over on 1 edge in the last pass, 0 antenna violations
     -

The lane's sign-off came later, in run release-3.
