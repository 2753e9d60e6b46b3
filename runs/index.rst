Ember-PCL runs
==============

Each row is one run of the flow or of the sign-off command. WNS and TNS are
setup figures at SS with the sign-off constraints of the ``func`` mode, 5%
derates, 10% on the typical-only SRAM views and 25 ps uncertainty, with ideal
clocks before the clock tree. A dash means the stage did not produce the
figure. The record named in the last column gives the tool's lines, the
diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank-synth-1
     - ``pcl_bank``
     - a979533
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,010 (6,662 cells)
     - :doc:`bank_synthesis`
   * - bank-place-1
     - ``pcl_bank``
     - 1f706fd
     - global placement
     - diverged
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`bank_placement`
   * - bank-place-2
     - ``pcl_bank``
     - 1f706fd
     - detailed placement
     - -751
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`bank_placement`
   * - bank-place-3
     - ``pcl_bank``
     - 1f706fd
     - detailed placement
     - +12.4
     - 0
     - not run
     - \-
     - \-
     - 1,834 (17,410 cells with taps)
     - :doc:`bank_placement`
   * - bank-grt-1
     - ``pcl_bank``
     - 1f706fd
     - global route (trial)
     - \-
     - \-
     - \-
     - 14,354
     - \-
     - \-
     - :doc:`bank_congestion`
   * - bank-place-4
     - ``pcl_bank``
     - 2d49843
     - detailed placement
     - -1.3
     - -3.1
     - not run
     - \-
     - \-
     - \-
     - :doc:`bank_congestion`
   * - bank-grt-2
     - ``pcl_bank``
     - 2d49843
     - global route (trial)
     - \-
     - \-
     - \-
     - 2,097
     - \-
     - \-
     - :doc:`bank_congestion`
   * - top-place-1
     - ``ember_pcl``
     - 102d4f0
     - detailed placement
     - -466
     - \-
     - +45 (spine)
     - \-
     - \-
     - \-
     - :doc:`top_placement`
   * - top-place-2
     - ``ember_pcl``
     - 9561585
     - detailed placement
     - -269
     - \-
     - not run
     - \-
     - \-
     - \-
     - :doc:`top_placement`
   * - top-place-3
     - ``ember_pcl``
     - 16e6e0d, with the earlier best of four
     - detailed placement
     - -762.3
     - -32,600
     - not run
     - \-
     - \-
     - \-
     - :doc:`top_placement`
   * - top-place-4
     - ``ember_pcl``
     - 16e6e0d
     - detailed placement
     - -176.3
     - -1,620
     - not run
     - \-
     - \-
     - \-
     - :doc:`top_placement`
   * - top-place-5
     - ``ember_pcl``
     - fa77e2b
     - detailed placement
     - -12.0
     - -17.1
     - not run
     - \-
     - \-
     - \-
     - :doc:`top_placement`
   * - function-1
     - both
     - 4e968d1
     - RTL bench and mutants (bank 80%, top pass)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`function_checks`
   * - function-2
     - both
     - 70ac049
     - RTL bench and mutants (bank 93.3% and 75%, top 100% and 100%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`function_checks`
   * - coverage-1
     - ``ember_pcl``
     - 0976e21
     - RTL coverage, 100% of 380 lines and 123 branches
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`function_checks`
   * - bank-cts-1
     - ``pcl_bank``
     - c3dd035 (before)
     - clock tree
     - -34.2
     - \-
     - -96.5
     - \-
     - \-
     - \-
     - :doc:`clock_trees`
   * - bank-cts-4
     - ``pcl_bank``
     - c3dd035
     - clock tree
     - -6.1
     - -39.5
     - +8.7
     - \-
     - \-
     - \-
     - :doc:`clock_trees`
   * - bank-cts-5
     - ``pcl_bank``
     - 961884a
     - clock tree
     - -24.2
     - -480.0
     - -32.4
     - \-
     - \-
     - \-
     - :doc:`clock_trees`
   * - bank-grt-3
     - ``pcl_bank``
     - 715d1f1
     - global route
     - \-
     - \-
     - \-
     - 1,995
     - \-
     - \-
     - :doc:`bank_routing`
   * - bank-grt-4
     - ``pcl_bank``
     - 715d1f1
     - global route (failed, GRT-0116)
     - \-
     - \-
     - \-
     - 36
     - \-
     - \-
     - :doc:`bank_routing`
   * - bank-grt-5
     - ``pcl_bank``
     - 961884a
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`bank_routing`
   * - bank-route-1
     - ``pcl_bank``
     - 715d1f1
     - detailed route (failed, DRT-0255)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`bank_routing`
   * - bank-route-2
     - ``pcl_bank``
     - 961884a
     - detailed route, stopped at 6 iterations
     - \-
     - \-
     - \-
     - 0
     - 5,276 (router)
     - \-
     - :doc:`bank_routing`
   * - bank-route-3
     - ``pcl_bank``
     - c832247
     - detailed route, 4 iterations
     - \-
     - \-
     - \-
     - 0
     - 6,240 (router)
     - \-
     - :doc:`bank_routing`
   * - bank-signoff-1
     - ``pcl_bank``
     - c832247
     - sign-off, power and IR stopped on scan names
     - -123.4
     - -22,560
     - -48.5 (SS), -34.2 (FF)
     - 0
     - 677 (deck)
     - 2,115
     - :doc:`bank_routing`
   * - bank-signoff-2
     - ``pcl_bank``
     - b7baf74
     - sign-off, whole
     - -123.4
     - -22,560
     - -48.5 (SS), -34.2 (FF)
     - 0
     - 677 (deck), 6,207 (router)
     - 2,115
     - :doc:`bank_routing`
   * - top-cts-2
     - ``ember_pcl``
     - 715d1f1
     - clock tree, stock balancing (trial)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`clock_trees`
   * - top-cts-3
     - ``ember_pcl``
     - 715d1f1
     - clock tree, no latency balancing (trial)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`clock_trees`
   * - top-cts-5
     - ``ember_pcl``
     - 961884a
     - clock tree, hold repair stopped at 5,600 buffers
     - -171.6
     - \-
     - -182 (stopped)
     - \-
     - \-
     - \-
     - :doc:`clock_trees`
   * - top-cts-6
     - ``ember_pcl``
     - b7baf74
     - clock tree, balanced to the banks
     - -142.6
     - -8,046
     - -282 (not repaired)
     - \-
     - \-
     - \-
     - :doc:`clock_trees`
   * - top-grt-1
     - ``ember_pcl``
     - b7baf74
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`clock_trees`
   * - scan-1
     - ``pcl_bank``
     - b7baf74
     - scan shift through the routed bank's 4 chains
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - top-route-1
     - ``ember_pcl``
     - b7baf74
     - detailed route, 4 iterations
     - \-
     - \-
     - \-
     - 0
     - 1,119 (router)
     - \-
     - :doc:`top_routing`
   * - xcheck-1
     - both
     - b7baf74
     - four-state reset run, RTL and routed netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - targets-1
     - both
     - b7baf74
     - layout targets, all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - flat-1
     - both
     - b7baf74
     - flat timing, extracted
     - -423.3
     - -209,466
     - -244.3 (SS), -153.1 (FF)
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - top-signoff-1
     - ``ember_pcl``
     - b7baf74
     - sign-off, whole
     - -242.6
     - -18,960
     - -177.4 (SS), -117.9 (FF)
     - 0
     - 1,119 (router)
     - \-
     - :doc:`top_routing`
   * - bank-cts-6
     - ``pcl_bank``
     - 2a860d3
     - clock tree, hook repair
     - -57.1
     - -4,439
     - -56.2
     - \-
     - \-
     - \-
     - :doc:`bank_routing`
   * - bank-grt-6
     - ``pcl_bank``
     - 2a860d3
     - global route, repair
     - -45.0
     - -3,584
     - -2.7 (10 ps margin)
     - 0
     - \-
     - \-
     - :doc:`bank_routing`
   * - bank-route-4
     - ``pcl_bank``
     - 2a860d3
     - detailed route, 16 iterations
     - \-
     - \-
     - \-
     - 0
     - 2 (router)
     - \-
     - :doc:`bank_routing`
   * - bank-signoff-3
     - ``pcl_bank``
     - 2a860d3
     - sign-off, whole
     - -150.9
     - \-
     - -15.8 (FF)
     - 0
     - 3 (router), deck clean on 130 windows
     - 2,305
     - :doc:`bank_routing`
   * - top-xing-1
     - ``ember_pcl``
     - 2a860d3
     - sign-off, structure and crossings on top-route-1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`top_routing`
   * - top-cts-7
     - ``ember_pcl``
     - 3f1909c
     - clock tree, hook setup repair
     - -114.3
     - -2,439
     - -253.1
     - \-
     - \-
     - \-
     - :doc:`clock_balance`
   * - top-balance-1
     - ``ember_pcl``
     - 75c6ed9
     - clock balance after the tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`clock_balance`
   * - top-grt-2
     - ``ember_pcl``
     - 75c6ed9
     - global route, repair
     - -74.1
     - -3,157
     - -142.6 (34 buffers)
     - 0
     - \-
     - \-
     - :doc:`top_routing`
   * - top-route-2
     - ``ember_pcl``
     - 75c6ed9
     - detailed route, 4 iterations
     - \-
     - \-
     - \-
     - 0
     - 1,078 (router)
     - \-
     - :doc:`top_routing`
   * - top-signoff-2
     - ``ember_pcl``
     - 75c6ed9
     - sign-off, all checks but DRC
     - -53.0
     - -5,752
     - -110.0 (SS, shift), -48.5 (FF)
     - 0
     - 877 (router)
     - 1,907
     - :doc:`top_routing`
   * - flat-2
     - both
     - 2a860d3
     - flat timing, extracted
     - -210.0
     - -60,107
     - -82.3 (SS), -56.3 (FF)
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - targets-2
     - both
     - 2a860d3
     - layout targets, all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - scan-2
     - both
     - 2a860d3
     - scan shift, 24 chains passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - xcheck-2
     - both
     - 2a860d3
     - four-state reset, gate level, passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`own_checks`
   * - top-drc-1
     - ``ember_pcl``
     - 75c6ed9
     - sign-off, DRC alone
     - \-
     - \-
     - \-
     - \-
     - 109 (deck, 601 of 3,002 windows)
     - \-
     - :doc:`top_routing`
   * - function-3
     - both
     - bcaddbc
     - function checks, coverage at both levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`function_checks`
   * - bank-route-5
     - ``pcl_bank``
     - a6c2721
     - detailed route, 15 iterations (cap)
     - \-
     - \-
     - \-
     - 0
     - 18 (router)
     - \-
     - :doc:`bank_pass5`
   * - bank-signoff-4
     - ``pcl_bank``
     - 8ce7034
     - sign-off, whole
     - -79.4
     - -8,961
     - -13.0 (FF)
     - 0
     - 18 (router), deck clean
     - 2,255
     - :doc:`bank_pass5`
   * - top-route-3
     - ``ember_pcl``
     - 47e3da7
     - detailed route, converged in 7 iterations
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - :doc:`top_pass3`
   * - top-signoff-3
     - ``ember_pcl``
     - 8ce7034
     - sign-off, whole
     - -82.3
     - -2,903
     - -131.4 (SS, shift), -90.8 (FF)
     - 0
     - 0 (router), deck clean
     - 1,875
     - :doc:`top_pass3`
   * - flat-3
     - both
     - 8ce7034
     - flat timing, extracted (top-signoff-3 with bank-signoff-3)
     - -311.6
     - -62,840
     - -86.1 (SS), -90.8 (FF)
     - \-
     - \-
     - \-
     - :doc:`top_pass3`
   * - targets-3, scan-3, xcheck-3
     - both
     - 8ce7034
     - layout targets, scan shift, four-state reset, all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`top_pass3`
   * - bank-signoff-5
     - ``pcl_bank``
     - 7320356
     - sign-off, whole, on bank-route-5 after the rewritten post-route ECO (36 hold swaps)
     - -92.7
     - -9,869
     - -13.0 (FF)
     - 0
     - 18 (router), deck clean
     - 2,255
     - :doc:`top_pass4`
   * - bank-route-6a
     - ``pcl_bank``
     - 7320356 with the settings in the record
     - global route, stopped: repair margins of 20% put 2,479 hold buffers in after the tree
     - -135.9 (estimate, start of repair)
     - -7,416
     - \-
     - 0
     - \-
     - \-
     - :doc:`bank_pass6`
   * - bank-route-6
     - ``pcl_bank``
     - 7320356 with the settings in the record
     - detailed route from bank-route-5's global route, stopped after 21 iterations at 19 markers
     - \-
     - \-
     - \-
     - 0
     - 19 (router)
     - \-
     - :doc:`bank_pass6`
   * - top-route-4a
     - ``ember_pcl``
     - 7320356
     - global route, stopped: shift hold buffers in the AXI read path, divider clock on one 272 um wire
     - -90.2 (estimate, after repair)
     - -21,564
     - -164.8 (estimate, stopped)
     - 0
     - \-
     - \-
     - :doc:`top_pass4`
   * - top-route-4
     - ``ember_pcl``
     - f5afc44, a033785 from detailed routing
     - detailed route on bank-route-5 after its ECO
     - -106.6 (estimate, after repair)
     - -11,384
     - -200.6 (estimate, two-corner artefact)
     - 0
     - see the record
     - \-
     - :doc:`top_pass4`
   * - top-signoff-4
     - ``ember_pcl``
     - c14ba4b
     - sign-off, whole, on top-route-4
     - -120.5
     - -4,230
     - -165.5 (SS, shift), -50.9 (FF)
     - 0
     - 0 (router), deck clean
     - 2,207
     - :doc:`top_pass4`
   * - flat-4
     - both
     - c14ba4b
     - flat timing, extracted (top-signoff-4 with bank-signoff-5)
     - -99.8
     - -38,861
     - -64.9 (SS), -50.9 (FF); shift -165.5 (SS)
     - \-
     - \-
     - \-
     - :doc:`top_pass4`
   * - targets-4, scan-4, xcheck-4
     - both
     - e37c29a
     - layout targets, scan shift, four-state reset on the routed netlists, all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`top_pass4`
   * - bank-signoff-6
     - ``pcl_bank``
     - d5be227
     - sign-off, whole, on bank-route-5's own routed database (the ECO stage makes no swap)
     - -79.4
     - -8,961
     - -13.0 (FF)
     - 0
     - 18 (router), deck clean
     - 2,255
     - :doc:`bank_pass7`
   * - bank-route-7t
     - ``pcl_bank``
     - 3606e43 with the settings in the record
     - global route, stopped: a 75 ps setup margin put 2,496 hold buffers in after the tree
     - -74.3 (estimate, after repair)
     - -10,853
     - -44.2 (estimate)
     - 0
     - \-
     - \-
     - :doc:`bank_pass7`
   * - bank-route-8t
     - ``pcl_bank``
     - 145d7bf with the settings in the record
     - global route, stopped: one site of cell padding left the incremental route congested
     - -55.9 (estimate, after repair)
     - -7,356
     - -12.8 (estimate)
     - congested
     - \-
     - \-
     - :doc:`bank_pass7`
   * - top-route-5a
     - ``ember_pcl``
     - 79306a0
     - detailed route, stopped in its second iteration for the E9 branch (top-route-5)
     - -102.9 (estimate, slow corner alone)
     - -9,578
     - +2.4 (FF, estimate)
     - 0
     - 6,296 (router, first iteration)
     - \-
     - :doc:`top_pass5`
   * - top-route-5
     - ``ember_pcl``
     - 3606e43 (placement and tree of top-route-4)
     - detailed route on bank-route-5, no violation after 7 iterations
     - -23.7 (estimate, slow corner alone)
     - -46
     - -2.9 (FF, estimate)
     - 0
     - 0 (router)
     - \-
     - :doc:`top_pass5`
   * - top-route-6t
     - ``ember_pcl``
     - 145d7bf, 733f6d8
     - global route on top-route-5's tree, setup (and from 733f6d8 slew) repaired again at the slow corner alone
     - -13.8 (estimate, slow corner alone)
     - \-
     - -2.9 (FF, estimate)
     - 0
     - \-
     - \-
     - :doc:`top_pass5`
   * - top-signoff-5
     - ``ember_pcl``
     - 8ee72d2
     - sign-off, whole, on top-route-5
     - -39.2
     - -235
     - -93.7 (SS, shift), -25.9 (FF)
     - 0
     - 0 (router), deck clean
     - 2,178
     - :doc:`top_pass5`
   * - flat-5
     - both
     - 8ee72d2
     - flat timing, extracted (top-signoff-5 with bank-signoff-6), func at SS, TT and FF
     - -103.1
     - -14,766
     - +10.0 (SS), +4.6 (TT), -14.7 (FF); shift -137.1 (SS)
     - \-
     - \-
     - \-
     - :doc:`top_pass5`
   * - targets-5, scan-5, xcheck-5
     - both
     - 8ee72d2
     - layout targets, scan shift, four-state reset on the routed netlists, all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`top_pass5`
   * - bank-route-5e
     - ``pcl_bank``
     - f008cae
     - post-route ECO, RVT to LVT, one corner a session on the extracted wires, on a copy of bank-route-5
     - -58.5 (stage's check)
     - -4,806
     - -13.0 (FF)
     - \-
     - 18 (router)
     - \-
     - :doc:`route_eco`
   * - bank-signoff-7
     - ``pcl_bank``
     - 51c4b1f
     - sign-off, whole, on bank-route-5e
     - -58.5
     - -4,806
     - -13.0 (FF)
     - \-
     - 18 (router), deck clean
     - 2,255
     - :doc:`bank_pass8`
   * - bank-route-9
     - ``pcl_bank``
     - a611db3
     - the whole bank from an empty build folder (10 threads), 18 router markers after 15 iterations, ECO with SLVT and slew swaps
     - -27.8 (stage's check; router's database -79.4)
     - -451
     - -13.0 (FF)
     - 0
     - 18 (router)
     - 2,255
     - :doc:`bank_pass8`
   * - bank-signoff-8
     - ``pcl_bank``
     - a611db3
     - sign-off, whole, on bank-route-9: the GDS merge had left the SLVT cells off their places
     - -27.8
     - -451
     - -13.0 (FF)
     - \-
     - deck failed (772 cells)
     - 2,255
     - :doc:`bank_pass8`
   * - bank-signoff-9
     - ``pcl_bank``
     - 3f03bac
     - sign-off, whole, on bank-route-9 with a merge that lacked the RVT LEF
     - -27.8
     - -451
     - -13.0 (FF)
     - \-
     - deck failed (39,418 cells)
     - 2,255
     - :doc:`bank_pass8`
   * - bank-signoff-10
     - ``pcl_bank``
     - 5babedf
     - sign-off, whole, on bank-route-9
     - -27.8
     - -451
     - -13.0 (FF)
     - \-
     - 18 (router), deck clean
     - 2,255
     - :doc:`bank_pass8`
   * - top-route-6
     - ``ember_pcl``
     - \-
     - detailed route on top-route-6t's repairs; stopped by the machine in its fifth iteration (6,322, 1,674, 1,180, 72)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`top_pass6`
   * - top-route-7
     - ``ember_pcl``
     - a611db3
     - from an empty build folder (8 threads) to the second iteration of the detailed route; stopped for top-route-8
     - -13.8 (estimate, slow corner alone)
     - \-
     - -2.9 (FF, estimate)
     - 0
     - \-
     - \-
     - :doc:`top_pass6`
   * - top-route-8
     - ``ember_pcl``
     - 5a62a6b to the route, 27a74bf after
     - top-route-7's tree, test clock taps moved in the clock balance, detailed route (12 threads) to no violation in 6 iterations, ECO with SLVT and slew swaps
     - -27.7 (ECO's check; -53.3 routed)
     - -28
     - -26.2 (FF, ECO's check)
     - 0
     - 0 (router)
     - 2,152
     - :doc:`top_pass6`
   * - top-signoff-6
     - ``ember_pcl``
     - 27a74bf
     - sign-off, whole, on top-route-8 (levels open: no bank run had judged the bank's new GDS file)
     - -27.7
     - -28
     - -15.9 (SS), -26.2 (FF); shift -8.7 (SS)
     - 0
     - 0 (router), deck clean
     - 2,152
     - :doc:`top_pass6`
   * - flat-6
     - both
     - 27a74bf
     - flat timing, extracted (top-signoff-6 with bank-signoff-10), func at SS, TT and FF, shift at SS and FF
     - -64.9
     - -680
     - -15.9 (SS), +3.1 (TT), -6.6 (FF); shift -16.0 (SS), -37.7 (FF)
     - \-
     - \-
     - \-
     - :doc:`top_pass6`
   * - targets-6, scan-6, xcheck-6, handoff-6
     - both
     - 27a74bf (handoff-6: ed4bbe5)
     - layout targets, scan shift, four-state reset on the routed netlists, hand-off views read back, all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`top_pass6`
   * - bank-signoff-11
     - ``pcl_bank``
     - 8d3c731
     - sign-off, whole, on bank-route-9 after its final stage wrote the GDS file again; every item as in bank-signoff-10
     - -27.8
     - -451
     - -13.0 (FF)
     - \-
     - 18 (router), deck clean
     - 2,255
     - :doc:`bank_pass8`
   * - top-signoff-7
     - ``ember_pcl``
     - 8d3c731
     - sign-off, whole, on top-route-8 with bank-signoff-11 matched: power and drop with the banks' current (639.4 mW, 0.78% on VDD), levels open on the bank's OPEN
     - -27.7
     - -28
     - -15.9 (SS), -26.2 (FF); shift -8.7 (SS)
     - 0
     - 0 (router), deck clean
     - 2,152
     - :doc:`top_pass6`
   * - top-cts-9
     - ``ember_pcl``
     - 1888438, with the gated registers left out of the spine mean
     - clock balance and shift-mode hold, then stopped at global route: gated groups 477 to 724 ps, shift hold -116.8 ps after 2,910 buffers; dropped
     - \-
     - \-
     - -116.8 (shift, placement wires)
     - \-
     - \-
     - \-
     - :doc:`release_pass`
   * - top-grt-t2
     - ``ember_pcl``
     - 1888438, repair sessions with the routed bank's views
     - the three repair sessions after global routing on top-route-8's global route; every figure as in top-route-8; dropped
     - -21.9
     - \-
     - +4.9 (FF)
     - \-
     - \-
     - \-
     - :doc:`release_pass`
   * - bank-grt-x2
     - ``pcl_bank``
     - 1888438 with the bank changes of b83a835
     - synthesis to global route, 10 threads (bank-grt-x on 6 threads gave the same figures); scan_in[1] hold at FF +7.9 ps on placement wires
     - -53.6
     - -3,962
     - -36.7 (flow constraints)
     - \-
     - \-
     - \-
     - :doc:`release_pass`
   * - bank-signoff-12 (release-1)
     - ``pcl_bank``
     - b83a835
     - built from a clean checkout with an empty build folder on 8 threads, and signed off whole; LVS clean, clock pin slew met
     - -30.2
     - -943
     - -6.7 (FF)
     - \-
     - 5 (router), deck clean
     - 2,261
     - :doc:`release_pass`
   * - release-bank-1
     - ``pcl_bank``
     - b83a835
     - ``signoff run --release`` on bank-signoff-12's build: SIGNOFF FAIL (routing, LVS pending row, slack, clocks, electrical)
     - -30.2
     - -943
     - -6.7 (FF)
     - \-
     - 5 (router)
     - 2,261
     - :doc:`release_pass`
   * - top-signoff-8 (release-1)
     - ``ember_pcl``
     - b83a835
     - built from a clean checkout against bank-signoff-12's bank, router 0 after 13 iterations, signed off whole; setup met, deck 2 M4 spacing markers
     - +0.8
     - 0
     - met (SS, TT); -3.4 (FF); shift -5.5 (SS)
     - 0
     - 0 (router), 2 (deck)
     - 2,169
     - :doc:`release_pass`
   * - flat-7, targets-7, scan-7, xcheck-7 (release-1)
     - both
     - b83a835
     - flat timing fails (setup -65.7 ps, insertion 640.2 ps, skew 220.6 ps, input budgets 578 to 701 ps); targets, scan shift, four-state reset and every planted fault pass
     - -65.7
     - -1,600
     - +5.0 (SS), -26.1 (FF); shift -5.3 (SS), -47.8 (FF)
     - \-
     - \-
     - \-
     - :doc:`release_pass`
   * - handoff-7
     - both
     - b83a835
     - ``make handoff`` on release-1's build: all 19 views built and read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release_pass`
   * - release-top-1
     - ``ember_pcl``
     - b83a835
     - ``signoff run --release`` on top-signoff-8's build: SIGNOFF FAIL (DRC, slack, clocks, electrical, levels)
     - +0.8
     - 0
     - -7.3 (FF, output hold in shift)
     - 0
     - 2 (deck)
     - 2,169
     - :doc:`release_pass`
   * - top-grt-s1
     - ``ember_pcl``
     - 0a39bc5
     - global route, stations only; stopped
     - -102.1 (grt, u_range.hit[4]); shift -151.3 at scan_en
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`station_pass`
   * - top-grt-s2
     - ``ember_pcl``
     - 50604ff, in part
     - clock tree; scan_en tree, gate taps within 60 um; stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`station_pass`
   * - top-grt-s3
     - ``ember_pcl``
     - 50604ff, in part
     - global route repair; flattened gated groups; stopped
     - +1.3 (grt)
     - \-
     - -63.6 (shift, placement wires, clk_axi_out)
     - 0
     - \-
     - \-
     - :doc:`station_pass`
   * - top-route-9
     - ``ember_pcl``
     - 50604ff
     - final; router 9,259 ... 0 in 9 iterations; ECO 146 swaps
     - -67.8 before the ECO, +1.6 after (in its session)
     - -330.6 before the ECO
     - +7.5 (FF, grt)
     - 0
     - 0 (router)
     - 2,939
     - :doc:`station_pass`
   * - top-signoff-9
     - ``ember_pcl``
     - 50604ff
     - ``signoff run`` whole: SIGNOFF OPEN (DRC, slack, clocks, electrical, levels)
     - +1.6
     - 0
     - -29.5 (FF), -20.9 (shift, SS)
     - 0
     - 2 (deck, the bank's)
     - 2,939
     - :doc:`station_pass`
   * - flat-8
     - both
     - 50604ff
     - flat timing on top-signoff-9 and bank-signoff-12; bank port budgets met
     - -17.3
     - -33.3
     - -2.3 (SS), -34.9 (FF); shift -6.9 (SS), -34.9 (FF)
     - \-
     - \-
     - \-
     - :doc:`station_pass`
   * - targets-8
     - both
     - 50604ff
     - layout targets on top-route-9: PASS (SLVT 7.8%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`station_pass`
   * - scan-8
     - ``ember_pcl``
     - 50604ff
     - scan shift through the 20 chains of top-route-9: PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`station_pass`
   * - bank-route-10
     - ``pcl_bank``
     - dd7a27c, BANK_PORT_REGISTER_MOVE=25
     - final, 4 threads; router 16,884 ... 3 in 16 iterations
     - -65.7 (grt); -92.7 before the ECO, -43.7 after (in its session)
     - -5,753.7 (grt)
     - -30.2 (FF, grt, flow constraints)
     - 0
     - 3 (router)
     - \-
     - :doc:`station_pass`
   * - bank-signoff-13
     - ``pcl_bank``
     - dd7a27c, BANK_PORT_REGISTER_MOVE=25
     - ``signoff run`` whole on bank-route-10: SIGNOFF FAIL (LVS short, VDD to net7966)
     - -43.7
     - -1,498
     - -5.1 (FF)
     - 0
     - 0 (deck); 3 (router); 1 LVS short
     - 2,262
     - :doc:`station_pass`
   * - bank-eco-x1
     - ``pcl_bank``
     - probe on release-1's bank
     - inserted repeater and 4 hold buffers, one incremental router pass
     - -30.2
     - \-
     - +0.3 (FF)
     - \-
     - 299 (router)
     - \-
     - :doc:`station_pass`
   * - bank-eco-x2
     - ``pcl_bank``
     - probe on release-1's bank
     - inserted repeater and 2 hold buffers, incremental pass and 3 repair passes
     - -30.2
     - -942.4
     - -0.5 (FF)
     - \-
     - 3 (router)
     - \-
     - :doc:`station_pass`
   * - top-route-10
     - ``ember_pcl``
     - c1d1166
     - detailed route (9 iterations, 0 markers) and post-route ECO (111 swaps)
     - +0.9 (ECO session)
     - 0
     - +1.5 (FF, ECO session)
     - 0
     - 0 (router)
     - 2,710
     - :doc:`hold_views_pass`
   * - top-signoff-10
     - ``ember_pcl``
     - c1d1166
     - ``signoff run`` whole, not recorded: SIGNOFF FAIL (record; electrical passes under a pending row), open DRC, slack, clocks, levels
     - +0.9
     - 0
     - met in func; -6.8 (shift, FF)
     - 0
     - 2 (deck, the bank's)
     - 2,710
     - :doc:`hold_views_pass`
   * - top-signoff-11
     - ``ember_pcl``
     - c1d1166
     - ``signoff run`` whole on top-route-10, recorded: SIGNOFF OPEN (DRC, slack, clocks, levels)
     - +0.9
     - 0
     - met in func; -3.7 (shift, SS), -6.8 (shift, FF)
     - 0
     - 2 (deck, the bank's)
     - 2,710
     - :doc:`hold_views_pass`
   * - top-balance-p1
     - ``ember_pcl``
     - probe on c1d1166
     - clock balance and shift-mode hold stage, a padded AXI test clock tap chosen over a late one: ``clk_axi_out`` 29.1 ps short of shift hold after the stage; stopped
     - \-
     - \-
     - -29.1 (shift, placement)
     - \-
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - bank-grt-w150
     - ``pcl_bank``
     - probe on c1d1166
     - global route, wires cut at 150 um in the repair
     - -74.1 (global route)
     - \-
     - -36.2 (global route)
     - 0
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - bank-route-11
     - ``pcl_bank``
     - probe on c1d1166
     - wires cut at 180 um; detailed route to the cap of 15 iterations and the ECO
     - -31.0 (ECO session)
     - -865.3
     - -24.8 (FF, ECO session)
     - 0
     - 6 (router)
     - 2,280
     - :doc:`hold_views_pass`
   * - bank-signoff-14
     - ``pcl_bank``
     - probe on c1d1166
     - ``signoff run`` whole on bank-route-11: SIGNOFF FAIL (LVS short VDD to ``net12015``)
     - -31.0
     - -865.3
     - -0.5 (FF)
     - 0
     - 6 (router), 1 short
     - 2,280
     - :doc:`hold_views_pass`
   * - bank-signoff-15
     - ``pcl_bank``
     - c1d1166
     - ``signoff run`` whole on release-1's bank, recorded (latency 12): SIGNOFF OPEN (routing, slack, clocks, electrical)
     - -30.2
     - -942.7
     - -6.7 (FF)
     - 0
     - 5 (router)
     - 2,261
     - :doc:`hold_views_pass`
   * - flat-9
     - both
     - c1d1166
     - flat timing on top-signoff-11 and bank-signoff-15; ``u_bank_sw``'s ``rst_n`` 532.0 ps against its 520 ps budget
     - -13.8
     - -137.2
     - -63.3 (SS), -45.0 (TT), -35.2 (FF); shift -63.3 (SS), -35.2 (FF)
     - \-
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - targets-9
     - both
     - c1d1166
     - layout targets on top-route-10: PASS (SLVT 8.0%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - xcheck-8
     - ``ember_pcl``
     - c1d1166
     - four-state reset simulation of top-signoff-9's and bank-signoff-12's netlists: PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - scan-9
     - ``ember_pcl``
     - c1d1166
     - scan shift through the 20 chains of top-route-10: PASS (after an ICGx4 simulation model; FAIL before it)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - xcheck-9
     - both
     - c1d1166
     - four-state reset simulation of top-signoff-11's and bank-signoff-15's netlists: PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - handoff-8
     - both
     - c1d1166
     - hand-off views of top-route-10 and release-1's bank: all 19 read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`hold_views_pass`
   * - top-route-11
     - ``ember_pcl``
     - 09ad3c0
     - global route, then detailed route stopped in its tenth iteration (28 markers after the ninth)
     - +0.5 (global route)
     - \-
     - +15.2 (FF, global route)
     - 0
     - 28 (router, not converged)
     - \-
     - :doc:`hold_views_pass`
   * - bank-views-16
     - ``pcl_bank``
     - a4cf179
     - views of release-1's routed bank without the driving cell: registers' mean 286.1, 235.8, 207.4 ps (330.9, 260.6, 223.2 before)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`views_pass`
   * - top-route-11 (resumed)
     - ``ember_pcl``
     - 09ad3c0
     - detailed route from global route again, the same counts; stopped in its tenth iteration (28 markers after the ninth)
     - \-
     - \-
     - \-
     - 0
     - 28 (router, not converged)
     - \-
     - :doc:`views_pass`
   * - top-route-12
     - ``ember_pcl``
     - a4cf179
     - from top-route-11's tree stage: clock balance on bank-views-16, global route, detailed route (10 iterations, 0 markers), post-route ECO (103 swaps)
     - +4.0 (ECO session)
     - 0
     - -0.1 (FF, ECO session)
     - 0
     - 0 (router)
     - 2,771
     - :doc:`views_pass`
   * - top-signoff-12
     - ``ember_pcl``
     - a4cf179
     - ``signoff run`` whole on top-route-12, recorded: SIGNOFF FAIL (a stale pending row for clocks, one pin over the slew limit; open DRC, slack, levels)
     - +4.0
     - 0
     - -0.1 (func, FF); shift met
     - 0
     - 2 (deck, the bank's)
     - 2,771
     - :doc:`views_pass`
   * - top-signoff-13
     - ``ember_pcl``
     - b75175e
     - ``signoff run`` whole on top-route-12 with the corrected pending list, recorded: SIGNOFF OPEN (DRC, slack, electrical, levels)
     - +4.0
     - 0
     - -0.1 (func, FF); shift met
     - 0
     - 2 (deck, the bank's)
     - 2,771
     - :doc:`views_pass`
   * - flat-10
     - both
     - a4cf179
     - flat timing on top-signoff-12 and bank-signoff-15; every bank port budget met; insertion 618.9 ps, skew 173.2 ps
     - -5.2
     - -17.3
     - +19.5 (SS), +10.8 (TT), -11.1 (FF); shift -28.0 (FF)
     - \-
     - \-
     - \-
     - :doc:`views_pass`
   * - targets-10
     - ``ember_pcl``
     - a4cf179
     - target check on top-route-12 and release-1's bank: PASS (SLVT 7.9%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`views_pass`
   * - scan-10, xcheck-10
     - both
     - a4cf179
     - scan shift through 20 chains and four-state reset simulation of top-signoff-12's and bank-signoff-15's netlists: PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`views_pass`
   * - handoff-9
     - both
     - a4cf179
     - hand-off views of top-route-12 and release-1's bank with bank-views-16: all 19 read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`views_pass`
   * - release-2
     - both
     - 95f55ef
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` from a clean clone with an empty build folder, 208 minutes: a step failed (signoff-bank, signoff-top, own-checks)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release2_pass`
   * - bank-signoff-16 (release-2)
     - ``pcl_bank``
     - 95f55ef
     - ``signoff run`` whole, recorded: SIGNOFF OPEN (routing, slack, clocks, electrical); the same figures as bank-signoff-15
     - -30.2
     - -943
     - -6.7 (FF)
     - 0
     - 5 (router, cap of 15)
     - 2,261
     - :doc:`release2_pass`
   * - top-signoff-14 (release-2)
     - ``ember_pcl``
     - 95f55ef
     - ``signoff run`` whole, recorded: SIGNOFF FAIL (a stale pending row for electrical; open DRC, slack, levels); router converged in 13 iterations, 2,494 hold buffers after global routing, 225 ECO swaps
     - +1.1
     - 0
     - -6.1 (func and shift, FF, 49 endpoints)
     - 0
     - 2 (deck, the bank's)
     - 2,816
     - :doc:`release2_pass`
   * - flat-11, scan-11, xcheck-11, targets-11 (release-2)
     - both
     - 95f55ef
     - own checks inside release-2: scan, four-state and targets PASS (SLVT 7.9%); flat FAIL (insertion 632.1 ps, skew 185.0 ps, bank output budgets missed in four placements, spine 37 to 60 ps before the banks)
     - -5.3
     - -16.3
     - -24.6 (FF), shift -36.5 (FF)
     - \-
     - \-
     - \-
     - :doc:`release2_pass`
   * - handoff-10
     - both
     - 95f55ef
     - ``make handoff`` on release-2's build: all 19 views built and read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release2_pass`
   * - release-bank-2
     - ``pcl_bank``
     - 95f55ef
     - ``signoff run --release`` on release-2's bank: SIGNOFF FAIL (routing, slack, clocks, electrical)
     - -30.2
     - -943
     - -6.7 (FF)
     - 0
     - 5 (router)
     - 2,261
     - :doc:`release2_pass`
   * - release-top-2
     - ``ember_pcl``
     - 95f55ef
     - ``signoff run --release`` on release-2's top: SIGNOFF FAIL (DRC, slack, electrical, levels)
     - +1.1
     - 0
     - -6.1 (FF)
     - 0
     - 2 (deck, the bank's)
     - 2,816
     - :doc:`release2_pass`
   * - top-route-13
     - ``ember_pcl``
     - ab59858
     - from top-route-12's tree stage: clock balance with the chain spread along the root net, global route (317 hold buffers), detailed route (14 iterations, 0 markers), post-route ECO (129 swaps)
     - -0.9 (ECO session)
     - -0.9
     - -1.1 (FF, ECO session)
     - 0
     - 0 (router)
     - 2,783
     - :doc:`release2_pass`
   * - top-signoff-15
     - ``ember_pcl``
     - ab59858
     - ``signoff run`` whole on top-route-13, not recorded: SIGNOFF FAIL (the stale electrical row; open DRC, slack, levels); no pin over the slew limit
     - -0.85
     - -0.85
     - func met (+4.4 at FF); shift -5.2 (TT)
     - 0
     - 2 (deck, the bank's)
     - 2,783
     - :doc:`release2_pass`
   * - flat-12
     - both
     - ab59858
     - flat timing on top-signoff-15 and bank-signoff-15; every bank port budget met; insertion 621.2 ps, skew 164.3 ps; spine 15 to 17 ps before the banks
     - -5.2
     - -17.2
     - -3.5 (FF), shift -20.6 (FF), -2.4 (SS)
     - \-
     - \-
     - \-
     - :doc:`release2_pass`
   * - xcheck-12
     - both
     - 9577697
     - ``make xcheck-gates`` on release-2's final netlists: PASS (15 outputs known from cycle 40)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release2_pass`
   * - xcheck-13, scan-12, targets-12
     - both
     - 9577697
     - four-state reset simulation, scan shift through the top's 20 chains and the target check on top-route-13 with release-1's bank: PASS (SLVT 8.0%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release2_pass`
   * - release-3
     - both
     - 191f522
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` from a clean clone with an empty build folder, 4 hours 31 minutes beside other builds: a step failed (own-checks); both sign-off runs OPEN
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release3_pass`
   * - bank-signoff-17 (release-3)
     - ``pcl_bank``
     - 191f522
     - ``signoff run`` whole, recorded: SIGNOFF OPEN (routing, slack, clocks, electrical); the same bank as release-1's and release-2's to the bit
     - -30.2
     - -943
     - -6.7 (FF)
     - 0
     - 5 (router, cap of 15)
     - 2,261
     - :doc:`release3_pass`
   * - top-signoff-16 (release-3)
     - ``ember_pcl``
     - 191f522
     - ``signoff run`` whole, recorded: SIGNOFF OPEN (DRC, slack, levels); router converged in 12 iterations, 1,792 hold buffers after global routing, 109 ECO swaps
     - -13.6
     - -24.6
     - -2.9 (FF); shift -1.2 (TT), -2.7 (FF)
     - 0
     - 2 (deck, the bank's)
     - 2,800
     - :doc:`release3_pass`
   * - flat-13, scan-13, xcheck-14, targets-13 (release-3)
     - both
     - 191f522
     - own checks inside release-3: scan, four-state and targets PASS (SLVT 7.9%); flat FAIL (insertion 635.3 ps, skew 183.2 ps, output budgets missed in three placements, spine 20 to 34 ps before the banks)
     - -13.6
     - -40.6
     - -13.4 (FF), shift -28.4 (FF)
     - \-
     - \-
     - \-
     - :doc:`release3_pass`
   * - bank-route-12
     - ``pcl_bank``
     - 7ce83bd
     - rule enables reset from a register of ``rst_n``; bank flow to the views on 4 threads: setup WNS at global route -23.7 ps (-53.6 ps in release-3's bank); router 37 markers at the cap of 15, still falling
     - \-
     - \-
     - \-
     - 0
     - 37 (router, cap of 15)
     - 2,172
     - :doc:`release3_pass`
   * - bank-signoff-18
     - ``pcl_bank``
     - 7ce83bd
     - ``signoff run`` whole on bank-route-12, not recorded: SIGNOFF FAIL (LVS, 8 shorts; record); open routing, slack, clocks (49.3 ps), electrical (54 pins, worst 374 ps)
     - -1.6
     - -1.6
     - -9.1 (FF, 41 endpoints)
     - 0
     - 37 (router)
     - 2,172
     - :doc:`release3_pass`
   * - bank-route-12m
     - ``pcl_bank``
     - 7ce83bd
     - probe: bank-route-12's tree stage with ``BANK_PORT_REGISTER_MOVE=25``: farthest port register 60.7 to 59.0 ps on placement wires; stopped at global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release3_pass`
   * - top-route-14
     - ``ember_pcl``
     - 479250c
     - top on bank-route-12, placed on 4 threads: tree stage stopped on a dummy load (fixed), shift-mode hold stage's port pass 20.2 to 35.0 ps, global route without overflow, 3,764 hold buffers (setup +1.4 ps, FF hold +18.2 ps); detailed route stopped by the kernel's out-of-memory killer
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`release3_pass`
   * - bank-eco-x3
     - ``pcl_bank``
     - 191f522
     - insertion ECO stage with the clock wires held, on release-3's bank: 11 repeaters and 3 hold buffers chosen; its detailed route ran out of memory in all seven tries; not in the flow
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release3_pass`
   * - handoff-11, xcheck-15
     - both
     - 191f522
     - ``make handoff`` (all 19 views built and read back) and ``make xcheck-gates`` (15 outputs known from cycle 40) on release-3's build: PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release3_pass`
   * - bank-route-13
     - ``pcl_bank``
     - 7ce83bd
     - bank-route-12 again on 8 threads with the router's cap at 30 (probe setting): the same first 15 counts (to 70); stopped there to end the session
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release3_pass`
   * - ci
     - both
     - 479250c
     - ``.ci/run`` on a fresh clone with an empty HOME: every check passed, 10 minutes 25 seconds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release3_pass`
   * - bank-route-14
     - ``pcl_bank``
     - d050d02
     - from bank-route-12's placement, the last clock branch buffers moved to their loads (14 of 16, 986.6 um): tree-stage repair setup -6.3 ps, hold -5.1 ps (1,106 hold buffers); global route no overflow, setup -22.4 ps, hold -9.0 ps (10 ps margin); detailed route stopped once release-4 took its place
     - -22.4
     - -31.7
     - -9.0 (margin 10)
     - 0
     - \-
     - \-
     - :doc:`release4_pass`
   * - release-4
     - both
     - d050d02
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder; see the record for its end
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release4_pass`
   * - bank-signoff-19
     - ``pcl_bank``
     - d050d02
     - ``signoff run`` whole inside release-4, recorded: SIGNOFF FAIL (lvs, clocks); open routing, slack, electrical; 6 router markers after 30 iterations (2 shorts); port register skew 39.2 ps, met; 27 pins over the slew limit, worst 469 ps
     - +0.4
     - 0.0
     - -6.3 SS, -14.7 FF
     - 0
     - 6 markers
     - 2,162
     - :doc:`release4_pass`
   * - bank-route-15
     - ``pcl_bank``
     - d050d02 + probe
     - bank-route-14's tree with 20% slew and capacitance margins in the repair after global routing (probe setting): 134 nets buffered (89 before), global route setup -22.5 ps, hold -12.2 ps (10 ps margin); 10 router markers after 30 iterations; setup before the ECO -100.2 ps
     - +0.1
     - \-
     - -4.9 FF
     - 0
     - 10 markers
     - 2,180
     - :doc:`release4_pass`
   * - bank-signoff-20
     - ``pcl_bank``
     - d050d02 + probe
     - ``signoff run --only`` (layout and timing checks) on bank-route-15, not a sign-off: FAIL (lvs, clocks); 3 shorts; 20 pins over the slew limit, worst 515 ps (a write data net whose repeaters the setup repair removed); port register skew 33.5 ps
     - +0.1
     - \-
     - met SS, -4.9 FF
     - 0
     - 10 markers
     - 2,180
     - :doc:`release4_pass`
   * - top-signoff-17
     - ``ember_pcl``
     - d050d02
     - ``signoff run`` whole inside release-4, recorded: SIGNOFF FAIL (drc only on the stale pending row; the deck is clean); open slack, levels; router converged in 12 iterations; hold met in both modes at every corner; port register skew 32.2 ps; IR 0.86%, 0.77%
     - -22.5
     - -22.5
     - +7.6 FF, +2.8 shift FF
     - 0
     - clean
     - 2,834
     - :doc:`release4_pass`
   * - flat-14
     - both
     - d050d02
     - flat timing inside release-4: FAIL; setup -22.5 ps; hold -2.3 ps SS, -14.7 ps FF (inside the banks); insertion 582.9 ps, met; skew 163.2 ps; outputs missed in three placements (588.0 to 596.1 ps); spine 19 to 22 ps before the banks
     - -22.5
     - -22.5
     - -14.7 FF
     - \-
     - \-
     - \-
     - :doc:`release4_pass`
   * - scan-14, xcheck-16, targets-14
     - both
     - d050d02
     - inside release-4: scan shift through every chain of both levels, the RTL's four-state reset run, the layout targets (SLVT 5.6%): all PASS, and their bad inputs caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release4_pass`
   * - bank-route-16
     - ``pcl_bank``
     - 7a448ea
     - bank-route-14's tree with the repair after global routing at 20% electrical margins and no buffer removal: 134 nets buffered, none removed, global route setup -24.2 ps, hold -12.2 ps (10 ps margin), 3 pins over 320 ps on its global routes; 1 router marker after 30 iterations; setup before the ECO -58.8 ps
     - +0.1
     - \-
     - -6.1 FF
     - 0
     - 1 marker
     - 2,182
     - :doc:`release4_pass`
   * - bank-signoff-21
     - ``pcl_bank``
     - 7a448ea
     - ``signoff run --only`` (layout and timing checks) on bank-route-16, not a sign-off: FAIL (clocks, on the stale pending row); LVS clean; 1 M2 spacing marker; 5 pins over the slew limit, worst 329 ps; hold met at SS, -6.1 ps at FF; port register skew 34.3 ps
     - +0.1
     - \-
     - met SS, -6.1 FF
     - 0
     - 1 marker
     - 2,182
     - :doc:`release4_pass`
   * - handoff-12, xcheck-17
     - both
     - d050d02
     - ``make handoff`` and ``make xcheck-gates`` on release-4's build: all 19 views built and read back; no control output unknown in the final netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release4_pass`
   * - top-synth-acc1efb
     - ``ember_pcl``
     - acc1efb
     - ``make top-final NUM_CORES=8``, the banks given ``RULES``; stopped in the shift-mode hold stage when CI showed that the bank's sign-off function checks refuse the parameter override
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release5_pass`
   * - bank-route-17
     - ``pcl_bank``
     - 2d24db7
     - ``make bank-views NUM_CORES=8`` from synthesis, release-5's bank; equal to bank-route-16 line for line (router counts, 1 marker after 30 iterations); setup before the ECO -58.8 ps, after +0.1 ps (1,221 swaps)
     - +0.1
     - 0.0
     - -6.1 FF
     - 0
     - 1 marker
     - 2,182
     - :doc:`release5_pass`
   * - bank-signoff-22
     - ``pcl_bank``
     - 0fdb37c
     - ``signoff run`` whole in the release-5 checkout, recorded (after a partial run of the layout and timing checks, bank_probe): SIGNOFF OPEN (routing, slack, electrical); LVS clean; port register skew 35.3 ps; 5 pins over the slew limit, worst 329 ps
     - +0.1
     - 0.0
     - -6.1 FF
     - 0
     - 1 marker
     - 2,182
     - :doc:`release5_pass`
   * - top-route-18
     - ``ember_pcl``
     - 4fb0cec
     - ``make top-final NUM_CORES=8`` from synthesis, release-5's top: repair after global routing setup +1.5 ps, FF hold +17.0 ps; router 0 after 14 iterations; ECO setup -59.3 to +0.3 ps (410 swaps), FF hold -10.0 to -7.5 ps
     - +0.3
     - 0.0
     - -7.5 FF
     - 0
     - clean
     - 2,807
     - :doc:`release5_pass`
   * - top-signoff-18
     - ``ember_pcl``
     - 0dff558
     - ``signoff run`` whole in the release-5 checkout, recorded (after a partial run of the timing checks, top_probe): SIGNOFF OPEN (slack, levels); setup met; hold -7.5 ps at FF in both modes (stations to the banks' ``in_key``); port register skew 13.8 ps on ``clk_core``, 39.5 ps on ``clk_axi``; IR 0.88%, 0.83%
     - +0.3
     - 0.0
     - -7.5 FF
     - 0
     - clean
     - 2,807
     - :doc:`release5_pass`
   * - flat-15
     - both
     - 0dff558
     - flat timing on release-5: FAIL; setup +0.3 ps; hold +5.1 ps SS, -22.1 ps FF (stations into ``u_bank_nw``); insertion 622.2 ps; skew 179.4 ps; outputs missed at all four banks (593.7 to 606.3 ps), input missed at ``u_bank_ne`` (529.2 ps); ``u_bank_nw``'s pin 27 to 41 ps after the others'
     - +0.3
     - 0.0
     - -22.1 FF
     - \-
     - \-
     - \-
     - :doc:`release5_pass`
   * - scan-15, xcheck-18, xcheck-19, targets-15, handoff-13
     - both
     - 0dff558
     - on release-5: scan shift through every chain of both levels, the four-state runs of the RTL and of the final netlists, the top at 192 rules, the layout targets (SLVT 6.3%), the hand-off (20 views with the top's abstract): all PASS, and their bad inputs caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release5_pass`

The power grid trials on the routed bank are in :doc:`bank_power_grid`, and
the post-route ECO stage's trials in :doc:`route_eco`.
