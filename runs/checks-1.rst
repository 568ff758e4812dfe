checks-1
========

The project's checks on the final layouts of both levels (the targets of ``make checks-final``), on the lane's whole sign-off run (lane-signoff-1, out folder ``build/signoff/dcmp_lane``) and on the netlist and SPEF that sign-off wrote for the top at commit 5196f29's layout (out folder ``build/signoff/dcmp_top``, a whole run that was stopped after its parasitics, since a configuration entry had to change; its final netlist is byte-identical to that of run top-signoff-1, and its SPEF files differ from that run's only in their date line). The IR sum and the check of sign-off's inputs read run top-signoff-1 itself (out folder ``build/signoff/top-whole``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Scan flush, lane
     - 4 chains of 1,535 stages, each pattern out after its own length
     - every chain
   * - Scan flush, top
     - chains 0 to 2 of 3,055, 3,056 and 3,056 stages on clk, chain 3 of 81 on lite_clk, and the 16 lane chains of 1,535
     - every chain
   * - Flat timing at SS
     - setup +17.9 ps, hold +26.8 ps
     - 0
   * - Flat timing at FF
     - setup +251.6 ps, hold +9.1 ps
     - 0
   * - Window read in flat timing
     - 4 to 5 edges from the read decision to its use, 3 to 4 to the lane's input register, every stage met at SS and FF in all four lanes
     - 6 cycles
   * - Window read in simulation
     - 3 or 4 cycles in every lane over all 11 bench runs (16,957 reads in lane 0 in the workload)
     - 6 cycles
   * - Four-state reset
     - all 10 control outputs known after their quiet period, on the final netlists
     - no unknown
   * - Partition utilization at the start
     - 54.7%
     - 54% (band 50% to 58%)
   * - Channels between partitions
     - 10.800 um and 5.064 um
     - 12 um
   * - SLVT share
     - 11.0% over the flat design (22,644 of 206,763 cells)
     - 28%

The worst flat paths that cross a lane boundary have 115 ps or more of setup slack at SS, and 32.2 ps of hold at FF (``u_lane2/win_rd_addr[7]`` to the bay's macro). Inside the lanes, hold at FF is 9.1 ps, against 4.4 ps in the lane's own sign-off run, which takes its clock port from a driving cell.

Each check was seen to fail once on a bad input: a lane netlist with one SI moved to another chain (scan flush, 935 of 1,899 bits wrong), a bay that answers three cycles late (window latency of 6 to 7 cycles), a top netlist with its reset synchronizer's input left open (four-state), a lane moved 10.08 um east (channel of 15.144 um), a lane made all SLVT (64.3%), and made-up IR reports (3.19% for the sum). Flat timing failed on the first routed top, whose lane clock feeds had lost their parasitics (-4.9 ps setup at SS, -19.7 ps hold at FF).

The IR sum read both whole runs: 2.52% on VDD (top 2.13%, lane 0.39%) and 2.55% on VSS (top 2.14%, lane 0.41%), against 3% per rail. Both runs were made from the present final DEF and GDS of their level.
