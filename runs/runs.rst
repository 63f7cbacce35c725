Runs
====

Every run of the full design that decided something. Slack is at the slow
corner (setup) and the fast corner (hold), in ps. Area is placed standard-cell
area, taps included. Utilization is standard-cell area over core area less
macro area (the plan's definition). Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cells
     - Area um2
     - Record
   * - place 1
     - 09ba7ed
     - placement
     - -3.3
     - -6.6
     - -2.4
     - not run
     - not run
     - 56,222
     - 7,719
     - :doc:`01_first_placement`
   * - place 2
     - 9332dda
     - placement
     - -2.8
     - -3.6
     - -3.9
     - not run
     - not run
     - 55,914
     - 7,687
     - :doc:`01_first_placement`
   * - cts 1
     - 1469d44
     - clock tree
     - +0.15
     - 0
     - +10.0
     - not run
     - not run
     - 62,087
     - see record
     - :doc:`02_first_route`
   * - route 1
     - 1469d44
     - detailed route, stopped
     - -3.35 (GR)
     - see record
     - +8.6 (GR)
     - 0
     - 21 router markers
     - 62,502
     - see record
     - :doc:`02_first_route`
   * - place 3
     - 353e333
     - placement
     - +34.6
     - 0
     - -2.3
     - not run
     - not run
     - 54,380
     - 7,530
     - :doc:`02_first_route`
   * - cts 3
     - 353e333
     - clock tree
     - +0.6
     - 0
     - -4.2
     - not run
     - not run
     - 60,365
     - see record
     - :doc:`02_first_route`
   * - cts 4
     - 78e511e
     - clock tree
     - +1.4
     - 0
     - +11.3
     - not run
     - not run
     - see record
     - see record
     - :doc:`03_full_pass`
   * - route 2
     - 78e511e
     - detailed route, stopped
     - -3.9 (GR)
     - -10.7 (GR)
     - +7.9 (GR)
     - 0
     - 12 router markers
     - see record
     - see record
     - :doc:`03_full_pass`
   * - route 3
     - 260bc6c
     - final, sign-off
     - -66.5
     - -284.7
     - -35.0 (func), -61.0 (shift)
     - 0
     - 20 router markers, 0 deck markers
     - 61,370
     - 8,896
     - :doc:`03_full_pass`
   * - place 4
     - f0d9535
     - placement
     - +59.9
     - 0
     - -1.9
     - not run
     - not run
     - 53,787
     - 7,458
     - :doc:`04_closure`
   * - cts 5
     - 3154637
     - clock tree
     - +0.5
     - 0
     - +9.6
     - not run
     - not run
     - 64,700
     - 9,218
     - :doc:`04_closure`
   * - route 4
     - 3154637
     - detailed route, converged
     - +19.6 (GR)
     - 0 (GR)
     - +14.3 (GR)
     - 0
     - 0 router markers
     - 65,458
     - 9,297
     - :doc:`04_closure`
   * - repair 4
     - 2255261
     - repair on the routed database, stopped
     - +30.3
     - 0
     - -1.5
     - not run
     - stopped on DRT-1231
     - see record
     - see record
     - :doc:`04_closure`
   * - final 4
     - c7032ad
     - final, sign-off
     - +30.3
     - 0
     - -2.1
     - 0
     - 0 router markers, 0 deck markers
     - 65,458
     - 9,297
     - :doc:`04_closure`
   * - final 5
     - on d2ec2d0, uncommitted
     - final stage, routing the changes, stopped
     - +30.3
     - 0
     - +12.0 (flow)
     - not run
     - 7,646 after 3 iterations
     - see record
     - see record
     - :doc:`05_final_stage`
   * - final 7
     - 8d25ffc
     - final, sign-off
     - +31.3
     - 0
     - +8.7
     - 0
     - 0 router markers, 0 deck markers
     - 65,558
     - 9,308
     - :doc:`05_final_stage`
   * - cts scan-order
     - d1064c8 (branch scan-order)
     - clock tree, stopped before hold repair
     - -204.8 (before repair)
     - see record
     - -74.3 (7,828 endpoints)
     - not run
     - not run
     - see record
     - see record
     - :doc:`06_scan_hold`
   * - clean 1
     - 1366234
     - make signoff from a clean checkout: base revision, release sign-off
     - +31.3
     - 0
     - +8.7
     - 0
     - 0 router markers, 0 deck markers
     - as final 7
     - as final 7
     - :doc:`07_release`
   * - eco round 1 (clean 1)
     - 1366234
     - ECO round 1 at 1.0667 ns, sign-off
     - +4.6
     - 0
     - +9.6
     - 0
     - 0 router markers, 0 deck markers
     - 65,587
     - 9,311
     - :doc:`07_release`
   * - cts middle-55, -60, -75, -85
     - branches middle-density-55, -60, -75, -85
     - clock tree (placement and tree only)
     - +0.71, +0.16, +0.20, +1.17
     - 0
     - +3.35, -14.66, +11.43, +10.90
     - not run
     - not run
     - see record
     - see record
     - :doc:`06_scan_hold`
   * - clean 2
     - 6a5f378 (ECO round at 3ad2b81)
     - make signoff from a clean checkout: base revision, release sign-off;
       ECO round 1 cut off in its detailed route
     - +28.8
     - 0
     - +11.8
     - 0
     - 0 router markers, 0 deck markers
     - 65,610
     - 9,390
     - :doc:`08_clean2`
   * - clean 3
     - 361048a
     - make signoff from a clean checkout: base revision, release sign-off
     - +28.8
     - 0
     - +11.8
     - 0
     - 0 router markers, 0 deck markers
     - 65,610
     - 9,390
     - :doc:`09_clean3`
   * - eco round 1 (clean 3)
     - 361048a
     - ECO round 1 at 1.0667 ns, sign-off
     - +4.7
     - 0
     - +11.9
     - 0
     - 0 router markers, 0 deck markers
     - 65,611
     - 9,390
     - :doc:`09_clean3`
   * - clean 4
     - fb27629
     - make signoff from a clean checkout: lighter tree, chains by clock leaf, new hold margins; sign-off fails on clock-pin slew and one M4 spacing
     - +40.9
     - 0
     - +1.2
     - 0
     - 1 router marker, 2 deck markers (sign-off's checks)
     - 57,107
     - 7,903
     - :doc:`10_recovery`
   * - eco round 1 (clean 4)
     - fb27629
     - ECO round 1 at 1.0667 ns, sign-off fails as the base
     - +11.2
     - 0
     - +2.2
     - 0
     - 1 router marker, 2 deck markers (sign-off's checks)
     - 57,112
     - 7,904
     - :doc:`10_recovery`
   * - clean 5
     - 6d416db
     - stopped in its route once clean 4's sign-off had failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`10_recovery`
   * - clean 6
     - 1bf8d67
     - make signoff from a clean checkout, with every clock gate copied; base revision fails hold by 0.1 ps in sign-off
     - +2.6
     - 0
     - -0.1
     - 0
     - 0 router markers
     - 57,382
     - 7,944
     - :doc:`10_recovery`
   * - clean 7
     - 3bdbadb
     - make signoff from a clean checkout: base revision, release sign-off (release 1.2)
     - +8.0
     - 0
     - +3.8
     - 0
     - 0 router markers, 0 deck markers
     - 57,288
     - 7,938
     - :doc:`10_recovery`
   * - eco round 1 (clean 7)
     - 3bdbadb
     - ECO round 1 at 1.0667 ns, sign-off
     - +11.5
     - 0
     - +3.4
     - 0
     - 0 router markers, 0 deck markers
     - 57,301
     - 7,939
     - :doc:`10_recovery`
   * - clean 8
     - 936fa8a
     - make signoff from a clean checkout: base revision, release sign-off (release 1.3)
     - +44.6
     - 0
     - +1.6
     - 0
     - 0 router markers, 0 deck markers
     - 58,034
     - 8,080
     - :doc:`11_stray_answer`
   * - eco round 1 (clean 8)
     - 936fa8a
     - ECO round 1 at 1.0667 ns, sign-off
     - +6.3
     - 0
     - +4.7
     - 0
     - 0 router markers, 0 deck markers
     - 58,047
     - 8,082
     - :doc:`11_stray_answer`
