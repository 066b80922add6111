Switch tile: clock tree, routing and first sign-off
===================================================

The placed tile of ``xbar_tile-placement.rst`` was taken through the clock
tree, repair behind it, global and detailed routing, fill, the final database,
GDS and the hand-off views with ``make xbar_tile-layout``, and then through the
whole sign-off with ``make xbar_tile-signoff``. Runs 1 to 5 are on the RTL
of commit 728706d, and run 6 on that of cfb8e29, which synchronizes each copy
of the ring acknowledge on its own. Placement ran on four threads and every
later stage on eight. Slacks are in ps, setup at SS and hold at FF unless a
corner is named, with the functional and the shift mode timed together in
every stage from the tree on.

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
     - +9.4 (+17.8 in sign-off)
     - 0
     - +6.4 (+1.7 in sign-off)
     - 1,384
     - 0
     - 4,902
   * - tile-route-5
     - b343a92
     - GDS, views
     - +5.9
     - 0
     - +7.0
     - 1,293
     - 0
     - 4,962
   * - tile-route-6
     - 23b30ac
     - GDS, views, sign-off
     - +8.6 (+25.9 in sign-off)
     - 0
     - +5.0 (+5.8 in sign-off)
     - 2,223
     - 0
     - 5,030

Overflow is the tracks by which the global routes exceed the capacity that
the platform's adjustment of 0.25 leaves, after the repair on them. Every such
gcell edge still had free tracks, and detailed routing ended without a
marker.

Stages of tile-route-6
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Cells
     - Area (um2), utilization
     - Setup WNS
     - Hold WNS
   * - Synthesis, floorplan
     - 4 s, 6 s
     - 27,446
     - 3,958
     -
     -
   * - Placement and repair (functional mode, ideal clocks)
     - 32 s
     - 29,801
     - 4,591, 60.9%
     - +29.6
     - -45.0 (not repaired)
   * - Clock tree, before repair
     - 43 s with repair
     - 29,990
     - 4,619, 61.3%
     - -32.0
     - -86.2 at SS, -71.2
   * - Repair behind the tree
     -
     - 33,499
     - 4,918, 65.3%
     - +7.3
     - +6.8
   * - Global route, before repair
     - 42 s with repair
     - 33,499
     - 4,918, 65.3%
     - -60.3
     - -6.4
   * - Repair on the global routes
     -
     - 34,478
     - 5,029, 66.7%
     - +8.5
     - +5.8
   * - Detailed route and repair on its extraction
     - 40 s
     - 34,487
     - 5,030, 66.7%
     - +13.7
     - +7.1
   * - Fill, final database, DEF, SPEF, routed check
     - 11 s
     - 34,487 and 24,922 fillers
     - 5,030, 66.7%
     - +8.6
     - +5.0
   * - GDS
     - 8 s
     -
     -
     -
     -
   * - Abstract and three Liberty views
     - 25 s
     -
     -
     -
     -
   * - Equivalence of the routed netlist with the RTL
     - 17 s
     -
     -
     -
     - equivalent
   * - Whole sign-off
     - 24 min
     -
     -
     -
     -

The repair behind the tree added 2,997 hold buffers, and the repair on the
global routes 558 more. The final figures are read again by
``flow/xbar_tile/final_check.tcl`` from the flow's SPEF, at both corners in
both modes: shift setup is +559.3 at SS and shift hold +7.1 at FF.

The tree of ``clk_core`` has 5,867 sinks, 63 clock gates and five levels of
LVT buffers, and the tree builder reported 175.0 to 197.5 ps of latency with
22.5 ps of skew at SS. The ring domain is a branch of that tree behind the
test clock mux, so ``clk_core`` reaches it in shift with the same balance, and
``clk_ring`` reaches it through the mux's other leg. On the routed tile
``report_clock_latency`` reads 147.1 to 208.3 ps for ``clk_core`` and 114.2 to
149.5 ps for ``clk_ring`` at SS, so 61.2 and 35.3 ps apart with the 5%
derates counted on both sides. No register and no clock cell lies in the pin
strip.

Cause and fix
-------------

tile-route-1 met setup and hold after the repair behind the tree (+2.7 and
+5.5), and legalization then took setup to -57.6::

    max displacement          103.4 u
    Figures slow: setup WNS -57.6 TNS -130.4, hold WNS 20.9 TNS 0.0 ps

