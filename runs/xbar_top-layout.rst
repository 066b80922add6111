Spine top: scan, clock trees and routing on the tile's own views
=================================================================

The top was taken from global placement to GDS (``make top-layout``, then
``make top-routed-check``) on the routed tile's own views: its LEF, a Liberty
view for each corner, each written in a session of its own, and its GDS. The
figures below come from the runs named in the tables. The last run,
top-route-10, rebuilt the top from a clean checkout of commit c888724 on a new
machine, on the tile rebuilt from the same checkout, and its GDS is the one
that the third whole sign-off reads. It gave the same slacks, skews and power
as top-route-9 to the last digit.

Every stage is keyed on the hashes of its inputs. The top takes one snapshot
of the tile's views and GDS into ``build/xbar_top/tile/routed`` and refuses
files that the tile's flow wrote less than a minute before, so a new tile
reruns the top from synthesis and a tile rebuilt during a run cannot mix two
versions. The whole flow takes about three minutes on eight threads
(top-route-9):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - Synthesis
     - 4
   * - Floorplan, scan swap, grid
     - 7
   * - Global placement, scan stitch, scan enable tree
     - 20
   * - Legal placement
     - 7
   * - Clock trees and repair in both modes at SS and FF
     - 37
   * - Global route and repair
     - 59
   * - Detailed route
     - 10
   * - Fill, final database, DEF, SPEF
     - 11
   * - GDS merge with the tile's GDS
     - 19
   * - Routed check
     - 9
   * - LEF and three Liberty views
     - 18

Tile views
----------

The tile's abstract blocks every layer it uses over the bounding box of all
its shapes. Its implant layers reach 23 nm below the outline, so the M5
obstruction covered the 121 pins of the tile's back edge (clocks, resets,
ring, scan, test and strap pins) and the router found no access to any of
them in either orientation (run top-route-1), starting with
``u_tile7/ring_out[0]``.

The top's snapshot cuts the obstructions back to the outline
(``flow/xbar_top/tile_lef.tcl``), and the top is built and signed off with
that copy. The link pins on the other edge had never been affected, because
the obstructions end exactly on the outline there. The tile's abstract should
keep its obstructions inside the outline, and the copy can then go.

Scan
----

The top's 10,247 flops are swapped for their scan twins after the floorplan.
After a first placement without timing, the chains are stitched by location.
Chain ``c`` runs from ``scan_in[c]`` through a head at the west end, tile
``c/2``'s chains ``4(c%2)`` to ``4(c%2)+3``, a body of spine flops in that
tile's column, and a tail at the west end, to ``scan_out[c]``:

- Every chain starts on a core flop near its ``scan_in`` pin. A ``scan_in``
  port that reached a ring flop directly left hold in shift unrepairable
  (top-cts-1, below), and one that reaches a far tile directly misses the
  functional clock (top-route-7, below).
- The even chains then take the top's 203 ring-domain flops, which reach the
  tile's own ring chain (its chain 0), so each chain changes domain once.
- The odd chains step through one flop at the east end of each column they
  pass, so that no hop from the west end to a far tile's ``scan_in`` misses
  the functional clock. One 450 um hop to tile 5 missed by 35.1 ps at
  placement.
- The body is ordered as a snake from east to west in strips of 4 um. Even
  chains take 0.71 of their tile's share of the spine flops, because they
  carry the tile's short ring chain.
- Every chain ends on a sequencer flop within 15 um of its ``scan_out`` pin.
  The scan pins sit in the middle of the west edge, next to the sequencer.
  Before that, the nearest flops were 44 to 61 um from them.

No chain ends on a synchronizer's first stage, and none drives a tile's
``scan_in`` pin, which the crossing check reads as a second load. The chain
order is written to ``xbar_top_scan_chains.txt`` beside the final netlist,
one flop or tile segment a line. The tile's chains hold 257, 801, 802 and 801
flops (chains 0 to 3) and 802, 801, 802 and 801 (chains 4 to 7).

