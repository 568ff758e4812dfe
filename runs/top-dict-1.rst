top-dict-1
==========

The top's worst setup path in release 1.1 ran from the ``dict_rsp_`` pins into ``u_dispatch.u_dict.lane_rsp_data`` (+8.4 ps at SS, run top-signoff-6). This run read that path on the release's own layout and parasitics, found its cause in the flow, and laid the top out again from the release's clock-tree database with the fix (commit ebd7a16, ``make gds-top route-top`` in the working checkout, same netlist and lane as release-3). ``signoff run signoff/dcmp_top.toml --only timing`` timed it, and ``make -f tools/checks.mk check-budgets check-flat-timing`` read it with the lane of run lane-signoff-5.

The register bank stands beside its pins: ``lane_rsp_data[58]`` is at (224.7, 199.0) um, under the notch's south edge, and its input buffer beside it. Of the 532 ps between pin and register at SS, 470 ps were hold cells, six hold buffers and the input buffer sized to a hold cell, added at three stages (two after the clock tree, three at global route, one in the routed repair):

.. code-block:: text

   853.6 v dict_rsp_data[58] (in)                   input external delay 430 ps from the mean arrival
   914.8 v input59/Y (HB2xp67_ASAP7_75t_R)
   993.8 v hold18017/Y (HB3xp67_ASAP7_75t_R)
   ...     hold18018, hold22329, hold22330, hold22331
  1389.0 v hold24160/Y (HB2xp67_ASAP7_75t_R)         slack +9.5 (this run's own STA)

At FF the same path had 122.9 ps of hold slack where none was needed, so the buffers were not wanted by the final layout. The port's constraints count its delays from the register whose clock arrives nearest the mean (the ``at_mean_arrival`` helper of the constraints). The global-route and routed-repair stages read the constraints straight after loading the database, before any wire was priced, and on a database without wires that register was ``u_ring3.u_sram.u_macro/clk``, an SRAM clock pin. With the wires priced it arrived 17.8 ps (FF) and 23.9 ps (SS) before the mean at global route, and 8.2 and 11.3 ps before it on the final extraction. The bank's own clock was estimated 38.3 ps (FF) after the mean at global route, and is 19.5 ps after it on the extracted wires. So global-route repair saw a hold miss of 45 ps that the routed design does not have, and every input port was timed against a launch 18 to 24 ps too early at that stage (hold pessimistic, setup optimistic), and every output the other way.

Record release-3 named a capture clock about 20 ps late as the cause. That lateness is real, but it costs hold on an input port with no minimum outside delay, not setup. The setup was lost to the hold cells that the early reference and the late estimate put on the path.

The fix reads the constraints after the first global-route estimate, and again after extraction before the routed repair, so the reference register is chosen on that stage's wires. The clock-tree stage already did so.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6 (release-3)
     - top-dict-1
   * - Top setup at SS, worst path
     - +8.4 ps, ``dict_rsp_data[58]`` to ``lane_rsp_data[58]``
     - +39.1 ps, ``u_regs.uncorrectable[65]`` to ``u_regs.uncorrectable[95]``
   * - Worst ``dict_rsp_`` input, setup at SS and hold at FF
     - +8.4 and +81.3 ps
     - +154.7 and +42.5 ps
   * - Top hold at FF, worst path
     - +13.3 ps
     - +13.2 ps, a scan input of ``u_parser.u_length_loop.table_length[2][2]``
   * - Global route: endpoints failing hold at FF before repair, cells after repair
     - 497, 60,914
     - 383, 59,978
   * - Flat setup (SS) and hold (FF)
     - +2.8 and +10.1 ps
     - +13.9 ps (``u_lane2/u_decoder.literal_tree[0]``) and +10.1 ps
   * - Port budgets
     - every group within its share
     - every group within its share, least +90.7 ps (``u_lane1`` registered outputs)

The top's hold at FF fell 0.1 ps under release-3's. The port budget file was derived again from this run's flat timing (run top-dict-2 lays the top out with it). The rest of sign-off, the project's other checks and the hand-off were not run on this layout.