The hook that ran before legalization gave every new cell the fence of the
cell that drives it. The repair had put buffers on nets between the copies
near their loads, in another copy's band, and legalization dragged them back
into the driver's fence. In a repeat of the repair on that database, one
buffer driven from copy 0's FIFO of port 1 (``rebuffer12558``) moved 94 um,
from y = 4.6 to 44.8 um. A new cell now joins the fence that it stands in,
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

In tile-route-4 no register lay in the pin strip, but 40 of the 186 clock
buffers stood in its lowest three rows, above copy 0's FIFO fences, whose
registers they drive. The fences are exclusive, and the tree builder puts its
cells where they are legal. Behind the tree, each clock buffer in the strip
now joins the fence of most of its registers and is legalized there (at most
1.5 um), and the routed check fails on any register or clock cell in the
strip. It was seen to fail on a copy of the final database with one leaf
buffer moved into the strip, and its skew check on a limit of 30 ps.
tile-route-5 has no clock cell in the strip, with +5.9 of setup and +7.0 of
hold.

tile-route-6 is the same flow on the RTL that synchronizes each acknowledge
copy on its own. Its placement drew differently: repair behind the tree
needed 2,997 hold buffers against 2,254, and the global routes 2,223 tracks of
overflow against 1,293, now also along the back strip. The routed hold at FF
by the flow's SPEF fell to +5.0, below the repair's aim of 7 ps, because the
repair on the routes judges by its own quicker extraction (+7.1 there). The
sign-off reads +5.8 at the ports and +6.7 between registers.

The worst setup endpoint of the sign-off (+25.9 ps at SS) is reached from the
link input ``rx1_valid``, a port that switches every cycle. The path from
``tile_id`` into the ring node is printed first in the sign-off's setup
report only because its group (a path bounded by ``set_max_delay``) comes
ahead of ``clk_core``. It has +35.0 ps: the link budget of 360 ps from the
mean clock arrival counts against the crossing's bound of one core period
(909 ps), so the ring node's address compare has about 344 ps. ``tile_id`` is
a strap and never changes, but it stays timed. ``make path-groups`` reports
each group of the tile on its own (``runs/constraints-review.rst``).

Congestion
----------

The global routes leave no overflow in the pin strip, where the voters and
the crossbar outputs converge, and almost none in copy 0 (tracks over the
adjusted capacity):

.. list-table::
   :header-rows: 1

   * - Band, from the spine edge
     - tile-route-5, gcells over
     - tracks over
     - tile-route-6, gcells over
     - tracks over
   * - Pin strip
     - 0
     - 0
     - 0
     - 0
   * - Copy 0, FIFOs and rest
     - 14
     - 16
     - 19
     - 20
   * - Copy 1, FIFOs and rest
     - 418
     - 525
     - 445
     - 550
   * - Copy 2, FIFOs and rest
     - 505
     - 628
     - 913
     - 1,260
   * - Gaps and back strip
     - 81
     - 124
     - 214
     - 393

The overflow lies along the line where each of copies 1 and 2 meets its own
FIFOs, across the whole width, and mostly vertical. The nets there are the
copy's own crossbar and nets that join the copies at the top level: the
outputs to the pin voters, the link inputs to the FIFOs, and the peer state
and scrub data between copies 0 and 2, which cross copy 1. Detailed routing closed all of it in under a minute, so the floorplan
was left as it is.

Sign-off
--------

The whole sign-off ran on tile-route-2, 4 and 6. The first two passed 26
checks and failed crossings and record; tile-route-6 passed 27 and failed
only record:

.. list-table::
   :header-rows: 1

   * - Item
     - tile-route-2
     - tile-route-4
     - tile-route-6
   * - Setup, functional, SS / TT / FF
     - +13.8 / +172.0 / +254.0
     - +17.8 / +175.1 / +257.2
     - +25.9 / +173.7 / +254.0
   * - Hold, functional, SS / TT / FF
     - +17.0 / +11.2 / +4.5
     - +19.1 / +12.3 / +5.2
     - +19.4 / +14.3 / +5.8
   * - Setup, shift, SS / TT / FF
     - +628.2 / +709.7 / +755.7
     - +631.7 / +711.7 / +757.2
     - +565.0 / +651.1 / +696.0
   * - Hold, shift, SS / TT / FF
     - +17.0 / +6.3 / +0.8
     - +19.1 / +7.8 / +1.7
     - +19.4 / +14.3 / +6.7
   * - Clock skew, port registers from the mean, clock slew at TT, latency
       (ps)
     - 27.5, 17.4, 46.0, 169
     - 30.1, 14.5, 44.5, 169
     - 34.8, 24.5, 46.7, 173
   * - IR drop (limit 0.8%), fed over the M6 pins
     - 0.50%
     - 0.53%
     - 0.57%
   * - Power in the bench's workload
     - 30.6 mW
     - 30.4 mW
     - 31.0 mW
   * - Cells, cell area, utilization
     - 33,326, 4,929 um2, 65.8%
     - 33,259, 4,902 um2, 65.4%
     - 34,487, 5,030 um2, 67.1%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - Crossings
     - 919 crossings without an entry
     - 9 of 10 items
     - pass
   * - Record
     - no row in ``runs/signoff.csv``
     - the same
     - the same

