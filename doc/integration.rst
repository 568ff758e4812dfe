Integration
===========

``dcmp_top`` is placed in the chip as one hard block in ASAP7, clocked at 937.5 MHz. Its die is an L, and the notch at the north-east corner is left to the dictionary and transform unit, which meets the block on the notch's two inner edges. The block contains the four lanes, the 40 SRAMs and the top's logic. From the chip it needs its supply on M9, the clocks ``clk`` and ``lite_clk``, the resets ``rst_n`` and ``lite_rst_n``, and the port timing given below.

The block as described here is the routed top of run top-signoff-10, whose whole sign-off run ended SIGNOFF OPEN on one listed goal alone, the workload rate, with the lane inside it signed off (run lane-signoff-9), both laid out at commit c332e46 in run mends-1. Both levels were signed off again on the same layouts at commit ef0d0b1 (runs lane-signoff-10 and top-signoff-11, in run mends-2), whose RTL differs only in an assertion, with the same timing, power and drop figures. Release 1.3 (commit b5b5f8e, run release-6) has the same outline, pins, power grid and clock scheme, and lacks the mends of run mends-1 to the RTL and constraints. Its outline and floorplan are those of release 1.1 (run release-3, commit 85c2499), which derived the outline again from the wider lane (plan, Floorplan). Its lane carries the RTL fixes of rows T1 and T2 of the design review, and both levels were placed and routed again (run top-scan-1); the power grid and clock scheme are those of the first routed top (run top-route-1), from the same floorplan scripts. Figures below name the run that measured them. The outline, pin positions and power straps were measured in run release-3 and are unchanged since. Power, IR drop, clock arrivals, chains, port budgets, flat timing and the hand-off were measured in run mends-1, and the reset and clock requirements come from the earlier runs named beside them. Ports and registers are specified in the Interface document.

Outline
-------

The block is delivered in R0 with its origin at the lower-left corner of the bounding box. The die is the L itself, written as a polygon, so no row, strap, wire or pin of the block lies in the notch.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bounding box
     - 498.96 x 570.24 um
     - ``flow/top/floorplan.tcl``, run release-3
   * - Notch
     - (200.88, 200.88) to (498.96, 570.24), 38.7% of the bounding box
     - ``flow/top/floorplan.tcl``, run release-3
   * - Die area of the bounding box
     - 284,527 um2
     - run release-3
   * - Area of the L
     - 174,428 um2
     - the plan (Floorplan)
   * - Core margin
     - 1.08 um inside each edge, free of rows and cells
     - ``flow/top/config.mk``
   * - Edge grid
     - 2.16 um
     - ``flow/top/config.mk``

Each edge lies on the 2.16 um grid, which is a whole number of rows, sites and M4 and M5 track pitches. An origin on the same grid keeps the block's rows and pins in step with the chip's tracks, as long as the chip's tracks start at the kit's offsets.

Pins
~~~~

The pins are set by the top's floorplan stage (``flow/top/floorplan.tcl``). Positions are pin centres in the final layout of run release-3, as ``flow/top/pin_positions.py`` reads them from its DEF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_``
     - 149
     - west edge of the elbow, above ``m_axis_``
     - M4
     - y 132.30 to 182.22
   * - ``m_axis_``
     - 295
     - west edge of the elbow
     - M4
     - y 77.29 to 105.52
   * - ``dict_req_``
     - 34
     - notch west edge (x 200.88), from its inner corner up
     - M4
     - y 202.91 to 218.75, 0.48 pitch
   * - ``dict_rsp_``
     - 71
     - notch south edge (y 200.88), from its inner corner east
     - M5
     - x 202.91 to 236.51, 0.48 pitch
   * - ``s_axil_``
     - 106
     - south edge of the elbow, west of bay 2
     - M5
     - x 4.33 to 123.28
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 41
     - south edge of the elbow, among the ``s_axil_`` pins
     - M5
     - ``scan_en`` x 73.45, ``scan_in`` x 7.21 to 123.76, ``scan_out`` x 73.55 to 115.98
   * - ``rst_n``, ``lite_rst_n``
     - 2
     - south edge of the elbow
     - M5
     - x 114.16 and 122.80
   * - ``clk``, ``lite_clk``
     - 2
     - east end of the elbow's south edge, nearest both arms
     - M5
     - x 132.49 and 123.85
   * - ``VDD``, ``VSS``
     - 23 and 23 straps
     - over the whole L
     - M9
     - see Power

