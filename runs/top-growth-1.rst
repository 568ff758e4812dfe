top-growth-1
============

The top grew from 44,399 cells at synthesis to 63,255 placed cells without fill and taps on the layout that run top-signoff-1 read (the 60,535 of run top-route-1 was counted before the routed repair). ``make route-top growth-top`` counts the cells added since synthesis by kind and cause from the final database (``flow/top/cell_growth.tcl``), and fails on any instance that it cannot place in a class. Run topphys-base rebuilt that layout from the committed scripts and matched it cell for cell. Run topphys-final is the same RTL with the changes below (commit 3a7bc1b).

.. list-table:: Cells added since synthesis
   :header-rows: 1

   * - Kind and cause
     - topphys-base
     - topphys-final
   * - Hold buffers
     - 5,804
     - 2,439
   * - of them on scan shift paths
     - 1,389
     - 744
   * - of them in the top's logic
     - 2,196
     - 575
   * - of them at SRAM pins
     - 949
     - 685
   * - of them at the top's ports
     - 599
     - 208
   * - of them on lane buses
     - 671
     - 227
   * - Setup repair buffers (2,324 and 2,316 on the lane buses, 502 and 486 in the scan-enable tree)
     - 5,616
     - 5,585
   * - Slew, load and length repair buffers (3,302 and 3,259 on the lane buses)
     - 6,031
     - 6,015
   * - Port buffers
     - 640
     - 636
   * - Clock trees, lane feeds and pads
     - 508
     - 519
   * - Logic rebuilt by repair, less the 990 and 906 synthesized cells it replaced
     - 1,245
     - 1,209
   * - Tie cells
     - 2
     - 2
   * - Placed cells without fill and taps
     - 63,255
     - 59,898

Scan adds no cells of its own, since its 9,248 flip-flops are swapped in place; it costs the scan-enable tree and the hold buffers of the shift paths. The tree builder spent up to 30 ps of skew on setup, and hold repair paid for it in buffers on short paths. A skew bound of 15 ps, the kit's hold buffers (one HB4xp67 delays about as much as three BUFx2 at FF) and hold repair ahead of setup repair at global route took the hold buffers from 5,804 to 3,126 and then 2,439. With the bound alone, the setup repair at global route was taken back whole because it cost hold slack, which left the lane buses 195 ps short until the routed repair.

The repair buffers on the lane buses (about 5,600) stay. About 4,400 of them come from the repair of nets into or over the lanes, which no sign-off limit asks for and which the flow found no setting to turn off. Moving the lane buses to M4 to M7 gave more cells and 279 congested edges, and that run was stopped. A lower hold margin of 4 ps saved only 468 buffers and was not taken.

.. list-table:: Timing of the two layouts
   :header-rows: 1

   * - Figure
     - topphys-base
     - topphys-final
   * - Sign-off slack check, setup and hold at SS
     - +17.9, +30.4 ps
     - +25.3, +30.6 ps
   * - Sign-off slack check, setup and hold at FF
     - +263.4, +12.3 ps
     - +251.4, +12.4 ps

The sign-off figures of topphys-final come from ``signoff run --only slack,electrical`` (both passed) and ``--only grid,placement`` (passed). The whole run, drc and lvs were not run on that layout. The fill of topphys-final holds 129,580 decap cells and 406,511 plain fillers, where the earlier layout had 1,619,636 plain fillers.