Electrical, parasitics, corners, sdc, constrained, exceptions, equiv, rtl,
gatesim, bench, coverage, mutants, structure, size, placement, grid and goals
passed in every run. The DRC deck's markers (29,191 in tile-route-6) lie in
rules that stock blocks break too, and are not judged.

After tile-route-2 the crossings were listed in the tile's sign-off
configuration. tile-route-4 then failed one item::

    fail synchroniser/u_ring_core.u_copy0.ack: logic ahead of
    u_ring_node.u_ack_sync.stage1 joins u_ring_core.u_copy0.ack,
    u_ring_core.u_copy1.ack, u_ring_core.u_copy2.ack and can glitch

The acknowledge was voted from the three copies of the core side and then
sampled by one synchronizer. The RTL of cfb8e29 gives each copy a synchronizer
of its own and votes behind them, and tile-route-6 passes all ten items.

The record check needs a row for the tile in ``runs/signoff.csv``, which
``make xbar_tile-signoff TILE_SIGNOFF_ARGS=--record`` writes.

tile-route-7 rebuilt the tile from a clean checkout of commit c888724 on a
new machine (``make xbar_tile-layout``, 5 minutes 17 seconds on four and eight
threads). Its whole run with ``--record`` (26 minutes) gave SIGNOFF PASS, all
27 checks, and the 15 recorded figures equal tile-route-6's to the last digit
(setup +25.9 ps, hold +5.8 ps, 31.01 mW, 5,029.5 um2 of cells). The static
drop is drawn in ``doc/images/xbar_tile_ir.png`` at 1.25 times power-virus
power, 0.71% on VDD and 0.64% on VSS against the specification's 1.0%.

tile-route-8 rebuilt the tile from a clean checkout of commit 50ff0a1. Two
inputs of the flow had changed since tile-route-7. The shift constraints time
``scan_en`` as an input (``constraints-review.rst``), and the layout flow's
shift repair reads them, so every stage reran. The whole run with
``--record`` (31 minutes) gave SIGNOFF PASS, all 27 checks. Power and drop
are now taken over the workload's 2,000 streaming cycles
(``xbar_top-layout.rst``, Power over the streaming cycles).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-7
     - tile-route-8
   * - Setup at SS, func (ps)
     - +25.9
     - +17.7
   * - Hold at SS and FF, func (ps)
     - +19.4, +5.8
     - +21.1, +5.9
   * - Setup at SS, shift (ps)
     - +565.0
     - +575.8
   * - Timed end points
     - 24,250
     - 30,180
   * - Clock skew, port skew (ps)
     - 34.8, 24.5
     - 33.0, 22.8
   * - Power (mW)
     - 31.01 (whole run)
     - 32.85 (streaming cycles)
   * - Drop at 1.25 times power, VDD and VSS
     - 0.71%, 0.64%
     - 0.71%, 0.63%
   * - Placed cells, cell area
     - 34,487, 5,029.5 um2
     - 34,086, 4,989.2 um2

The worst setup end point is reached from ``rx1_valid`` in both runs. The
8.2 ps between them come from a placement drawn again after the constraints
changed, not from a change of the design.

Not run or not checked
----------------------

The views were written but not read back by the top, and no flat timing of
the top with the routed tile was run. The views are timed in the functional
mode alone, with ``scan_en`` and ``test_mode`` held at 0. The clock tree's
skew limit of 80 ps is checked by the flow on the derated latencies, not by
the sign-off, which reports 34.8 ps. The flow's equivalence job proves the
placed and the routed netlist with ``scan_en`` at 0; no scan shift simulation
of the routed netlist was run.
