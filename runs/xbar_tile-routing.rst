Switch tile: clock tree, routing and first sign-off
===================================================

The placed tile of ``xbar_tile-placement.rst`` was taken through the clock
tree, repair behind it, global and detailed routing, fill, the final database,
GDS and the hand-off views with ``make xbar_tile-layout``, and then through the
whole sign-off with ``make xbar_tile-signoff``. The RTL is that of commit
728706d. Placement ran on four threads and every later stage on eight. Slacks
are in ps, setup at SS and hold at FF unless a corner is named, with the
functional and the shift mode timed together in every stage from the tree on.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - tile-route-1
     - before ccf1e69
     - clock tree, repair
     - -57.6
     - -130.4
     - +5.3
     -
     -
     - 4,788
   * - tile-route-2
     - ccf1e69
     - GDS, views, sign-off
     - +5.3 (+13.8 in sign-off)
     - 0
     - +5.6 (+0.8 in sign-off)
     - 1,336
     - 0
     - 4,929
   * - tile-route-3
     - 38e0702 without the repair on the routes
     - GDS, views
     - +9.4
     - 0
     - +5.8
     - 1,384
     - 0
     - 4,902
   * - tile-route-4
     - 38e0702
     - GDS, views, sign-off
     - +9.4
     - 0
     - +6.4
     - 1,384
     - 0
     - 4,902

Overflow is the tracks by which the global routes exceed the capacity that
the platform's adjustment of 0.25 leaves, after the repair on them. Every such
gcell edge still had free tracks, and detailed routing ended without a
marker.

Stages of tile-route-4
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Cells
     - Area (um2), utilization
     - Setup WNS
     - Hold WNS
   * - Placement and repair (functional mode, ideal clocks)
     - 56 s
     - 29,988
     - 4,617, 61.3%
     - +40.8
     - -47.9 (not repaired)
   * - Clock tree, before repair
     - 60 s with repair
     - 30,174
     - 4,646, 61.7%
     - -22.8
     - -80.5 at SS, -66.6
   * - Repair behind the tree
     -
     - 32,738
     - 4,858, 64.5%
     - +6.3
     - +7.1
   * - Global route, before repair
     - 129 s with repair
     - 32,738
     - 4,858, 64.5%
     - -36.6
     - +3.2
   * - Repair on the global routes
     -
     - 33,254
     - 4,902, 65.0%
     - -12.3
     - +7.0
   * - Detailed route and repair on its extraction
     - 39 s
     - 33,259
     - 4,902, 65.1%
     - +14.2
     - +7.3
   * - Fill, final database, DEF, SPEF
     - 13 s with its check
     - 33,259 and 26,363 fillers
     - 4,902, 65.1%
     - +9.4
     - +6.4
   * - GDS
     - 9 s
     -
     -
     -
     -
   * - Abstract and three Liberty views
     - 16 s
     -
     -
     -
     -

The repair behind the tree added 2,238 hold buffers against 4,681 endpoints
that missed hold, and the repair on the global routes 271 more. The final figures are read again by
``flow/xbar_tile/final_check.tcl`` from the flow's SPEF, at both corners in
both modes: shift setup is +626.3 at SS and shift hold +7.3 at FF.

The tree of ``clk_core`` has 5,863 sinks, 63 clock gates and five levels of
LVT buffers, and the tree builder reported 169.6 to 193.4 ps of latency with
23.7 ps of skew at SS. The ring domain is a branch of that tree behind the
test clock mux, so ``clk_core`` reaches it in shift with the same balance, and
``clk_ring`` reaches it through the mux's other leg. On the routed tile
``report_clock_latency`` reads 145.3 to 206.8 ps for ``clk_core`` and 117.2 to
153.2 ps for ``clk_ring`` at SS, so 61.5 and 36.0 ps apart with the 5%
derates counted on both sides. No register lies in the pin strip, but 40 of
the 186 clock buffers stand in its lowest three rows, above the FIFO fences of
copy 0 whose registers they drive, since the fences are exclusive and the tree
builder puts its cells where they are legal.

Cause and fix
-------------

tile-route-1 met setup and hold after the repair behind the tree (+2.7 and
+5.5), and legalization then took setup to -57.6::

    max displacement          103.4 u
    Figures slow: setup WNS -57.6 TNS -130.4, hold WNS 20.9 TNS 0.0 ps

The hook that ran before legalization gave every new cell the fence of the
cell that drives it. The repair had put buffers on nets between the copies
near their loads, in another copy's band, and legalization dragged them back
into the driver's fence, up to 94 um (``rebuffer12558``, copy 0's FIFO of port
1, from y = 4.6 to 44.8 um). A new cell now joins the fence that it stands in,
and cells outside every fence stay free. Behind the tree and on the global
routes the place-and-route tool had already grouped its new cells so, and
legalization moved no cell by more than 3 um. The placed floorplan check
still passes.

