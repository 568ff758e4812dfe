checks-2
========

``make checks-final`` in the clean checkout of commit 10840a5, on the layouts and sign-off runs of lane-signoff-2 and top-signoff-2. It ended with errors: the window latency run and the port budget check failed, and every other check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off inputs
     - both runs made from the present DEF and GDS (lane PASS, top OPEN)
   * - Scan flush
     - every chain of both final netlists (lane 4 x 1,583 or 1,584 stages)
   * - Flat timing, both levels' netlists and SPEF
     - SS setup +4.4 ps, hold +27.4 ps; FF setup +225.9 ps, hold +9.2 ps
   * - Window read in flat timing
     - 4 to 5 clock edges from the read decision to its use in every lane (limit 6), each stage met at SS and FF
   * - Window latency in simulation
     - FAIL, see below
   * - Four-state reset
     - every control output known after its quiet period
   * - Utilization, channels
     - 56.4% (band 50 to 58%), 10.8 and 5.06 um
   * - SLVT share
     - 11.3% top, 18.0% lane, 16.1% flat
   * - IR sum
     - 2.61% on VDD and on VSS (limit 3%)
   * - Bus timing and bus plan
     - written for 9 buses, 4 lanes, SS and FF
   * - Port budgets
     - FAIL: ``u_lane1`` 755.8 ps of 700 on the registered buses and 865.9 ps of 850 on ``win_rsp_``, ``u_lane3`` 711.7 ps of 700 on the registered buses, at SS

The window latency run counts each lane's window reads in every bench run and the cycles until their answers. It found no read past 6 cycles, but it flagged answers to reads it had not seen (up to 7,679 in workload, lanes 2 and 3) and latencies of 1 and 2 cycles. Its probe knows only the copy engine's own reads, and the context reads of the rate change come from another path, so the check reads them as answers unasked. It also took the two reset runs with a random start as test names with their plusargs and failed them. Both are faults of the check, which must learn the context reads and the plusargs; the bound itself held in every run where the probe saw every read (3 to 4 cycles) and in flat timing. The miss is listed in ``signoff/pending``.

The port budgets overrun by up to 56 ps in ``u_lane1`` and 12 ps in ``u_lane3`` on the top built on the rate change, while flat timing across both levels meets every path (the lanes have the slack inside). The plan's budgets and the top's spines must be brought together: a register station near lanes 0 and 1, or budgets that follow the flat runs. The miss is listed in ``signoff/pending``. ``make handoff`` was started after the checks and had not ended when this record was written.