.. list-table::
   :header-rows: 1

   * - Chain
     - Tile, chains
     - Head
     - Spine
     - Tail
     - Top flops
     - Length
     - End to pin (um)
   * - 0
     - 0, 0-3
     - 26
     - 870
     - 14
     - 910
     - 3,571
     - 13.8
   * - 1
     - 0, 4-7
     - 1
     - 355
     - 14
     - 370
     - 3,576
     - 13.0
   * - 2
     - 1, 0-3
     - 26
     - 865
     - 15
     - 906
     - 3,567
     - 9.9
   * - 3
     - 1, 4-7
     - 2
     - 354
     - 14
     - 370
     - 3,576
     - 8.6
   * - 4
     - 2, 0-3
     - 27
     - 870
     - 14
     - 911
     - 3,572
     - 8.4
   * - 5
     - 2, 4-7
     - 3
     - 355
     - 15
     - 373
     - 3,579
     - 4.8
   * - 6
     - 3, 0-3
     - 26
     - 868
     - 14
     - 908
     - 3,569
     - 2.6
   * - 7
     - 3, 4-7
     - 4
     - 355
     - 15
     - 374
     - 3,580
     - 1.9
   * - 8
     - 4, 0-3
     - 26
     - 869
     - 14
     - 909
     - 3,570
     - 1.5
   * - 9
     - 4, 4-7
     - 4
     - 355
     - 14
     - 373
     - 3,579
     - 2.6
   * - 10
     - 5, 0-3
     - 27
     - 870
     - 15
     - 912
     - 3,573
     - 4.1
   * - 11
     - 5, 4-7
     - 3
     - 355
     - 14
     - 372
     - 3,578
     - 7.8
   * - 12
     - 6, 0-3
     - 26
     - 865
     - 14
     - 905
     - 3,566
     - 7.7
   * - 13
     - 6, 4-7
     - 2
     - 354
     - 15
     - 371
     - 3,577
     - 11.6
   * - 14
     - 7, 0-3
     - 27
     - 870
     - 14
     - 911
     - 3,572
     - 13.8
   * - 15
     - 7, 4-7
     - 1
     - 356
     - 15
     - 372
     - 3,578
     - 14.3

