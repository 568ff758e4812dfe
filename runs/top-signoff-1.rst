top-signoff-1
=============

The top's whole sign-off run with the record (``signoff run signoff/dcmp_top.toml --record --out build/signoff/top-whole``), on the layout of run top-route-1 built from commit ff7f57d, with the lane's GDS and views from run lane-route-1 and the lane's passing run lane-signoff-1. The verdict was SIGNOFF OPEN: 27 checks passed, mutants and goals are open and on the pending list, and frozen, antenna, rebuilt and faults were not applicable. The run took 56 minutes, of which drc was 25 and the fill's 1.63 million cells made placement and grid slow.

A first whole run, started at commit 39cb9c3, was stopped after 30 minutes because its crossing entry for shift mode matched nothing: sign-off searches crossings in func alone. The entry was removed (commit 5196f29).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-try2
     - top-signoff-1
   * - Setup slack at SS
     - +10.9 ps
     - +17.9 ps
   * - Hold slack
     - +10.2 ps
     - +12.3 ps
   * - Coverage, lines and branches
     - not run
     - 96.2%, 95.0%
   * - Mutants caught, all and control
     - not run
     - 23 of 30, 17 of 20
   * - Power at TT on the workload
     - 107.8 mW (without the lanes)
     - 312.7 mW, with each lane counted at 51.15 mW
   * - IR drop, VDD and VSS
     - passed
     - 2.13%, 2.14% (limit 2.5%)
   * - drc, lvs
     - not run
     - pass

Lines from the report::

    PASS  drc          3 of 3 items passed, 1523 s
    PASS  slack        36 of 36 items passed, 1778 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_workload_bytes_per_cycle: 3.1954 (at least 6)
    OPEN  mutants      1 of 2 items passed, 608 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

The die-area goal (282,778 um2 at most) passed with 282,777 um2. The lvs check traced the GDS's metal to the cells' pins, since the kit has no LVS deck, and took the SRAMs as their LEF pins and the lanes as traced to their pins.

Of the seven surviving mutants, four change nothing that the ports can show: an inverted bit of out_packer's gathered count whose compare reads only bit 2, the SEC-DED syndrome's bit 2 stuck at 0 (ECC_INJECT flips only bits 0 and 1), bit 0 of the block-switch decoder's slot (read only by a compare that no complete code meets), and a table write one cycle late with the same data. The other three (the parser's fallback state constant, the bit window's head_dry, the ring's grant_corrupt) showed no difference at the ports in any run, and are open.
