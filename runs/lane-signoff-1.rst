lane-signoff-1
==============

The lane's whole sign-off run with the record (``signoff run signoff/dcmp_lane.toml --record``, out folder ``build/signoff/dcmp_lane``), on the layout of run lane-route-1 and the bench of commit 2b85d38. The verdict was SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels, goals and faults not applicable. The run took 10 minutes.

The bench now switches the RTL's assertions on only once reset has reached every unit, which cleared gatesim, and its new stream cases raised coverage and the mutant count over their bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-signoff-1
   * - Setup and hold slack
     - +10.3 ps, +4.4 ps
     - +10.3 ps, +4.4 ps
   * - Coverage, lines and branches
     - 88.8% of branches
     - 96.4%, 96.8%
   * - Mutants caught, all and control
     - 83.3%
     - 26 of 30, 17 of 20
   * - gatesim
     - assertion at the first edge
     - 22 of 22 runs from three random starts and all ones
   * - Power at TT on the workload
     - 51.1 mW (scratch run)
     - 51.15 mW, of which 39.6 mW in the table macros
   * - IR drop, VDD and VSS
     - 0.41% (scratch run)
     - 0.386%, 0.407% (limit 0.5%)

Lines from the report::

    PASS  coverage     3 of 3 items passed, 111 s
    PASS  gatesim      22 of 22 items passed, 433 s
    PASS  mutants      2 of 2 items passed, 570 s
    PASS  ir           2 of 2 items passed, 609 s
    SIGNOFF PASS dcmp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lane's clock reaches its registers 174 ps after its pin at SS, with 16.3 ps of skew and 10.2 ps from the mean at the port registers.