The distances are from the placed check, which fails a chain that ends more
than 30 um from its pin (seen to fail at a limit of 5 um). The shift takes
3,580 cycles. ``scan_en`` drives 392 leaf buffers, each inside the copy band
of its loads, under 16 branch buffers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - top-place-2, tile views, no top scan
     - global placement
     - -556.8
     - -4,644.7
     - +43.4 (ideal)
     -
     -
     - 4,700
   * - top-place-3, chains stitched
     - global placement
     - +34.5
     - 0
     - +14.9 (ideal)
     -
     -
     - 5,539
   * - top-cts-1
     - clock trees, repair
     - +0.6
     - 0
     - -52.0 (shift, SS)
     -
     -
     - 6,064
   * - top-route-1
     - global route, stopped
     - +33.5 (at the tree)
     - 0
     - +6.4 (FF)
     -
     -
     - 6,054
   * - top-route-2
     - GDS
     - +24.9
     - 0
     - +7.8 (FF)
     - 2 tracks, 1 edge
     - 0
     - 6,379
   * - top-route-5
     - GDS, views, whole sign-off 1
     - +43.5
     - 0
     - +7.9 (FF)
     - 2 tracks, 1 edge
     - 0
     - 6,390
   * - top-route-6, M7 straps at a third of the pitch
     - GDS, views
     - +22.7
     - 0
     - +7.6 (FF)
     - 3 tracks, 2 edges
     - 0
     - 6,340
   * - top-route-7, scan_in straight to the tiles
     - GDS, stopped at the routed check
     - -96.1
     - -302.8
     - +7.7 (FF)
     - 2 tracks, 1 edge
     - 0
     - 6,362
   * - top-route-8, wider late wires
     - GDS, stopped at the routed check
     - -96.0
     - -307.1
     - +7.6 (FF)
     - 2 tracks, 1 edge
     - 0
     - 6,358
   * - top-route-9
     - GDS, views, whole sign-off 2
     - +46.3
     - 0
     - +7.3 (FF)
     - 2 tracks, 1 edge
     - 0
     - 6,427
   * - top-route-10, clean checkout of c888724
     - GDS, views, whole sign-offs 3 to 5
     - +58.8 (sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 2 tracks, 1 edge
     - 0
     - 6,428
   * - top-grid-before, the grid before fec5563
     - GDS, slack, power and ir checks
     - +67.1 (sign-off)
     - 0
     - +7.9 (FF, sign-off)
     - 0
     - not run
     - 6,254

Slacks are setup at SS and the worst hold of both modes and corners, from the
routed check on the extracted parasitics where the run reached it. Area is
the top's own cell area without taps and fill. Runs 3 and 4 repeated run 2
on two later builds of the tile and decided nothing new.

top-place-2 put the real views in place of the abstract and the provisional
timing model. Every failing path then ran from a ``scan_in`` pin to a far
tile, or from a tile's chain end to its ``scan_out`` pin, in the functional
mode (``u_tile3`` to ``scan_out[7]``, -556.8 ps). The chains of top-place-3
start and end at the west end, which removed all of them.

In top-cts-1 hold in shift stayed at -52.0 ps after repair, on the paths from
``scan_in[10]`` and its neighbours straight into ring flops of the ring
master. In the functional mode the same paths are crossings, bounded to
909 ps without clock latency, while the input delay counts from the core
clock's mean arrival of about 410 ps. That left them 23 ps of setup slack and
no room for hold buffers. Each chain now starts on a core flop.

top-route-1 stopped at global route on the tile's abstract (see above).
top-route-2 first read the routed SPEF for each corner alone, which left the
shift scenes without parasitics and showed -0.0 ps of hold in shift at FF.
Read once for every scene, the kit having one set of extraction rules, that
became +7.8 ps. top-route-5 kept synchronizer first stages off the tiles'
``scan_in`` pins and went to the first whole sign-off.

top-route-6 answered that sign-off's IR failure (below) with M7 straps at a
third of the M9 pitch. top-route-7 tried to keep each tile's ``scan_in`` on
its port, as the RTL has it, because the equivalence check compares the
tiles' inputs: the even chains' ports were timed against clk_ring and the
ring flops moved to the tails. The odd chains then missed the functional
clock from the west edge to the far tiles, with about 220 ps left for up to
600 um once the tile's own 85 ps of setup at its pin and its clock tree are
counted::

  scan_in[9]  to u_tile4 (scan_in[4])   -96.1 ps
  scan_in[7]  to u_tile3 (scan_in[4])   -94.9 ps
  scan_in[11] to u_tile5 (scan_in[4])   -54.8 ps

Wider wires for long late nets in the repair on the global routes
(top-route-8) left the worst path at -96.0 ps, so the heads came back in
top-route-9. The tiles' ``scan_in`` pins then differ from the RTL in the
functional mode, where they carry no data, and the equivalence check passes
once it holds them at 0 (see Sign-off).

Clock trees and timing
----------------------

The tree builder balances each tile's clock pins by the insertion delay of
its view (clk_core 140 to 190 ps, clk_ring 115 to 160 ps at SS), so the
top's flops are clocked that much after the tiles' pins. The tree uses LVT
buffers, with 40 ps of skew and 60 ps of slew aimed at, and clock wires
estimated on M6. Repair behind the tree works in both modes at SS and FF
(``SKIP_CTS_REPAIR_TIMING``, with the constraints read again after
``set ::clock_tree_built 1``), and again on the global routes.

Figures of top-route-9:

.. list-table::
   :header-rows: 1

   * - Stage
     - Own cells
     - Area (um2)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Hold, shift FF
   * - Placement (ideal clocks)
     - 28,059
     - 5,549
     - -32.2
     - +14.2
     -
     -
     -
   * - Clock trees, before repair
     - 28,368
     - 5,604
     - -37.7
     - -58.2
     - +133.3
     - -43.6
     - -43.6
   * - Clock trees, repaired
     - 29,608
     - 6,029
     - +46.6
     - +22.5
     - +157.3
     - +6.7
     - +6.7
   * - Global route, before repair
     - 29,608
     - 6,029
     - +46.2
     - +11.7
     - +170.7
     - -9.2
     - -18.5
   * - Global route, repaired
     - 36,034
     - 6,427
     - +36.7
     - +26.4
     - +164.3
     - +8.1
     - +8.1
   * - Routed, extracted
     - 36,034
     - 6,427
     - +46.3
     - +25.5
     - +166.4
     - +7.3
     - +7.3

TNS is 0 wherever the slack is positive. The tree stage added 284 clock
buffers and 1,240 hold buffers, global route 1,681 more hold buffers and the
slew, load and length repairs on the real routes. The routed check reads the
functional and shift constraints at both corners on the extracted SPEF. The
setup miss at placement is on estimated wires, and the tree stage repairs it.

Skew, from the routed check one corner a session (``clock_check.tcl``). The
tile's registers are taken at the arrival at its clock pin plus the range of
its view's tree delays, so the tile-to-spine figure bounds the skew from
above. It includes the tile's own range of about 75 ps at SS and 47 ps at FF
for clk_core, derates included:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - clk_core insertion at the top's flops (ps)
     - 373 to 439
     - 241 to 287
     -
   * - clk_ring insertion at the top's flops (ps)
     - 346 to 406
     - 220 to 259
     -
   * - Spread over the top's flops, clk_core (ps)
     - 65.1
     - 46.0
     - 80
   * - Spread over the top's flops, clk_ring (ps)
     - 60.1
     - 39.4
     - 80
   * - Tile registers to the spine flops beside them, clk_core, worst (ps)
     - 80.2
     - 56.5
     - 100
   * - Tile registers to the ring flops, clk_ring, worst (ps)
     - 61.6
     - 46.5
     - 100

The spreads are taken from the late arrival at one flop to the early arrival
at another, derates included, so they overstate skew on any one path.

Routing
-------

The top routes on M2 to M7, the agent pins reaching the spine over the tiles
on M7. In top-route-9 global route starts with 18,943 tracks of overflow on
12,008 gcell edges. After 25 extra iterations 2 tracks stay on one M7 edge,
at a clk_ring leaf net by tile 7's back edge (``clknet_leaf_2_clk_ring``),
and the congestion report names no other place. Usage is 20.9% over all
layers and 26.6% on M4, the busiest. Detailed routing leaves no marker. The
82,911 filler and decap cells go in after routing. The kit has no density
fill rules for the flow, so no metal fill was added.

Power grid
----------

In the first whole sign-off the static drop at power-virus power, with each
tile at its own run's 30.36 mW, was 2.02% on VDD and 1.74% on VSS, against
the specification's 1.6%::

  fail drop/VDD: 2.0231 % (at most 1.6), 14.2 mV at u_tile2 (315.798, 36.351)

The IR check takes most of a tile's current in at the ends of its M6 pins,
and with M7 straps at the mesh pitch of 6.667 um for each rail the first
strap of the rail could lie 6.2 um along the pin. That stretch of M6 alone carried 1.1 mA and cost about
9 mV. With three M7 straps of 0.288 um for each M9 strap (top-route-6), the
same check, run on its own with the tiles' power given, read 1.41% on VDD
(9.86 mV at the same place) and 1.39% on VSS. Signal routing then uses
23.9% of M7.

Sign-off
--------

The first whole sign-off ran on top-route-5 (``make top-signoff``, 43
minutes). It passed 20 checks and failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and state
   * - ir
     - 2.02% VDD, 1.74% VSS (at most 1.6%)
     - M7 pitch, mended in top-route-6
   * - sdc, clocks, constrained, exceptions
     - not run
     - the tile's views were rewritten during the run; the snapshot mends it
   * - equiv, rtl
     - 16 of 2,704 macro inputs differ
     - see below
   * - levels
     - the tile's run says FAIL
     - the tile's own sign-off
   * - mutants
     - 25 of 30 (83.3%, at least 85%)
     - the top's bench
   * - record
     - no row for xbar_top in ``runs/signoff.csv``
     - the record of the runs

The second whole sign-off ran on top-route-9, after the tile's own run had
passed on the same GDS (46 minutes). It passed 27 checks and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +58.8 ps at SS, hold +7.1 ps at FF, both modes
   * - clocks
     - skew 18.5 ps, latency 411 ps, port skew 12.7 ps, clock slew 43.2 ps
   * - ir
     - 1.42% (9.92 mV) at power-virus power, each tile at its run's 31.01 mW
   * - power
     - 291.9 mW, of which the tiles 248.1 mW
   * - drc, routing, lvs
     - 0 violations on 180 of 900 windows, 0 router markers, pins traced
   * - levels, crossings, gatesim, bench, coverage, mutants (86.7%)
     - pass
   * - equiv, rtl
     - fail: 16 of 2,704 macro inputs differ, ``scan_in[0]`` and
       ``scan_in[4]`` of each tile
   * - record
     - error: no row for xbar_top in ``runs/signoff.csv``

The heads drive each tile's ``scan_in[0]`` and ``scan_in[4]``, which the RTL
ties to the ``scan_in`` ports, so these inputs differ in the functional mode,
where the tiles ignore them. ``[[inserted]]`` lists only ports, so the tiles'
pins cannot go there. Held at 0 in the comparison
(``hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }``), equiv and rtl pass 6
of 6 items each on top-route-9. Keeping the ports on the tiles instead
(top-route-7) costs up to 96 ps of setup.

