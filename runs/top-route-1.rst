top-route-1
===========

The top was taken through scan, its clock trees, routing, fill and GDS with the routed lane's views (``make route-top``, ``make gds-top``), and three partial sign-off runs were made on the results: top-try1 (``--only timing,layout,logic,lvs``), top-try2 (``--only timing,layout,logic``) and top-drc (``--only drc``).

The top's registers are swapped to scan cells after the floorplan and stitched after a first placement into chains of 3,055, 3,056 and 3,056 registers on clk and 81 on lite_clk. Each lane has a clock feed of its own from the clk port, padded so that the lane's flops (the pin arrival plus the inner latency of its view, 172 ps at SS and 105 ps at FF) meet the mean arrival of the top's registers. The SRAM clock pins hang on the register tree, and lite_clk is padded to the clk registers it exchanges data with. After routing, an ECO stage sets the pads again from extracted wires.

Top-try1 found three faults. The lane feed buffers had the names of their own nets, so the netlist reader refused the final netlist (rtl, structure, crossings, equiv, power and ir could not run) and the extractor left 15 clock nets without parasitics. With the lane clocks taken as unloaded, slack read -2.2 ps for setup and -16.4 ps for hold at FF. And 343 ports met logic with no buffer. The nets were renamed and every switching port got a buffer. Top-try2 then passed slack, parasitics, electrical, clocks and routing, and failed on three items that the design and the configuration had to fix.

.. list-table::
   :header-rows: 1

   * - Item
     - top-try1
     - top-try2
     - Fix
   * - setup at SS (sign-off)
     - -2.2 ps
     - +10.9 ps
     - feed net names
   * - hold (sign-off)
     - -16.4 ps at FF
     - +10.2 ps
     - feed net names
   * - port buffers
     - 343 ports without
     - 0
     - buffer_ports at placement
   * - rtl
     - not run
     - 28 registers differ
     - the parser's row read bounded in every state
   * - structure
     - not run
     - 5 constant outputs, 30 unread inputs
     - listed with the interface's reasons
   * - crossings
     - not run
     - 1,267 unlisted
     - clk and lite_clk declared related, reset entries

The flow's own final timing, on the committed RTL, reads setup +7.2 ps at SS and hold +11.4 ps at FF. The route ends with no violation on M2 to M7, and the fill holds 1.63 million cells, which makes each sign-off check that reads every instance slow (placement took 16 minutes).
