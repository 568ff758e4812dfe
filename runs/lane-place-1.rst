lane-place-1
============

The lane was synthesized at full size and taken through placement with timing repair at SS, with the slow and fast corners loaded, the scan flops swapped in after the floorplan and four chains stitched after global placement (``make place-lane``, RTL of the lane as committed in 8d2949e, with the decoder from the same afternoon's working tree).

The first run placed 8,686 cells of the ``*xp*`` family that the platform bars. The stock flow's floorplan and repair stages do not apply the platform's list again, so ``flow/dont_use.tcl`` now re-applies it in both, and the count fell to 0.

Earlier RTL of the copy engine fed a 25-bit ripple adder from the command queue's head into ``reads_left`` (-142 ps), and the block-switch decoder's symbol select was 42 gate levels deep. Both were restructured in the RTL before this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - global placement
     - -7.8
     - -39.9
     - 55.2%
   * - placement with repair
     - +59.6
     - 0
     - 55.7%

The outline is 107.136 x 172.8 um, sized for 54% starting utilization (54.1% measured). The plan's estimate was 95 x 170 um for 24,000 cells; synthesis gives 31,899. SLVT cells are 7.2% at synthesis and 15.6% after repair. The worst path after repair runs in the copy engine from ``out_position`` to ``read_allowed``. Not run: clock tree, routing.
