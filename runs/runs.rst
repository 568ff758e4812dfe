Runs
====

One row per run that reached a stage. Slack is setup at SS unless the row says otherwise. Figures at placement use ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - lane-synth-1
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 31,899 cells, 4,329 um2
     - lane-place-1
   * - lane-place-1
     - lane
     - placement with repair
     - +59.6
     - 0
     - +15.8
     - not routed
     - not routed
     - 34,881 cells, 5,058 um2, 55.7%
     - lane-place-1
   * - top-synth-1
     - top
     - synthesis
     - -23 (estimate)
     - 
     - 
     - 
     - 
     - 63,656 cells
     - top-synth-1
   * - top-place-standin
     - top
     - placement with repair
     - -74.9
     - -143,000
     - 
     - 21 edges over by one track (scratch global route)
     - not routed
     - 74,044 cells
     - top-place-standin
   * - lane-place-2
     - lane
     - placement with repair
     - +47.6
     - 0
     - +16.2
     - not routed
     - not routed
     - 10,041 um2 with macros
     - lane-place-2
   * - top-place-1
     - top
     - placement with repair
     - -25.9
     - -139.3
     - -16.0 (FF, before the tree)
     - not routed
     - not routed
     - 61,939 cells at synthesis
     - top-place-1
   * - top-synth-2
     - top
     - synthesis
     - met (estimate)
     - 
     - 
     - 
     - 
     - 44,158 cells
     - top-synth-2
   * - lane-route-1
     - lane
     - GDS, whole sign-off run
     - +10.3
     - 0
     - +4.4
     - none
     - 0 router violations, drc pass
     - 35,877 cells, 69.0%
     - lane-route-1
   * - bench-1
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - workload 3.19 bytes a cycle
     - bench-1
   * - lane-signoff-1
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +10.3
     - 0
     - +4.4
     - none
     - drc pass
     - 35,877 cells, 69.0%
     - lane-signoff-1
   * - top-route-1
     - top
     - GDS, partial sign-off runs top-try1 and top-try2
     - +10.9 (top-try2)
     - 0
     - +10.2 (top-try2)
     - none
     - 0 router violations
     - 60,535 cells without fill
     - top-route-1
   * - top-signoff-1
     - top
     - whole sign-off run, SIGNOFF OPEN (mutants, goals)
     - +17.9
     - 0
     - +12.3
     - none
     - drc pass
     - 44,399 cells at synthesis
     - top-signoff-1
   * - checks-1
     - both
     - the project's checks on the final layouts
     - +17.9 (flat)
     - 0
     - +9.1 (flat, FF)
     - 
     - 
     - 11.0% SLVT, IR sum 2.55%
     - checks-1
   * - topphys-final
     - top
     - GDS on the RTL of ff7f57d with the tree, hold and fill changes; sign-off slack and electrical
     - +25.3
     - 0
     - +12.4 (FF)
     - none
     - 0 router violations
     - 59,898 cells without fill
     - top-growth-1
   * - rate-1
     - both
     - unit benches, synthesis and sign-off's bench with the rate change
     - 
     - 
     - 
     - 
     - 
     - lane 34,198 cells at synthesis
     - rate-1
   * - t5
     - both
     - lane and top to GDS on the rate change; sign-off slack and electrical
     - +14.5 (lane), +33.7 (top)
     - 0
     - +6.4 (lane), +13.7 (top)
     - none
     - 0 router violations
     - 
     - rate-1
   * - signoff-2
     - both
     - make signoff from a clean checkout; lane FAIL on sdc, top stopped by memory
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff-2
   * - lane-signoff-2
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +14.5
     - 0
     - +6.4
     - none
     - drc pass
     - 34,212 cells at synthesis, 38,392 placed
     - lane-signoff-2
   * - top-signoff-2
     - top
     - whole sign-off run, SIGNOFF OPEN (goals)
     - +3.3
     - 0
     - +12.7
     - none
     - drc pass
     - 44,421 cells at synthesis, 60,097 placed
     - top-signoff-2
   * - checks-2
     - both
     - the project's checks on the final layouts; window latency and port budgets fail
     - +4.4 (flat)
     - 0
     - +9.2 (flat, FF)
     - 
     - 
     - 16.1% SLVT, IR sum 2.61%
     - checks-2
   * - budget-1
     - both
     - flat timing and port budgets on the rebuilt layouts, timing group of sign-off only; budgets over, then re-split
     - 
     - 
     - 
     - 
     - 
     - 
     - budget-1
   * - release-1
     - both
     - make release from a clean checkout (lane at 4890ec7, top parts again at b4e432c)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1
   * - lane-signoff-3
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +11.2
     - 0
     - +7.1
     - none
     - drc pass
     - 34,212 cells at synthesis, 38,789 placed
     - release-1
   * - lane-release-1
     - lane
     - whole run with the release bars, SIGNOFF PASS
     - +11.2
     - 0
     - +7.1
     - none
     - drc pass
     - 
     - release-1
   * - top-signoff-3
     - top
     - whole sign-off run at 4890ec7, electrical failed (port_buffers on s_axis_tvalid), stopped before its verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1
   * - top-signoff-4
     - top
     - whole sign-off run, SIGNOFF OPEN (goals)
     - +13.7
     - 0
     - +10.1
     - none
     - drc pass
     - 44,358 cells at synthesis, 59,877 placed
     - release-1
   * - top-release-1
     - top
     - whole run with the release bars, SIGNOFF FAIL (workload goal), 28 checks passed
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1
   * - checks-3
     - both
     - the project's checks on the release layouts, all pass but the port budgets (u_lane1 outputs 701.1 ps of 700)
     - +11.2 (flat)
     - 0
     - +10.1 (flat, FF)
     - 
     - 
     - 
     - release-1
   * - budget-2
     - top
     - route, sign-off timing group
     - +22.1
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - budget-2
   * - release-2
     - both
     - make release as one command from a clean checkout of b9ac5c9, 9,105 s; failed parts: the lane's release run (memory limit, made again alone) and the top's release run (workload goal)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-2
   * - lane-signoff-4
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +11.2
     - 0
     - +7.1
     - none
     - drc pass
     - 34,212 cells at synthesis, 38,789 placed
     - release-2
   * - lane-release-2
     - lane
     - whole run with the release bars, SIGNOFF PASS (made alone after the first was stopped by the memory limit)
     - +11.2
     - 0
     - +7.1
     - none
     - drc pass
     - 
     - release-2
   * - top-signoff-5
     - top
     - whole sign-off run, SIGNOFF OPEN (goals)
     - +22.1
     - 0
     - +10.0
     - none
     - drc pass
     - 44,358 cells at synthesis, 59,136 placed
     - release-2
   * - top-release-2
     - top
     - whole run with the release bars, SIGNOFF FAIL (workload goal), 28 checks passed
     - +22.1
     - 0
     - +10.0
     - none
     - drc pass
     - 
     - release-2
   * - checks-4
     - both
     - the project's checks on the release layouts, all pass
     - +11.2 (flat)
     - 0
     - +10.0 (flat, FF)
     - 
     - 
     - 
     - release-2
   * - handoff-2
     - both
     - make handoff from the release layouts, every view read back
     - +11.2 (flat)
     - 0
     - +10.0 (flat, FF)
     - 
     - 
     - 
     - release-2
   * - lane-outline-1
     - lane
     - route, views, on the 112.32 x 172.8 um outline; 54.3% at global placement
     - +9.6
     - 0
     - +4.8 (FF)
     - 1 track on 1 edge in the last pass
     - 
     - 38,462 cells at the end
     - lane-outline-1
   * - top-outline-1
     - top
     - three routed layouts on an earlier top netlist to choose the outline; b (21.6 um spines) taken
     - +42.1 (a), +28.6 (b), +2.5 (c)
     - 0
     - +11.8, +8.9, +12.8 (FF)
     - 1 to 3, 3, 14 edges at global route
     - 
     - 59,089, 59,812, 59,142 cells at global route
     - top-outline-1
   * - release-3
     - both
     - make release as one command from a clean checkout of 85c2499, 8,487 s; failed part: the top's release run (two listed goals)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3
   * - lane-signoff-5
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +13.9
     - 0
     - +6.7
     - none
     - drc pass
     - 34,212 cells at synthesis, 38,462 at the end
     - release-3
   * - lane-release-3
     - lane
     - whole run with the release bars, SIGNOFF PASS
     - +13.9
     - 0
     - +6.7
     - none
     - drc pass
     - 
     - release-3
   * - top-signoff-6
     - top
     - whole sign-off run, SIGNOFF OPEN (goals: workload, die area)
     - +8.4
     - 0
     - +13.3
     - none
     - drc pass
     - 44,544 cells at synthesis, 61,076 placed
     - release-3
   * - top-release-3
     - top
     - whole run with the release bars, SIGNOFF FAIL (the two goals), 28 checks passed
     - +8.4
     - 0
     - +13.3
     - none
     - drc pass
     - 
     - release-3
   * - checks-5
     - both
     - the project's checks on the release layouts, all pass
     - +2.8 (flat)
     - 0
     - +10.1 (flat, FF)
     - 
     - 
     - 
     - release-3
   * - handoff-3
     - both
     - make handoff from the release layouts, built and read back
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3
   * - top-dict-1
     - top
     - route and sign-off timing from release-3's clock tree, with the constraints read once wires are priced
     - +39.1
     - 0
     - +13.2 (FF)
     - 
     - 
     - 59,978 cells after global-route repair
     - top-dict-1
   * - top-dict-2
     - top
     - route with the budget file derived from top-dict-1, three routed-repair settings; sign-off timing of c
     - +53.1 (c); flow's -5.7 (a, b)
     - 0 (c)
     - +14.0 (FF, c)
     - 
     - 
     - 547 hold buffers in the routed repair (c)
     - top-dict-2
   * - release-4
     - both
     - one make release at commit ac05f0d; failed only on the top's workload goal
     - +53.1 (top)
     - 0
     - +14.0 (top, FF)
     - none
     - drc pass
     - 
     - release-4
   * - lane-signoff-6
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +13.9
     - 0
     - +6.7
     - none
     - drc pass
     - 34,212 cells at synthesis, 38,462 at the end
     - release-4
   * - lane-release-4
     - lane
     - whole run with the release bars, SIGNOFF PASS
     - +13.9
     - 0
     - +6.7
     - none
     - drc pass
     - 
     - release-4
   * - top-signoff-7
     - top
     - whole sign-off run, SIGNOFF OPEN (goals: workload)
     - +53.1
     - 0
     - +14.0
     - none
     - drc pass
     - 44,544 cells at synthesis, 60,525 placed
     - release-4
   * - top-release-4
     - top
     - whole run with the release bars, SIGNOFF FAIL (the workload goal), 28 checks passed
     - +53.1
     - 0
     - +14.0
     - none
     - drc pass
     - 
     - release-4
   * - checks-6
     - both
     - the project's checks on the release layouts, all pass
     - +13.9 (flat)
     - 0
     - +10.1 (flat, FF)
     - 
     - 
     - 
     - release-4
   * - handoff-4
     - both
     - make handoff from the release layouts, built and read back
     - 
     - 
     - 
     - 
     - 
     - 
     - release-4
   * - bench-2
     - both
     - RTL simulation and mutants
     - 
     - 
     - 
     - 
     - 
     - bench runs 27.6 s; mutants lane 26 of 30 and 17 of 20, top 26 of 30 and 17 of 20
     - bench-2
   * - lane-fix-1
     - lane
     - route, views and sign-off timing with the fixes of T1 and T2; electrical group failed (one pin without its buffer)
     - +22.8
     - 0
     - +6.3 (FF)
     - 
     - 
     - 34,252 cells at synthesis, 39,716 at the end
     - lane-fix-1
   * - proofs-1
     - both
     - proofs of the mutant survivors: eight proved, three undecided, one counterexample
     - 
     - 
     - 
     - 
     - 
     - 
     - proofs-1
   * - seeds-1
     - both
     - mutant checks with seeds 2 and 3; every full draw under the bar (lane 25 and 22 of 30, top 24 and 22 of 30)
     - 
     - 
     - 
     - 
     - 
     - 
     - seeds-1
   * - lane-fix-2
     - lane
     - route, views and sign-off timing with the input buffers kept; timing group passed
     - +22.4
     - 0
     - +10.2 (FF)
     - none
     - not run
     - 34,252 cells at synthesis, 39,367 at the end
     - top-scan-1
   * - top-scan-1
     - top
     - four layouts on lane-fix-2 and sign-off timing; the last passed the electrical group
     - +34.8
     - 0
     - +14.4 (FF)
     - none
     - not run
     - 60,900 cells at the end (flow's count)
     - top-scan-1
   * - proofs-2
     - both
     - proofs of the mutant survivors: eleven proved, assumption A and the reset cycle of head_dry among them, two whole-parser proofs undecided, every control gave a counterexample
     - 
     - 
     - 
     - 
     - 
     - 
     - proofs-2
   * - release-5
     - both
     - one make release at commit b7b1cf0; failed on the top's workload goal and on the netlist window-latency check's time-out
     - +34.8 (top)
     - 0
     - +14.4 (top, FF)
     - none
     - drc pass
     - 
     - release-5
   * - lane-signoff-7
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +22.4
     - 0
     - +10.2
     - none
     - drc pass
     - 34,252 cells at synthesis, 39,367 at the end
     - release-5
   * - lane-release-5
     - lane
     - whole run with the release bars, SIGNOFF PASS
     - +22.4
     - 0
     - +10.2
     - none
     - drc pass
     - 
     - release-5
   * - top-signoff-8
     - top
     - whole sign-off run, SIGNOFF OPEN (goals: workload)
     - +34.8
     - 0
     - +14.4
     - none
     - drc pass
     - 44,558 cells at synthesis, 61,550 placed
     - release-5
   * - top-release-5
     - top
     - whole run with the release bars, SIGNOFF FAIL (the workload goal), 28 checks passed
     - +34.8
     - 0
     - +14.4
     - none
     - drc pass
     - 
     - release-5
   * - checks-7
     - both
     - the project's checks on the release layouts; all pass but the netlist window latency (time-out at 1,800 s)
     - +23.0 (flat)
     - 0
     - +10.2 (flat, FF)
     - 
     - 
     - 
     - release-5
   * - window-gates-1
     - both
     - the netlist window latency again on release-5's netlists with a 5,400 s limit; passed in 1,958 s
     - 
     - 
     - 
     - 
     - 
     - 
     - release-5
   * - handoff-5
     - both
     - make handoff from the release layouts, built and read back
     - 
     - 
     - 
     - 
     - 
     - 
     - release-5
   * - release-6
     - both
     - one make release at commit b5b5f8e; failed on the top's workload goal alone, every other part passed, make checks-final among them
     - +34.8 (top)
     - 0
     - +14.4 (top, FF)
     - none
     - drc pass
     - 
     - release-6
   * - lane-signoff-8
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +22.4
     - 0
     - +10.2
     - none
     - drc pass
     - 34,252 cells at synthesis, 39,367 at the end
     - release-6
   * - lane-release-6
     - lane
     - whole run with the release bars, SIGNOFF PASS
     - +22.4
     - 0
     - +10.2
     - none
     - drc pass
     - 
     - release-6
   * - top-signoff-9
     - top
     - whole sign-off run, SIGNOFF OPEN (goals: workload)
     - +34.8
     - 0
     - +14.4
     - none
     - drc pass
     - 44,558 cells at synthesis, 61,550 placed
     - release-6
   * - top-release-6
     - top
     - whole run with the release bars, SIGNOFF FAIL (the workload goal), 28 checks passed
     - +34.8
     - 0
     - +14.4
     - none
     - drc pass
     - 
     - release-6
   * - checks-8
     - both
     - the project's checks on the release layouts, all passed, the netlist window latency in 1,428 s
     - +23.0 (flat)
     - 0
     - +10.2 (flat, FF)
     - 
     - 
     - 
     - release-6
   * - handoff-6
     - both
     - make handoff from the release layouts, built and read back
     - 
     - 
     - 
     - 
     - 
     - 
     - release-6
   * - seeds-2
     - both
     - the mutant check with seeds 2 and 3 at both levels on the cases added after release 1.3 (commit 6130557), and the top's seed 3 again at 2a1d45b; seed 2 meets both bars at both levels, the seed 3 full draws miss (lane 24, top 25 of 30)
     - 
     - 
     - 
     - 
     - 
     - 
     - seeds-2
   * - bench-3
     - top
     - the design and bench checks at commit 2a1d45b on a quiet machine; twelve runs 36.5 s
     - 
     - 
     - 
     - 
     - 
     - 
     - seeds-2
   * - so-lane-t6
     - lane
     - whole sign-off run on a trial layout of the new RTL in the working tree, SIGNOFF FAIL (electrical: ``stg_rsp_valid`` without a port buffer; record)
     - +16.9
     - 0
     - +1.7
     - none
     - drc pass
     - 34,313 cells at synthesis
     - mends-1
   * - lane-signoff-9
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +17.9
     - 0
     - +2.7
     - none
     - drc pass
     - 34,313 cells at synthesis, 38,763 at the end, 5,477.0 um2
     - mends-1
   * - top-signoff-10
     - top
     - whole sign-off run, SIGNOFF OPEN (goals: workload)
     - +33.0
     - 0
     - +14.6
     - none
     - drc pass
     - 45,461 cells at synthesis, 63,206 placed, 8,489.8 um2
     - mends-1
   * - checks-9
     - both
     - the project's checks on the layouts of mends-1, all passed
     - +18.0 (flat)
     - 0
     - +10.2 (flat, FF)
     - 
     - 
     - 
     - mends-1
   * - handoff-7
     - both
     - make handoff from the layouts of mends-1, built and read back
     - 
     - 
     - 
     - 
     - 
     - 
     - mends-1
   * - lane-signoff-10
     - lane
     - whole sign-off run on the layout of mends-1 with the RTL of ef0d0b1, SIGNOFF PASS
     - +17.9
     - 0
     - +2.7
     - none
     - drc pass
     - 34,313 cells at synthesis, 38,763 at the end, 5,477.0 um2
     - mends-2
   * - top-signoff-11
     - top
     - whole sign-off run on the layout of mends-1 with the RTL of ef0d0b1, SIGNOFF OPEN (goals: workload)
     - +33.0
     - 0
     - +14.6
     - none
     - drc pass
     - 45,461 cells at synthesis, 63,206 placed, 8,489.8 um2
     - mends-2
   * - checks-10
     - both
     - the project's checks on the layouts of mends-1 at ef0d0b1, failed on the window latency check's time-out, stopped
     - +18.0 (flat)
     - 0
     - +10.2 (flat, FF)
     - 
     - 
     - 
     - mends-2
   * - checks-11
     - both
     - the project's checks on the layouts of mends-1 at 482f491, all passed
     - +18.0 (flat)
     - 0
     - +10.2 (flat, FF)
     - 
     - 
     - 
     - mends-2
   * - handoff-8
     - both
     - make handoff at ef0d0b1, views unchanged, manifest written again
     - 
     - 
     - 
     - 
     - 
     - 
     - mends-2
