top-signoff-2
=============

The top's whole sign-off run after the rate change (``make signoff-top``, ``signoff run signoff/dcmp_top.toml -j 8 --record``) in a clean checkout of commit 10840a5, alone on the machine, with the layout that ``make gds-top`` built in run signoff-2 at commit ca909f1 (the tree, hold and decap changes of run top-growth-1 on the RTL of commit 0aaab24) and the lane's GDS and views of run lane-signoff-2. It took 44 minutes and gave SIGNOFF OPEN: 27 checks passed, and only the workload goal is open, as ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - Setup and hold slack (sign-off)
     - +17.9, +12.3 ps
     - +3.3, +12.7 ps
   * - Synthesized and placed cells
     - 44,399 and 63,255
     - 44,421 and 60,097
   * - Coverage, lines and branches
     - 96.2%, 95.0%
     - 96.0%, 93.1%
   * - Mutants caught, full draw and control
     - 23 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - Power on the workload, IR drop
     - 312.7 mW, 2.14%
     - 318.0 mW, 2.19%
   * - Workload figure of the bench
     - 3.1954
     - 4.6353
   * - Run time, of which drc
     - 56 and 25 minutes
     - 44 and about 23 minutes

Lines from the report::

    PASS  drc          3 of 3 items passed, 2633 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_workload_bytes_per_cycle: 4.6353 (at least 6)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The die-area goal passed with 282,777 um2. The setup slack fell from the +25.3 ps of run topphys-final (frozen RTL) to +3.3 ps with the rate change's parser and the new lane's views. It is met, and it is the place to look first when the top is next rebuilt.

The four survivors of the full draw change nothing that the ports can show. The parser's fallback branch sets a start value of the context map, but also sends the parser to its end state, where the map writes nothing and the abort clears it (reached by ``pool_overflow``). The bit window's dry flag of a slot is written only with its full flag, and a dry slot is never consumed, so dry implies full (reached by ``ring_order``). Every block-switch symbol count is even, so clearing bit 0 of an odd slot never crosses an even bound. A ``>= 4`` compare on the packer's 3-bit count reads only bit 2. The SEC-DED syndrome's bit 2, the stage ring's corrupt grant and the parser's table write, survivors of top-signoff-1, are caught by the ``ecc`` run and the ``metadata_cut`` case, or have left the draw with the table change.