The dictionary pins are 0.5 um deep, because on a shorter pin the router dropped its via at the die edge. They stop 0.096 um short of the notch edge, since the router takes the notch for a wide obstruction, and a pin 0.048 um short of it broke the 0.072 um spacing to wide metal. The abstract leaves a channel open from each of these pins to the notch edge, so the unit's wires reach them across the gap.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Reason
   * - Notch
     - the whole notch
     - left to the dictionary and transform unit
   * - Blockage on M1 to M9
     - the whole L, less a channel from each notch pin to the notch edge and the wide-metal spacing around each M9 supply strap
     - the block routes signals on M2 to M7 and its grid on M1 to M9, so no chip wire crosses it
   * - Layers above M9
     - open over the whole L
     - bumps and their vias onto the M9 straps
   * - Core margin
     - 1.08 um inside each edge
     - no rows or cells of the block
   * - Macro halos inside the block
     - 2.16 um east and west, 1.08 um north and south of each SRAM and lane
     - rows and taps of the block, no action at the chip

The chip's signals therefore route around the L, and the block carries no feedthrough.

Power
-----

The block's grid runs from the cell rails to M9 (``flow/top/pdn.tcl``). Its supply pins are the M9 straps alone, and it expects the bumps, through the Pad layer, or the chip's grid to land on them from above. The M8 straps lie inside the block and are not pins. The vertical M7 straps join the lanes' horizontal M6 supply pins to M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Covers
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row
     - the top's rows and, inside the lanes, the lane's rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - the top's rows
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - the top's rows, and the lanes' supply pins inside each lane
   * - M7
     - vertical
     - 0.544
     - 10.8, VDD and VSS alternating at 5.4
     - the whole L, lanes included
   * - M8
     - horizontal
     - 1.6
     - 21.6, VDD and VSS alternating at 10.8
     - the whole L
   * - M9
     - vertical
     - 1.6
     - 21.6, VDD and VSS alternating at 10.8
     - the whole L, as the block's supply pins

In the final layout of run release-3 the VSS straps on M9 are centred at x = 5.08 + 21.6k um (23 straps, to 480.28) and the VDD straps at x = 15.88 + 21.6k um (23 straps, to 491.08). Straps over the west arm run from y 1.07 to 569.17, and straps over the south arm from y 1.07 to 199.88, one of them to 200.28. On the frozen outline (runs top-route-1 to release-2) there were 22 VDD straps, and the straps ran to y 575.65 and 206.36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - Power at TT on the workload, with the four lanes
     - 319.1 mW
     -
     - top-signoff-10
   * - Static drop in the top, VDD and VSS
     - 2.20% and 2.18% (15.4 mV on VDD)
     - 2.5%
     - top-signoff-10
   * - Static drop in the lane, VDD and VSS
     - 0.396% and 0.410%
     - 0.5%
     - lane-signoff-9
   * - Sum of both levels, VDD and VSS
     - 2.60% and 2.59%
     - 3% per rail
     - checks-9

The top's sign-off configuration sets no feed points, so the analysis held each net at the supply along the whole length of its M9 straps. The drop in the bumps, the package and the M9 between two bumps is not in these figures and must come from the chip's share. At the typical 0.7 V the workload draws about 0.45 A. The SRAMs are counted at the specification's figures of 3 mW per 256x64, 4 mW per 256x128 and 5 mW per 2048x39, so the power and the drop are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Relation
     - Mean arrival at the port registers, SS / TT / FF (ps)
     - Skew of the port registers at SS (ps)
   * - ``clk``
     - 1.066667 ns (937.5 MHz)
     -
     - 425.1 / 325.2 / 268.9
     - 13.4 (limit 53.3)
   * - ``lite_clk``
     - 2.133333 ns (468.75 MHz)
     - ``clk`` divided by two, each rising edge on every second rising edge of ``clk``
     - 419.9 / 308.2 / 242.8
     - 0.4 (limit 106.7)