Third to fifth whole sign-off
-----------------------------

The third whole run (``make top-signoff TOP_SIGNOFF_ARGS=--record``, 58
minutes) read top-route-10, after the tile's own whole run had passed on the
same checkout. It passed 28 checks and failed two:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +58.8 ps at SS, hold +7.1 ps at FF, both modes
   * - equiv, rtl
     - pass, 6 of 6 items each, with the tiles' ``scan_in`` pins held at 0
   * - ir
     - 1.39% on VDD and 1.42% on VSS at power-virus power, each tile at its
       run's 31.01 mW (1.74% and 1.77% at 1.25 times, limit 2.0%)
   * - power
     - 291.9 mW, of which the tiles 248.1 mW
   * - drc, routing, lvs
     - 0 violations on 180 of 900 windows, 0 router markers, pins traced
   * - mutants
     - fail: 25 of 30 (83.3%, at least 86.7%)
   * - record
     - fail: nothing failed under the pending row of the missing record,
       which is removed now that the run wrote the top's rows

The mutant draw is the same as in the second run. Five survivors remain,
each in one of the three copies of a tile, where the output voters mask it
and only the mismatch counters can show it::

  survivor 15: rtl/xbar_mismatch_counter.sv:26: '~flag_last' stuck at 1 (u_tile0.u_mismatch1)
  survivor 23: rtl/xbar_scrub_walker.sv:45: occupied[4] stuck at 1 (u_tile5.u_copy2.u_scrub2)
  survivor 29: rtl/xbar_output.sv:114: count_up[2] stuck at 1 (u_tile0.u_copy1.u_output3)
  survivor 32: rtl/xbar_ring_core_copy.sv:72: parity_good stuck at 1 (u_tile1.u_ring_core.u_copy0)
  survivor 35: rtl/xbar_scrub_walker.sv:45: passed_empty term stuck at 0 (u_tile0.u_copy1.u_scrub1)

