top-outline-1
=============

Three top layouts on the lane of run lane-outline-1, each from floorplan to GDS with the routed timing reports (``make gds-top route-top`` with a build folder each, about 3 to 4 minutes a layout), made to choose the top's outline (plan, Floorplan, Top). The spines of the frozen outline were first read on the final layout of run release-2: cell area against row area, and routed wire length against track length, in 10.8 um bins (a scratch script, not kept).

.. list-table::
   :header-rows: 1

   * - Layout
     - Outline
     - Die area
     - Global route, edges over adjusted capacity
     - Global route after repair, SS setup / FF hold
     - Routed, SS setup / FF hold
     - Worst setup path when routed
   * - a: spines of 28 and 26 um, north strip 12.96 um, as the frozen outline
     - 505.44 x 576.72 um
     - 291,497 um2
     - 1 to 3
     - +13.9 / +10.6 ps
     - +42.1 / +11.8 ps
     - the parser's length loop
   * - b: spines of 21.6 um, north strip 12.96 um (taken)
     - 498.96 x 570.24 um
     - 284,527 um2
     - 3
     - +16.1 / +10.0 ps
     - +28.6 / +8.9 ps
     - the parser's code builder
   * - c: west spine 19.44 um, south spine 21.6 um, north strip 10.8 um
     - 496.80 x 568.08 um
     - 282,222 um2
     - 14
     - +4.5 / +10.4 ps
     - +2.5 / +12.8 ps
     - the parser's length loop

Slack is the flow's own (OpenSTA on the router's extraction), not sign-off's. All three layouts used the top netlist that the working checkout held from 23 December, synthesized against an earlier lane view: synthesis times the top against the lane's slow view where one exists, and the netlist's stamp did not list that view, so the wider lane did not make it again. The three layouts compare with each other on the same netlist, but their figures are not those of the committed flow. The stamp now lists the view (tools), and the release run, in a clean checkout, synthesized the top against the view of the new lane: 44,544 cells against 44,421, and at global route after repair +6.4 ps of setup at SS and +10.2 ps of hold at FF, 60,914 cells, against +16.1 and +10.0 ps, 59,812 cells, of layout b here (run release-3). Layout b keeps 11.7 ps more setup slack than layout c and a fifth of its overflow, for 2,305 um2; c would have met the die-area goal of 282,778 um2, b exceeds it by 1,749 um2, which is listed in ``signoff/pending``. Layout b's floorplan stage gave the notch from (200.88, 200.88) to (498.96, 570.24), 38.7% of the box, the lanes 10.8 and 5.06 um apart, and 9,297 registers swapped to scan cells. The release run of commit 85c2499 (run release-3) rebuilt layout b from its committed settings.