The arrival and skew figures are from run top-signoff-10. ``lite_clk`` must come from the chip's divider, synchronous to ``clk`` and with its rising edges within 100 ps of those of ``clk`` at the block's ports. The constraints define both clocks at their ports with a 50% duty cycle and no offset, and paths between the two domains are timed as synchronous paths. Inside the block the ``lite_clk`` tree is balanced to the ``clk`` tree at the registers that cross. Each lane has a separate buffered feed from ``clk``, padded to the mean arrival of the top's registers.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Value
     - Source
   * - Setup uncertainty
     - 32 ps
     - ``constraints/dcmp_top_func.sdc``
   * - Hold uncertainty
     - 8 ps
     - ``constraints/dcmp_top_func.sdc``
   * - Skew between ``clk`` and ``lite_clk`` at the ports, either way
     - at most 100 ps, as extra setup and hold uncertainty on the paths between the two clocks
     - ``constraints/dcmp_top_func.sdc``
   * - Scan shift
     - both clocks at 10 ns, rising edges aligned
     - ``constraints/dcmp_top_shift.sdc``

The paths between the two domains lie inside the block and do not appear in its timing models: the ECC counters read by the register block, the counter clear, the injection strobes and the bays' injection registers. The constraints give them 100 ps of uncertainty more than the other paths, for setup and for hold, so sign-off holds them to that skew in either direction. Their least slack beyond it, in flat timing of both levels (run checks-9), is below. A lag of ``lite_clk`` behind ``clk`` at the ports is limited by the hold of the paths into ``lite_clk`` and the setup of those out of it, and a lead by the other two, so the layout allows 140 ps of lag and 141 ps of lead.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - ``clk`` to ``lite_clk``
     - +99.3 ps
     - +456.6 ps
     - +172.5 ps
     - +43.0 ps
   * - ``lite_clk`` to ``clk``
     - +40.0 ps
     - +497.1 ps
     - +240.1 ps
     - +41.4 ps

Resets
------

Both resets are active low and asynchronous to both clocks. Each passes a two-stage synchronizer (``dcmp_sync_cell``) in its own domain and then a register for each unit, and acts as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Both clocks must run during a reset. The lanes take their reset from a register at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum length
     - Synchronizer
     - Ports held quiet
     - Effect
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - ``u_reset_sync.u_sync``
     - from the fourth rising ``clk`` edge after the fall to the third after the rise: ``s_axis_tready``, ``m_axis_tvalid`` and ``dict_req_valid`` low, ``dict_rsp_ready`` high
     - objects in progress are lost, counters are cleared
   * - ``lite_rst_n``
     - ``lite_clk``
     - 8 ``lite_clk`` cycles
     - ``u_lite_reset_sync.u_sync``
     - from the fourth rising ``lite_clk`` edge after the fall to the third after the rise: every AXI4-Lite ready and valid low
     - control registers return to their reset values, decoding goes on

The lengths are those of the Interface document (Clocks and resets). A transfer in the three cycles after a reset falls can still be accepted, and is lost with the rest. Inside the block each reset's path from its port to the first synchronizer stage is bounded to one period of its clock, with no hold check. Outside the block the resets are asynchronous and need only their minimum lengths. The dictionary and transform unit must be reset by the same ``rst_n``.

Dictionary port
---------------

The dictionary port runs on ``clk`` toward the unit in the notch, with the request pins on the notch's west edge and the response pins on its south edge. The table gives the unit's side of each signal.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - At the unit
     - Behaviour
   * - ``dict_req_valid``, ``dict_req_data``
     - 1, 32
     - in
     - Driven from registers in the block. A request stays valid with its data unchanged until it is accepted. Bits 4:0 copy length (4 to 24), 15:5 word index, 22:16 transform (0 to 120), 31:23 zero.
   * - ``dict_req_ready``
     - 1
     - out
     - May stay low for any time. Inside the block it reaches the request registers through the arbiter's load logic.
   * - ``dict_rsp_valid``, ``dict_rsp_data``, ``dict_rsp_count``, ``dict_rsp_last``
     - 1, 64, 4, 1
     - out
     - Captured by one register at the port, shared by the four lanes. Every beat but the last holds 8 bytes, the last 0 to 8, and a response holds at most 48 bytes.
   * - ``dict_rsp_ready``
     - 1
     - in
     - Tied high in the block. A response beat is never held back, so the unit must not wait for it.

