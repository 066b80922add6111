Runs
====

Each row is one run of a level's flow that decided something. Slacks are at
SS (0.63 V, 100 C) with 27 ps of setup uncertainty and 5% derates, and hold
is at FF once the clock tree is built. Slacks of a run that went through
sign-off are the sign-off command's, on extracted parasitics. Before the
clock tree, hold is with ideal clocks and shows only what hold repair will
face. Area is the standard-cell area without taps and fill. The records beside
this page give the paths, the diagnosis and the fix of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-synth-1
     - 7291fcf
     - tile
     - synthesis, depth 3, 4 and 5
     - +3 (estimate)
     - 0
     -
     -
     -
     - 3,957
     - ``xbar_tile-synthesis.rst``
   * - tile-place-1
     - 3ea6deb
     - tile
     - global placement, repair
     - +21.3
     - 0
     - -59.8
     -
     -
     - 4,618
     - ``xbar_tile-placement.rst``
   * - tile-place-2
     - c8d1f04
     - tile
     - global placement, repair
     - +30.4
     - 0
     - -47.9
     -
     -
     - 4,618
     - ``xbar_tile-placement.rst``
   * - top-place-1
     - 608d8b3
     - top
     - global placement
     - -48.2
     - -89.8
     - +39.1
     -
     -
     - 3,870
     - ``xbar_top-placement.rst``
   * - top-place-2
     - 0fb8f1a
     - top
     - global placement, tiles at R0 and R180
     - -60.0
     - -136.1
     - +38.9
     -
     -
     - 3,871
     - ``xbar_top-placement.rst``
   * - tile-route-2
     - ccf1e69
     - tile
     - GDS, views, first whole sign-off
     - +13.8
     - 0
     - +0.8
     - 1,336
     - 0
     - 4,929
     - ``xbar_tile-routing.rst``
   * - tile-route-6
     - 23b30ac, RTL cfb8e29
     - tile
     - GDS, views, whole sign-off (27 checks pass, record open)
     - +25.9
     - 0
     - +5.8
     - 2,223
     - 0
     - 5,030
     - ``xbar_tile-routing.rst``
   * - top-route-5
     - 1a43ab4
     - top
     - GDS, first whole sign-off (IR 2.02% fails)
     - +81.7
     - 0
     - +7.3
     -
     - 0
     - 6,427
     - ``xbar_top-layout.rst``
   * - top-route-9
     - d18541e
     - top
     - GDS, second whole sign-off (27 of 30 pass, IR 1.42%)
     - +58.8
     - 0
     - +7.1
     - 2
     - 0
     - 6,428
     - ``xbar_top-layout.rst``
   * - tile-route-7
     - c888724, clean checkout
     - tile
     - GDS, views, whole sign-off (SIGNOFF PASS, recorded)
     - +25.9
     - 0
     - +5.8
     - 2,223
     - 0
     - 5,030
     - ``xbar_tile-routing.rst``
   * - top-route-10
     - c888724, clean checkout
     - top
     - GDS, whole sign-offs 3 to 5 (28 of 30 pass, then 28 of 29; mutants 83.3%)
     - +58.8
     - 0
     - +7.1
     - 2
     - 0
     - 6,428
     - ``xbar_top-layout.rst``
   * - top-grid-before
     - a68d178 with the grid of fec5563^
     - top
     - GDS, slack, power and ir checks
     - +67.1
     - 0
     - +7.9
     - 0
     -
     - 6,254
     - ``xbar_top-layout.rst``
   * - tile-grid-before
     - 709b6cf with stock M6 over the strip
     - tile
     - GDS, slack, power and ir checks
     - +8.4
     - 0
     - +4.6
     -
     -
     -
     - ``grid-before-after.rst``
   * - top-grid-before-2
     - 709b6cf and the placement fix, grid of fec5563^
     - top
     - GDS, slack, power and ir checks (IR 2.58% fails)
     - +31.6
     - 0
     - +7.9
     -
     -
     -
     - ``grid-before-after.rst``
   * - top-route-11
     - 709b6cf and the placement fix
     - top
     - GDS, slack, power and ir checks
     - +61.9
     - 0
     - +7.7
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-route-8
     - 50ff0a1, clean checkout
     - tile
     - GDS, views, whole sign-off (SIGNOFF PASS, recorded)
     - +17.7
     - 0
     - +5.9
     - 1,269
     - 0
     - 4,989
     - ``xbar_tile-routing.rst``
   * - top-route-13
     - 0948000, clean checkout
     - top
     - GDS, views, whole sign-off (SIGNOFF PASS, recorded)
     - +45.2
     - 0
     - +5.4
     - 3
     - 0
     - 6,357
     - ``xbar_top-layout.rst``
   * - top-grid-before-3
     - 0948000 with the grid of fec5563^
     - top
     - GDS, slack, power and ir checks (IR 2.26% fails)
     - +49.8
     - 0
     - +6.8
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-grid-cost-1
     - 690681e, one placement on two grids
     - tile
     - GDS, OpenSTA by group (dense strip against stock M6)
     - +25.8 (stock +24.4)
     - 0
     - +7.1 (stock +7.1)
     -
     -
     -
     - ``grid-before-after.rst``
   * - top-spread-1
     - 690681e, three draws of the grid and the grid of fec5563^
     - top
     - GDS, OpenSTA by group
     - +31.7 to +86.5 (old grid +84.6)
     - 0
     - +5.5 to +7.4 (old grid +8.2)
     -
     -
     -
     - ``grid-before-after.rst``
   * - top-spread-2
     - 0e8fd42 (setup margin 50 ps), as top-spread-1
     - top
     - GDS, OpenSTA by group
     - +102.7 to +107.1 (old grid +104.8)
     - 0
     - +5.0 to +7.8 (old grid +7.3)
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-spread-1
     - 4d669b0, three draws of the grid and stock M6
     - tile
     - GDS, OpenSTA by group
     - +21.9 to +31.2 (stock +30.0)
     - 0
     - +7.0 to +7.1 (stock +6.8)
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-strip-1
     - 458a352 with the M6 strip at 2.7 um
     - tile and top
     - GDS, power and ir checks of both levels (top drop 1.74% fails)
     - +18.8 (flow)
     - 0
     - +7.2 (flow)
     -
     - 0
     -
     - ``grid-before-after.rst``
   * - tile-strip-2
     - 4d669b0 with 0.160 um straps in the M6 strip
     - tile
     - GDS, power and ir checks, OpenSTA by group on two grids
     - +23.1
     - 0
     - +6.2
     -
     - 0
     -
     - ``grid-before-after.rst``
   * - top-grid-cost-1
     - d99d756, one placement on two grids
     - top
     - GDS, OpenSTA by group (grid now against the grid of fec5563^)
     - +103.6 (old grid +103.9)
     - 0
     - +7.0 (old grid +7.1)
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-route-9
     - d99d756, clean checkout
     - tile
     - GDS, views of both modes, whole sign-off (SIGNOFF PASS, recorded)
     - +31.9
     - 0
     - +6.6
     - 1,206
     - 0
     - 4,905
     - ``xbar_tile-abstract.rst``
   * - top-route-14
     - d99d756, clean checkout
     - top
     - GDS, views of both modes, whole sign-off (SIGNOFF PASS, recorded)
     - +105.7
     - 0
     - +7.9
     - 2
     - 0
     - 6,228
     - ``grid-before-after.rst``
   * - tile-route-10
     - da90ef7 with the delay cells of 8aa7115
     - tile
     - GDS, repair on the extracted routes (flow figures)
     - +31.7
     - 0
     - +7.8
     -
     -
     -
     - ``power-recovery.rst``
   * - tile-route-11
     - 8aa7115
     - tile
     - GDS, sign-off slack, power and ir checks
     - +35.7
     - 0
     - +7.2
     -
     -
     - 4,707
     - ``power-recovery.rst``
   * - top-grt-e1
     - 8aa7115, global placement without its repair, cures on
     - top
     - clock tree, global route (not kept)
     - -855 (repair behind the tree)
     -
     -
     -
     -
     -
     - ``power-recovery.rst``
   * - top-grt-e2
     - 8aa7115, cures off
     - top
     - global route
     - +75.1
     - 0
     - +8.8
     -
     -
     -
     - ``power-recovery.rst``
   * - top-route-15
     - 8aa7115
     - top
     - GDS
     -
     -
     -
     -
     -
     -
     - ``power-recovery.rst``
   * - top-route-16
     - 3ad6e44
     - top
     - GDS, sign-off slack, electrical, clocks and sdc checks
     - +154.0
     - 0
     - +7.6
     -
     -
     -
     - ``power-recovery.rst``
   * - top-route-e3
     - 3ad6e44, hold aim -15 ps before routing, +5 ps on the extracted routes
     - top
     - GDS, hold repair on the extracted routes (not kept)
     -
     -
     -
     -
     -
     -
     - ``power-recovery.rst``
   * - top-route-e4
     - as top-route-e3, budgets read again on the extracted routes
     - top
     - GDS, hold repair on the extracted routes (not kept)
     -
     -
     - -43.2 before repair
     -
     -
     -
     - ``power-recovery.rst``
   * - tile-route-12
     - 04002cd, clean checkout
     - tile
     - GDS, views of both modes, whole sign-off (SIGNOFF PASS, recorded)
     - +35.7
     - 0
     - +7.2
     - 935
     - 0
     - 4,707
     - ``power-recovery.rst``
   * - top-route-17
     - 04002cd, clean checkout
     - top
     - GDS, views of both modes, whole sign-off (SIGNOFF PASS, recorded)
     - +154.0
     - 0
     - +7.6
     - 2
     - 0
     - 4,989
     - ``power-recovery.rst``
   * - top-grid-before-4
     - 04002cd with the grid of fec5563^
     - top
     - GDS, slack, power and ir checks (IR 2.05% fails)
     - +119.0
     - 0
     - +4.9
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-grid-before-2
     - 04002cd with stock M6
     - tile
     - GDS, slack, power and ir checks
     - +29.9
     - 0
     - +8.4
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-spread-2
     - 04002cd, three draws of the grid and stock M6
     - tile
     - GDS, OpenSTA by group
     - +25.1 to +37.7 (stock +27.6)
     - 0
     - +7.4 to +9.6 (stock +8.9)
     -
     -
     -
     - ``grid-before-after.rst``
   * - tile-eco1-t1
     - working tree before 4f2910c
     - tile
     - ECO 1 without sizing, routed checks
     - -14.1 (flow)
     - -36.5 (flow)
     - +7.4 (flow)
     - 0
     - 0
     -
     - ``eco1.rst``
   * - tile-eco1-t2
     - working tree before 4f2910c
     - tile
     - ECO 1, sizing at 100 ps margin with every cell allowed, GDS, sign-off
       but for the bench
     - +33.0
     - 0
     - +7.2
     - 0
     - 0
     - 4,717.7
     - ``eco1.rst``
   * - tile-eco1-1
     - 1b34ed7 to e459ddb, clean checkout
     - tile
     - ECO 1 on tile-route-12, GDS, views, whole sign-off (SIGNOFF PASS,
       recorded)
     - +31.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,717.2
     - ``eco1.rst``
   * - top-eco1-1
     - 1b34ed7 to e459ddb, clean checkout
     - top
     - top-route-17 around tile-eco1-1, GDS merged, views, whole sign-off
       (SIGNOFF OPEN: frozen, a fault of the tool; recorded)
     - +154.0
     - 0
     - +7.6
     - 2
     - 0
     - 4,989
     - ``eco1.rst``
   * - tile-eco1-2
     - c1b7c0b, clean checkout, release 1.3
     - tile
     - release 1.2 and ECO 1 rebuilt on a new machine, equal to tile-eco1-1;
       whole sign-off with the onset tests as an extra bench (SIGNOFF PASS,
       recorded, figures unchanged)
     - +31.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,717.2
     - ``eco1.rst``
   * - top-eco1-2
     - c1b7c0b, clean checkout, release 1.3
     - top
     - top-route-17 rebuilt around tile-eco1-2, whole sign-off (SIGNOFF OPEN:
       frozen, a fault of the tool; recorded, figures unchanged)
     - +154.0
     - 0
     - +7.6
     - 2
     - 0
     - 4,989
     - ``eco1.rst``
   * - tile-eco1-s1
     - working tree after 2c5fdf0
     - tile
     - ECO 1 with every start net held, routed checks (not shipped)
     - +25.0 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - 0
     -
     - ``eco1.rst``
   * - top-skew-r11
     - d99d756, clean checkout
     - top
     - release 1.1 rebuilt to the routed top, sign-off's clocks check alone
       (own-flop skew 9.156 ps, as recorded for top-route-14)
     -
     -
     -
     -
     -
     -
     - ``eco1-views.rst``
   * - top-skew-t1
     - d99d756 and 04002cd, work trees of ``make top-skew-trace``
     - top
     - both releases routed, the tree stage run again on swapped placements
       and tile views, own-flop arrivals in shift at SS
     -
     -
     -
     -
     -
     -
     - ``eco1-views.rst``
   * - top-eco1-3
     - c1b7c0b clean build, configuration of 5a2766b
     - top
     - release 1.3's top, whole sign-off without a frozen table (SIGNOFF
       PASS, 29 checks; figures as recorded)
     - +154.0
     - 0
     - +7.6
     -
     - 0
     - 4,989
     - ``hold-trim.rst``
   * - tile-eco1-gate
     - c1b7c0b clean build, target of 8c4668c
     - tile
     - the onset test at gate level on tile-eco1-1's netlist (pass), and on
       tile-route-12's (fails, 10 errors)
     -
     -
     -
     -
     -
     -
     - ``eco1-tests.rst``
   * - top-trim-1
     - 97f8722, working tree
     - top
     - hold trim in one pass: 1,573 removed, 142 resized; 222 loads below
       the margin after routing (not kept)
     -
     -
     - +1.0 (flow, both corners)
     -
     - 0
     - 4,894 (flow)
     - ``hold-trim.rst``
   * - top-trim-2
     - fc10c2c
     - top
     - hold trim in rounds; 175, 24 and 1 loads below the margin, the last
       never kept (stopped)
     -
     -
     -
     -
     -
     -
     - ``hold-trim.rst``
   * - top-trim-3
     - ed48aee
     - top
     - rounds keeping every joined cell; 175, 23, 4 and 3 loads below the
       margin (stopped)
     -
     -
     -
     -
     -
     -
     - ``hold-trim.rst``
   * - top-trim-4
     - b936e29
     - top
     - decisions 3 ps above the margin; 46, 3, then none below it in the
       third round: 1,215 removed, 186 resized
     - +92.9 (flow, both corners)
     - 0
     - +5.1 (flow, both corners)
     -
     - 0
     - 4,914 (flow)
     - ``hold-trim.rst``
   * - top-trim-p1
     - b936e29 with 8a66c06's list
     - top
     - top-trim-4, sign-off's frozen check alone, then slack, power and ir
       (setup in shift +295.58 ps)
     - +154.2
     - 0
     - +7.6
     -
     -
     -
     - ``hold-trim.rst``
   * - tile-eco1-3
     - b4c3747, clean checkout, release 1.4
     - tile
     - the ECO'd tile, whole sign-off (SIGNOFF PASS, 28 checks; figures as
       recorded)
     - +31.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,717.2
     - ``eco1.rst``
   * - top-trim-5
     - b4c3747, clean checkout, release 1.4
     - top
     - the trim in three rounds as top-trim-4 (same DEF), whole sign-off
       (SIGNOFF PASS, 30 checks, frozen and nine goals; recorded)
     - +154.2
     - 0
     - +7.6
     -
     - 0
     - 4,915.3
     - ``hold-trim.rst``
   * - tile-base2-1
     - 0383165
     - tile
     - base 2.0 with 32 spare groups, whole sign-off (SIGNOFF PASS, 27
       checks; recorded)
     - +38.5
     - 0
     - +7.0
     -
     - 0
     - 4,785.7
     - ``spare-base.rst``
   * - top-base2-1
     - 0383165
     - top
     - base 2.0 with 17 spare groups, routed; routed check failed on func
       port budgets without the tree's latency
     - -577.5
     - -161,854
     - +29.0
     -
     - 0
     -
     - ``spare-base.rst``
   * - top-base2-2
     - 4a020f6
     - top
     - as top-base2-1 with each mode's own scenes on the global routes, the
       trim, whole sign-off (FAIL on the setup goal alone; recorded)
     - +26.6
     - 0
     - +3.5
     -
     - 0
     - 4,939.5
     - ``spare-base.rst``
   * - tile-base2-2
     - d93d85a
     - tile
     - release 2.1: the repair patch and the ring core copies kept in
       synthesis, whole sign-off (SIGNOFF PASS, 27 checks; recorded)
     - +28.9
     - 0
     - +6.7
     -
     - 0
     - 4,856.3
     - ``release-2.1.rst``
   * - top-base2-3
     - d93d85a
     - top
     - release 2.1 with the top's copy blocks kept, the trim, whole sign-off
       (FAIL on the setup and power goals)
     - +124.2
     - 0
     - +6.6
     -
     - 0
     - 5,037.5
     - ``release-2.1.rst``
   * - top-base2-4
     - 734ffc5
     - top
     - as top-base2-3 with the top synthesized at high effort, the trim,
       whole sign-off (FAIL on the setup and power goals; recorded)
     - +110.7
     - 0
     - +1.0
     -
     - 0
     - 5,031.6
     - ``release-2.1.rst``
   * - top-base2-5
     - 546180d
     - top
     - top-base2-4's routed top with the trim of 546180d (per-chain extra
       margins, every hold cell, credit buffers, power recovery), whole
       sign-off (FAIL on the setup goal; recorded)
     - +129.9
     - 0
     - +1.2
     -
     - 0
     - 5,023.7
     - ``release-2.1.rst``
   * - top-base2-6
     - 3bb3e48
     - top
     - as top-base2-5 with five credit buffers moved beside their vote,
       whole sign-off (SIGNOFF PASS; recorded)
     - +149.4
     - 0
     - +1.2
     -
     - 0
     - 5,023.7
     - ``release-2.1.rst``

The slacks of top-place-1 and top-place-2 rest on a provisional timing view
of the tile (link pins at their 360 ps budgets, ring and scan outputs at an
estimate of 120 ps), so they are estimates. Their three failing paths ran
from the scan chain ends in tiles 3 and 4 to the ``scan_out`` pins at the west
end of the die, about 450 um away, and closed once each top chain ended on a
spine register near its pin (commit ce2b6da). The top's later runs use the
routed tile's own views, and ``xbar_top-layout.rst`` lists all of them.