The second run caught 26 with the same draw. The difference is survivor 15:
a mismatch counter's onset changes only while its clock gate's test pin is
high, which ``[[inserted]]`` holds at 0, so the check sets it aside and draws
another, but only when its analysis finishes in time. The third run shared
the machine with the rebuild of the old grid, its checks and the flat timing,
and the analysis did not finish. A mutants check alone on the same files
(``--only mutants -j 4``, 22 minutes) set 15 aside and caught 26 of 30.

Two more whole runs on the same layout followed, with the pending row of the
record removed. The fourth ran with nothing else on the machine after its
first ten minutes, and the fifth with ``patience = 20`` in place of 10. Both
passed 28 checks, wrote the same 15 figures, and failed mutants at 25 of 30
with the same five survivors (61 minutes each). The analysis of mutant 15
runs under a budget of 77 CPU seconds in all three runs, which the patience
setting does not raise, and it runs beside eight DRC windows in a whole run.
The patience was set back to 10.

None of the other four can be shown at the top's ports without an upset.
Monitors bound to the RTL in a scratch build, which is not kept in the
repository, saw over all eleven runs no
mismatch flag high, no credit count above 5 and no held ring request with bad
parity, and saw every walker scrub every slot at every distance from its
pointer:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it needs
   * - 23, 35
     - One flit held in slot 0 with the walker's pointer at slot 1 (23), or in
       slot 4 with the pointer at slot 0 (35). The runs reach both cases 13
       times on these instances, but the mutated copy then only skips writing
       the vote back into a slot that already holds it, which matters only
       after an upset in that flit.
   * - 29
     - An eighth credit on output 3 of tile 0, whose partner (tile 1's input
       0) grants exactly five.
   * - 32
     - A held ring request with bad parity in one copy of tile 1's core
       side. The ring node passes only frames with good parity, and reset
       clears the frame to all zeros, whose parity is good.