.. list-table:: What the block assumes of the unit
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Order of responses
     - the order in which the requests were accepted
     - the Interface document (Dictionary port)
   * - Requests outstanding
     - at most four, one for each lane
     - the Interface document (Dictionary port)
   * - Latency bound, from a request's acceptance to its last response beat
     - 64 ``clk`` cycles at most
     - the Interface document (Dictionary port)
   * - Reset
     - the same ``rst_n`` as the block
     - the Interface document (Clocks and resets)
   * - After a reset
     - no request in the ``DICT_DRAIN_CYCLES`` = 64 ``clk`` cycles after ``rst_n`` rises, and a beat with no request outstanding is dropped
     - ``rtl/dcmp_pkg.sv``, ``rtl/dcmp_dict_arbiter.sv``
   * - Outside share of the period, each direction
     - 430 ps
     - ``constraints/dcmp_top_func.sdc``

Port budgets
------------

Each port's outside share is set in ``constraints/dcmp_top_func.sdc`` and counts from the mean arrival of its clock at the block's port registers, given under Clocks, not from the clock port. The inside share is the period less 32 ps of setup uncertainty and the outside share. The constraints drive each input from a BUFx4_ASAP7_75t_R and load each output with 3 fF. The minimum delays are 0, so the chip's input data must not change before the block's port registers see the clock edge.

.. list-table:: Budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, input and output
     - Inside
   * - ``s_axis_``, ``m_axis_``
     - ``clk``
     - 535
     - 499.7
   * - ``dict_``
     - ``clk``
     - 430
     - 604.7
   * - ``s_axil_``
     - ``lite_clk``
     - 960
     - 1,141.3
   * - ``scan_in`` bits 0 to 2 and 4 to 19
     - ``clk``
     - 300, nominal
     - 734.7
   * - ``scan_in[3]``
     - ``lite_clk``
     - 300, nominal
     - 1,801.3
   * - ``scan_out`` bits 0 to 2 and 4 to 19
     - ``clk``
     - 535, false path in ``func``
     -
   * - ``scan_out[3]``
     - ``lite_clk``
     - 960, false path in ``func``
     -
   * - ``rst_n``
     -
     - at most 1,066.667 from the port to the synchronizer, no hold check
     -
   * - ``lite_rst_n``
     -
     - at most 2,133.333 from the port to the synchronizer, no hold check
     -
   * - ``scan_en``
     -
     - held at 0
     -

The scan ports carry no data in ``func``. ``scan_in`` keeps a nominal budget, because a false path from it would leave the first register of each chain unconstrained, and only the paths to ``scan_out`` are false. In ``shift`` each data and scan port takes 2,000 ps of the 10 ns period outside the block, in both directions (``constraints/dcmp_top_shift.sdc``).

In the top's run (run top-signoff-10) every path met these budgets at SS, TT and FF, with a worst setup slack of +33.0 ps at SS, inside the parser's length loop, and a worst hold slack of +14.6 ps at FF, on a scan input of ``u_parser.base_word``. Flat timing of both levels with their netlists and SPEF from the two sign-off runs gave +18.0 ps of setup at SS, inside ``u_lane1``, and +10.2 ps of hold at FF, inside ``u_lane0`` (run checks-9).

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - ``clk`` 1.066667 ns, ``lite_clk`` 2.133333 ns
     - 0
   * - ``shift``
     - ``clk`` and ``lite_clk`` 10 ns
     - 1

Scan is mux-D, and ``scan_en`` is the only test control. All registers of both levels are on the chains, 9,426 at the top (run top-signoff-10) and 6,336 in each lane (run lane-signoff-9). The SDFH scan cell has only an inverted output, so a bit leaves a chain inverted when the chain has an odd number of stages. No chain mixes clocks or ends on a synchronizer's first stage. Synthesis keeps clock-gating cells out, so the chains shift on the clocks as they enter the block. Capture with ``scan_en`` low is covered by the ``func`` constraints.