tile-route-2 passed every timing check of the sign-off, but with little hold
to spare at FF: +4.5 inside the tile in the functional mode, and +0.8 in shift
at the ring inputs, whose clock comes through the test clock mux 25 ps after
the reference register of their budget::

    Startpoint: ring_in[21] (input port clocked by clk_core)
    Endpoint: u_ring_node.in_frame[21]$_SDFF_PP0_
                                            0.0008   slack (MET)

Hold inside a block reads 4 to 6 ps worse in flat timing, and the flow's
routed hold (+5.6) had fallen below its repair's aim of 5 ps. Repair now aims
7 ps past zero in every stage, and a repair on the extracted routes in both
modes follows detailed routing. tile-route-3 showed that the aim alone left
+5.8 after routing; with the repair on the routes (five hold buffers, 9 s) the
final hold is +6.4 and setup rose to +9.4.

The worst setup path of the sign-off runs from ``tile_id`` into the ring node
on ``clk_ring``. The link budget of 360 ps from the mean clock arrival (565 ps
at SS) counts against the crossing's bound of one core period (909 ps), so
the ring node's address compare has 344 ps. ``tile_id`` is a strap and never
changes, but the bound is kept.

Congestion
----------

The global routes leave no overflow in the pin strip, where the voters and
the crossbar outputs converge, and almost none in copy 0 (tracks over the
adjusted capacity, tile-route-4):

.. list-table::
   :header-rows: 1

   * - Band, from the spine edge
     - Gcells over
     - Tracks over
   * - Pin strip
     - 0
     - 0
   * - Copy 0, FIFOs and rest
     - 10
     - 10
   * - Copy 1, FIFOs and rest
     - 407
     - 519
   * - Copy 2, FIFOs and rest
     - 545
     - 701
   * - Gaps and back strip
     - 103
     - 154

The overflow lies along the line where each of copies 1 and 2 meets its own
FIFOs, across the whole width, and mostly vertical. The nets there are the
copy's own crossbar and nets that join the copies at the top level: the
outputs to the pin voters, the link inputs to the FIFOs, and the peer state
and scrub data between copies 0 and 2, which cross copy 1. Detailed routing closed all of it in under a minute, so the floorplan
was left as it is.

Sign-off
--------

The whole sign-off ran on tile-route-2 (25 minutes) and on tile-route-4 (22
minutes). Both passed 26 checks and failed two:

.. list-table::
   :header-rows: 1

   * - Item
     - tile-route-2
     - tile-route-4
   * - Setup, functional, SS / TT / FF
     - +13.8 / +172.0 / +254.0
     - +17.8 / +175.1 / +257.2
   * - Hold, functional, SS / TT / FF
     - +17.0 / +11.2 / +4.5
     - +19.1 / +12.3 / +5.2
   * - Setup, shift, SS / TT / FF
     - +628.2 / +709.7 / +755.7
     - +631.7 / +711.7 / +757.2
   * - Hold, shift, SS / TT / FF
     - +17.0 / +6.3 / +0.8
     - +19.1 / +7.8 / +1.7
   * - Clock skew, port registers from the mean, clock slew at TT, latency
     - 27.5, 17.4, 46.0, 169 ps
     - 30.1, 14.5, 44.5, 169 ps
   * - IR drop (limit 0.8%), fed over the M6 pins
     - 0.50%
     - 0.53%
   * - Power in the bench's workload
     - 30.6 mW
     - 30.4 mW
   * - DRC, LVS, routing
     - 0 markers judged, LVS and routing clean
     - 0 markers judged, LVS and routing clean
   * - Electrical, parasitics, corners, sdc, constrained, exceptions, equiv,
       rtl, gatesim, bench, coverage, mutants, structure, placement, grid
     - pass
     - pass
   * - Crossings
     - fail: 919 crossings had no entry
     - fail: 9 of 10 items pass
   * - Record
     - error: ``runs/signoff.csv`` has no row for the tile
     - the same

In tile-route-4 the closest hold of two registers inside the tile is +6.1 at
FF. What stays below 5 ps are the ring inputs in shift, whose budget of 0 ps
counts from a register clocked 25 ps before the ring registers, which the test
clock mux feeds. The DRC deck's 28,043 markers lie in rules that stock blocks
break too, and are not judged.

The crossings are listed in the tile's sign-off configuration since
tile-route-2. One item still fails::

    fail synchroniser/u_ring_core.u_copy0.ack: logic ahead of
    u_ring_node.u_ack_sync.stage1 joins u_ring_core.u_copy0.ack,
    u_ring_core.u_copy1.ack, u_ring_core.u_copy2.ack and can glitch

The acknowledge of the ring handshake is voted from the three copies of the
core side and then sampled by one two-stage synchronizer in the ring node.
That is a fault of the RTL: each copy's acknowledge needs a synchronizer of
its own, voted behind them, as the reset and request synchronizers are.

Not run or not checked
----------------------

The views were written but not read back by the top. No flat timing of the
top with the routed tile was run. The equivalence of the routed netlist rests
on the sign-off's own check; the flow's equivalence job still proves the
placed netlist only. The clock tree's skew limit of 80 ps is checked by the
flow on the derated latencies, not by the sign-off, which reports 27.5 ps.