These need the upset testbench (``make upset``), which forces faults into one
copy, and which the check does not run. The same monitors found that the
top's scrub patterns reach 75 to 102 of the 110 combinations of pointer, occupancy and distance for each
walker; none of the missing ones changes the outcome of this draw.

Grid before and after
---------------------

This section holds the comparison as it stood at top-route-10. The placement
fix that followed and the later comparisons are in ``grid-before-after.rst``.

The IR fix (fec5563) replaced one M7 strap of 0.544 um for each rail and M9
strap by three of 0.288 um. ``make grid-before`` rebuilds the top from the
current commit with only the old grid script, on the same tile, and runs the
slack, power and ir checks on it. The two maps at 1.25 times power-virus
power are ``doc/images/xbar_top_ir_grid_before.png`` and
``doc/images/xbar_top_ir.png`` (``make ir-maps``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid before (top-grid-before)
     - Grid after (top-route-10)
   * - VDD drop at 1.25 times power-virus power (limit 2.0%)
     - 2.58% (fails)
     - 1.74%
   * - VSS drop at 1.25 times power-virus power
     - 2.23% (fails)
     - 1.77%
   * - Setup at SS, sign-off
     - +67.1 ps
     - +58.8 ps
   * - Hold at FF, sign-off
     - +7.9 ps
     - +7.1 ps
   * - Worst setup, tile input pins
     - +67.1 ps
     - +68.6 ps
   * - Worst setup, spine link stages
     - +80.1 ps
     - +88.6 ps
   * - Worst setup, spine control (registers, scrub sequencer, ring master)
     - +105.4 ps
     - +58.8 ps

The paths that cross the tiles on M7, into the tiles' pins and through the
link stages, did not lose slack to the denser straps. The worst path of the
new grid runs from ``u_top_registers.u_copy0.config_state[0]`` through 19
cells of the scrub interval compare to ``u_scrub_sequencer.u_copy0.state[1]``.
Its data nets are routed on M1 to M4 alone, and only the shared clock trunk
reaches M7. On the old grid the same path took 664 ps from the register's
output to the D pin, and on the new one 715 ps, because the placer put and
sized its cells differently once the grid had changed. The clock arrivals at
the two registers moved by 3 and 5 ps between the runs, which nearly cancel
(OpenSTA on the final netlists and SPEF). So the 8.3 ps of worst
setup slack went to the placement of logic that the grid's metal does not
touch, and no path lost slack to the straps or vias themselves. It was not
shown that a placement of the spine control as good as the old one can be
had together with the new grid.

Power over the streaming cycles
-------------------------------

Up to top-route-10 the power and ir checks took their activity from the whole
workload run. That run also holds reset, the fill of the links, the drain and,
at the top, about 3,000 core cycles of counter reads over the ring. Read from
sign-off's activity files (``make activity-toggles``), every link flit bit
toggled 0.927 times a cycle in the tile's run and 0.435 times a cycle in the
top's, so the power virus was understated, at the top by half for its own
cells. Both benches now print the start and end of their 2,000 measured
cycles (``virus_start_ns``, ``virus_end_ns``), and both configurations give
them as the ``[power]`` window (commit 50ff0a1).

Over that window the top drew 324.7 mW instead of 291.9 mW, with its own cells
at 76.6 mW instead of 43.8 mW, and the drop failed on the old layout. The
worst cells were clock buffers in the spine, and the drop was about the same
along the whole spine, 10 to 11 mV, while top cells beside the tiles saw
1.5 to 3 mV. The mesh therefore held, and the drop lay in the spine's own
rails between the M5 straps, 5.4 um apart. The M5 pitch of the top's own grid
was halved to 2.7 um (commit 0948000). A trial with M6 halved as well gained
0.01 points more and was not taken, to keep the M6 tracks over the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - VDD drop
     - VSS drop
   * - top-route-10, whole run's activity, tiles at 31.01 mW
     - 291.9
     - 1.39%
     - 1.42%
   * - top-route-10, streaming window, tiles at 31.01 mW
     - 324.7
     - 1.60% (fails)
     - 1.64% (fails)
   * - Trial of 0948000's grid, streaming window, tiles at 32.85 mW (tile-route-8)
     - 339.3
     - 1.53%
     - 1.57%

The limit at power-virus power is 1.6%. The figures of the final run
(top-route-13) are in ``runs/README.rst``.

Release run
-----------

top-route-13 is the top of commit 0948000, built in the clean clone that
built tile-route-8, on that tile's views and GDS. Its whole sign-off with
``--record`` gave SIGNOFF PASS, 29 checks, in 65 minutes, while CI and the
grid-before builds ran beside it.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Setup, func
     - +45.2
     - +151.1
     - +194.4
   * - Hold, func
     - +24.6
     - +15.3
     - +7.0
   * - Setup, shift
     - +161.0
     - +404.7
     - +538.3
   * - Hold, shift
     - +24.6
     - +14.0
     - +5.4

The worst setup path is the scrub sequencer's compare
(``u_top_registers.u_copy0.config_state[0]`` to
``u_scrub_sequencer.u_copy0.state[1]``). The worst hold is in shift at FF,
from ``host_req_addr[3]`` into ``u_ring_master.local_addr[3]``, now that
``scan_en`` no longer holds the scan flops on their scan inputs there. Clock
skew among the top's own flops is 14.7 ps and port skew 7.8 ps. The drop is
1.53% on VDD and 1.57% on VSS at 339.3 mW (limit 1.6%). Mutants are 28 of 30
and 20 of 20 with the fabric upset bench (``xbar_top-upset-bench.rst``), and
83.3% and 95.0% by the top's own testbench alone, which is what a run with
``--release`` would count. DRC has no judged marker, and global routing left
3 tracks of overflow.

The project's own checks passed on top-route-13 and tile-route-8
(``make own-checks``): scan shift through every chain of both levels, SLVT
share (tile 0 of 34,086, top 1,856 of 35,496, 5.2%), skew within each placed
tile (28.0 ps at SS) and from a tile's port registers to the spine flops
(34.2 ps at SS, 26.7 ps at FF), and flat timing:

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - Setup
     - Hold
   * - func, SS
     - +35.6
     - +22.4
   * - func, FF
     - +197.0
     - +5.9
   * - shift, SS
     - +108.9
     - +22.4
   * - shift, FF
     - +450.2
     - +7.1

Not run or not judged here
--------------------------

Flat timing across the tiles, flat skew and the scan shift simulation are
left to the project's own scripts. The tile-to-spine skew above rests on the
tile's Liberty view, and the IR figures on the tile's power from its own run.
