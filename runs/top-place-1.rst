top-place-1
===========

The top was floorplanned from the lane's abstract and placed with the lane's timing views from its placement (``make lane-views``, ``make place-top``; top netlist of commit 0191d0f, 61,939 cells; lane of commit b6ac6f5). The views rest on the placed lane with ideal clocks and estimated wires, so every figure here is an estimate.

The outline is an L of 490.32 x 576.72 um with the notch from (203.04, 207.36), 37.5% of the bounding box. The window read buses became much shorter once the lane's pins faced the bank pins they meet:

.. list-table::
   :header-rows: 1

   * - Bus
     - top-place-standin
     - top-place-1, lanes 0 / 1 / 2 / 3
   * - ``win_rd_addr``, longest (um)
     - 162 to 316
     - 52.9 / 58.9 / 49.6 / 83.9
   * - ``win_rsp_data``, longest (um)
     - 162 to 183
     - 157.8 / 142.3 / 147.7 / 150.9

Setup at SS: WNS -25.9 ps, TNS -139.3 ps, 13 failing endpoints (top-place-standin: -74.9 ps and 3,149 endpoints, with an older parser). Twelve are in the parser::

    -25.9  u_parser.u_builder.buffer_length[3] -> emit_address[8]
    -20.5  u_parser.u_length_loop.group_size[2] -> error_pending
    -14.0  u_parser.u_builder.setup_length[2] -> setup_pool[15]
     -9.9  scan_in[8] -> u_lane1/scan_in[0]

The last one comes from the lane view's setup check on ``scan_in``, which the stream budget on the scan inputs missed. scan_in carries no data in func, so its budget is now a nominal 300 ps (commit 115d78f). Fast-corner setup: +119.7 ps. Hold before the clock tree: -19.9 ps at SS and -16.0 ps at FF, at dispatch's dictionary-response registers and the register block's write address. Sign-off's early run on the placed DEF passes lock, placement (taps on 74,044 cells), constrained, exceptions and sdc. Not run: clock tree, routing, IR drop.