.. list-table:: Chains (scan flush of run checks-9)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
     - Stages
     - Data at ``scan_out``
   * - 0
     - top
     - ``clk``
     - 3,115
     - inverted
   * - 1
     - top
     - ``clk``
     - 3,115
     - inverted
   * - 2
     - top
     - ``clk``
     - 3,115
     - inverted
   * - 3
     - top
     - ``lite_clk``
     - 81
     - inverted
   * - 4 + 4n to 7 + 4n
     - lane n, chains 0 to 3
     - ``clk``
     - 1,584 each
     - true

The SRAMs are not on the chains and have no built-in self-test. Software can exercise the window's SEC-DED path with the ``ECC_INJECT`` register (the Interface document, AXI4-Lite register block).

Estimates
---------

The following parts of the hand-off rest on estimates or on incomplete views.

- The SRAMs have typical Liberty views only. All corners use them with a 10% derate, early and late, twice the cells' 5%, so each path through a staging, window or table macro is an estimate at SS and FF.
- The kit has no layout for the SRAMs. The GDS holds them as empty cells, and the sign-off layout check traced the metal to the pins of their LEF views, since the kit has no LVS deck (run top-signoff-10). The chip must merge memories with the same LEF views.
- SRAM power is taken at the specification's figures, and the workload's activity comes from a simulation without cell delays, which leaves glitch power out (run top-signoff-10). Power and IR drop are therefore estimates.
- The top was placed, routed and signed off with the lane as its abstract and its Liberty models at each corner, extracted from the routed lane. Flat timing across both levels (run checks-9) gave +18.0 ps of setup at SS inside ``u_lane1``, and a worst hold of +10.2 ps at FF inside ``u_lane0``. The lane's own run gave +17.9 ps of setup at SS, inside the decoder, and +2.7 ps of hold at FF, on the input port ``mb_mlen[20]``, whose real path at the top has 38.0 ps or more in flat timing. The top's timing models take the lane from the same models, including the arcs of ``scan_in`` and ``scan_out`` bits 4 to 19.
- The kit has one RC model for extraction, so the three SPEF files of a level carry the same wires, and the slow corner is not timed with maximum RC or the fast corner with minimum RC.
- The timing models were written with the functional SDC less its driving cells. The model writer leaves out exceptions given with ``-to`` or ``-through``, so the false path to ``scan_out`` in ``func`` must be set again where the models are used.
- The netlists instantiate the kit's SRAMs. The kit's simulation models OR a write into the old word, so the testbench's models with the same ports (``tb/macros``) stand in for them in simulation (the plan, Units).

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff`` from the built layouts, and stops when an input is missing. Its manifest (``README.txt``) gives each file's SHA-256 and the commit it was made from, marked where a source file differs from that commit. The budgets travel in the SDC files and the plan (Budgets), and the bus plan is the plan's Bus plan section. ``make handoff`` writes no separate file for either. The last column gives the read-back of the hand-off made in run mends-1 from the layouts of runs lane-signoff-9 and top-signoff-10 (``make handoff`` at commit c332e46, run handoff-7, 688 s). The hand-off's own flat timing on the shipped netlists and SPEF gave the same slack as the project's checks. Compared pin by pin with flat timing at SS (3,696 lane pin checks), the lane's abstract and Liberty models read up to 26.8 ps more slack (a hold check of ``u_lane2/dict_req_data[12]``) and up to 52.1 ps less (a setup check of ``u_lane3/rst``), and at FF up to 21.6 ps more and 29.9 ps less.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
     - Read back in the final run
   * - Top GDS with the four lanes merged
     - ``dcmp_top.gds``
     - GDS read in KLayout: one top cell, four instances of ``dcmp_lane`` whose shapes and cells equal those of ``dcmp_lane.gds``, no empty cell but the SRAMs
     - passed: 464,403 cells and 821,039 vias, as the DEF, four lanes equal to the lane GDS, no empty cell but the SRAMs
   * - Lane GDS
     - ``dcmp_lane.gds``
     - GDS read in KLayout: one top cell, no empty cell but the SRAMs
     - passed: 297,942 cells and 448,087 vias, as the DEF, no empty cell but the SRAMs
   * - Top abstract
     - ``dcmp_top.lef``
     - read with the kit's LEF views, the SRAMs' and ``dcmp_lane.lef`` against ``dcmp_top.v``: class BLOCK, size of the layout's outline, one pin of the same direction for each port, two supply pins, blockages inside the L and M1 blocked over all of it, each pin reachable, supply pins open
     - passed: every pin reachable, supply pins open (105 pin shapes end short of the outline)
   * - Lane abstract
     - ``dcmp_lane.lef``
     - as the top abstract, against ``dcmp_lane.v``
     - passed: every pin reachable, supply pins open
   * - Top netlist
     - ``dcmp_top.v``
     - no fill or tap cells, linked by the abstract and timing-model checks
     - passed, linked by the abstract and timing-model checks
   * - Lane netlist
     - ``dcmp_lane.v``
     - no fill or tap cells, linked by the abstract and timing-model checks
     - passed, linked by the abstract and timing-model checks
   * - Top timing model, SS 0.63 V 100 C
     - ``dcmp_top_slow.lib``
     - read in the timer with a wrapper of the netlist's ports: setup, hold and clock-to-output arcs present, operating point equal to the corner's cells, one model pin for each port bit, paths timed through the model under the level's clocks
     - passed: 277 setup, 275 hold and 770 clock-to-output arcs, operating point, pins, paths timed, scan_out arcs kept
   * - Top timing model, FF 0.77 V 0 C
     - ``dcmp_top_fast.lib``
     - as the slow model
     - passed
   * - Top timing model, TT 0.7 V 25 C
     - ``dcmp_top_typical.lib``
     - as the slow model
     - passed
   * - Lane timing model, SS
     - ``dcmp_lane_slow.lib``
     - as the top's slow model, against ``dcmp_lane.v``
     - passed: 348 setup, 348 hold and 232 clock-to-output arcs, operating point, pins, paths timed, scan_out arcs kept
   * - Lane timing model, FF
     - ``dcmp_lane_fast.lib``
     - as the top's slow model, against ``dcmp_lane.v``
     - passed
   * - Lane timing model, TT
     - ``dcmp_lane_typical.lib``
     - as the top's slow model, against ``dcmp_lane.v``
     - passed
   * - Top parasitics, SS
     - ``dcmp_top_slow.spef``
     - read back into the routed database, failing on a driver with loads and no wires
     - passed: 62,835 nets, 307 drivers without wires, none with loads
   * - Top parasitics, FF
     - ``dcmp_top_fast.spef``
     - as the slow file
     - passed, the same file content as the slow one
   * - Top parasitics, TT
     - ``dcmp_top_typical.spef``
     - as the slow file
     - passed, the same file content as the slow one
   * - Lane parasitics, SS
     - ``dcmp_lane_slow.spef``
     - as the top's slow file
     - passed: 39,573 nets, 49 drivers without wires, none with loads
   * - Lane parasitics, FF
     - ``dcmp_lane_fast.spef``
     - as the top's slow file
     - passed, the same file content as the slow one
   * - Lane parasitics, TT
     - ``dcmp_lane_typical.spef``
     - as the top's slow file
     - passed, the same file content as the slow one
   * - Top constraints, functional
     - ``dcmp_top_func.sdc``
     - copied as committed, the file that sign-off's sdc, constrained and exceptions checks read
     - copied at commit c332e46
   * - Top constraints, shift
     - ``dcmp_top_shift.sdc``
     - as the functional file
     - copied at commit c332e46
   * - Lane constraints, functional
     - ``dcmp_lane_func.sdc``
     - as the top's functional file
     - copied at commit c332e46
   * - Lane constraints, shift
     - ``dcmp_lane_shift.sdc``
     - as the top's functional file
     - copied at commit c332e46
   * - Budgets
     - the SDC files above, the plan (Budgets)
     - flat timing across both levels (``make checks-final``)
     - passed: flat timing on the shipped netlists and SPEF met every path (+18.0 ps setup at SS, +10.2 ps hold at FF), and the port budgets of run checks-9 within their shares in every lane, at least 59.5 ps to spare at SS
   * - Bus plan
     - the plan (Bus plan)
     - flat timing across both levels (``make checks-final``)
     - written from the databases of run mends-1 in run checks-9, 9 buses, 4 lanes, SS and FF
   * - Manifest
     - ``README.txt``
     - SHA-256 and commit of each file above
     - written, every file at commit c332e46
