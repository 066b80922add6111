Power grid before and after: timing and drop at both levels
============================================================

Both levels were rebuilt with their grid as it was before its last change,
on otherwise equal sources, and put through sign-off's slack, power and ir
checks. At the top, fec5563 replaced one M7 strap of 0.544 um for each rail
and M9 strap by three of 0.288 um. In the tile, the M6 straps over the pin
strip run at 1.35 um instead of the stock 5.4 um (since add7c5f). Setup is
at SS and hold at FF in the functional mode, as the sign-off reports them.
Drops are at 1.25 times power-virus power, which the maps draw on one scale.
You can repeat both comparisons with ``make grid-before`` and
``make grid-before-tile``.

Top
---

Where the 8.3 ps went
~~~~~~~~~~~~~~~~~~~~~

Before the fix, the old grid gave +67.1 ps of setup and +7.9 ps of hold
(top-grid-before) and the new one +58.8 and +7.1 (top-route-10), as
``xbar_top-layout.rst`` records under "Grid before and after". The 8.3 ps
went to the path from ``u_top_registers.u_copy0.config_state[0]`` to
``u_scrub_sequencer.u_copy0.state[1]``, whose nets stay on M1 to M4. No
strap or via of the new grid touches that path. The added straps bring only
V6 and V7 cuts, and the stacks from M2 to M5 under the M5 straps are the same
in both grids, cut for cut (7,617 VDD and 7,944 VSS M3 stubs each).
The two layouts were compared stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells at other sites, new grid against old
   * - Global placement, scan stitch
     - 0 of 28,042
   * - Resizing
     - 0 of 28,092
   * - Legalization (12,751.3 um displacement in both)
     - 0 of 28,084
   * - Annealing (``improve_placement``)
     - 25,726 of 28,084

The annealing aims at wire length, timing and room for routes, and only the
last reads the grid. Without it (``-skip_routability``), the annealing of
both databases gave the same sites for every cell. On the old grid's
database, 160 extra M7 boxes over the tiles moved 23,078 cells, while 80
boxes across the spine rows moved none. So the annealing reads M7 over the
tiles, where the agent nets cross. The new grid leaves the global router 24%
fewer M7 tracks (1,279,732 before, 967,072 after), the annealing took another
course through the whole spine, and the scrub sequencer's compare came out
51 ps longer. That is a new draw of the placement, not a cost of the straps.

Fix
~~~

The top now anneals for wire length and timing alone. ``regroup.tcl``
legalizes and anneals before the clock tree, and the flow's own annealing is
off (``ENABLE_DPO = 0`` in ``config.mk``). Both grids then give the same
placement, all 28,092 cells and their orientations. The grid still reaches
the later steps in three ways, each by design: the repair behind the tree
moves cells off the rails that sag most (14 cells on the new grid, 15 on
the old), the global routes find fewer M7 tracks, and repair on those routes
follows them. The grid script is unchanged.

``make grid-before`` builds the old grid's top from the current commit, so
its "before" carries the same placement hook, and leaves its sign-off in
``build/signoff/grid_before_top`` of its work tree. Its map is
``doc/images/xbar_top_ir_grid_before.png``. The runs below were built
with the default threads. Runs at 4 and 8 route threads gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid (top-grid-before-2)
     - New grid (top-route-11)
   * - Setup at SS
     - +31.6 ps
     - +61.9 ps
   * - Hold at FF
     - +7.9 ps (7.86)
     - +7.7 ps (7.72)
   * - VDD drop (limit 2.0%)
     - 2.58% (fails)
     - 1.74%
   * - VSS drop
     - 2.23% (fails)
     - 1.77%
   * - Power
     - 290.8 mW
     - 291.2 mW

The groups below come from OpenSTA on each run's final netlist and SPEF,
with the constraints that sign-off wrote for that run (``effective.sdc``).
The tile is timed by its Liberty views, as in sign-off. A path belongs to the
first group that it matches: the agent ports (start or end on an ``ag*``
port, whose nets cross the tiles under the straps), a tile pin, a link
stage, or the spine control (top registers, scrub sequencer, ring master).
The figures read up to 2 ps apart from sign-off's, which extracts its
own parasitics.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, old grid
     - Setup, new grid
     - Hold, old grid
     - Hold, new grid
   * - Agent ports
     - +61.6
     - +86.9
     - +8.1
     - +11.8
   * - Tile pins
     - +29.9
     - +61.8
     - +61.7
     - +61.2
   * - Link stages
     - +65.2
     - +75.0
     - +7.9
     - +7.7
   * - Spine control
     - +116.7
     - +137.1
     - +9.4
     - +8.8

Setup improves by 30.3 ps with the new grid, and in every group, although
that lies within the spread that the candidates below show. Hold is 0.2 to
0.6 ps lower in three groups. The worst hold of both runs is
the same scan hop, ``u_stage_t3_p3_rx.copy0_flit[56]`` to ``flit[52]/SI``,
through the same cells, and it is 0.14 ps lower on the new grid. The clock
reaches the two flops 3.3 and 3.9 ps later there, on the top's trunk::

    clkbuf_1_0_0_clk_core/Y   33.4 fF  36.2 ps  (old grid 33.1 fF, 33.3 ps)
    clkbuf_3_3_0_clk_core/Y    2.6 fF  22.5 ps  (old grid 2.6 fF, 20.1 ps)

The later arrival at both ends cancels but for these fractions of a
picosecond. So hold at FF is not yet shown to be no worse than on the old
grid: it misses by 0.14 ps at the worst path, through the trunk's routes,
which the denser M7 changed.

Candidates not taken
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold
   * - top-dpo-1
     - New grid, the hook also annealed after both repairs
     - +88.4
     - +5.2
   * - top-dpo-1-before
     - The same on the old grid
     - +70.0
     - +6.6
   * - top-dpo-2
     - As top-dpo-1, dense M7 over the tiles only
     - +55.6
     - +6.3
   * - top-route-12
     - Dense M7 over the tiles only, spine and edges as before fec5563
     - +64.0
     - +4.4

In top-dpo-1 the hook ran wherever ``regroup.tcl`` is sourced, so the
annealing also moved registers after the clock tree was built. It now runs
only before the tree. top-dpo-2 and top-route-12 gave each tile its own grid
of dense M7 straps and left the old straps over the spine. The repair behind
the tree of top-route-12 matched the old grid's to the cell, but its routed
hold fell to +4.4 at ``host_req_addr[2]`` on the ring master's inputs. Its
ir check was stopped before it finished. top-grid-before-2, top-route-11 and
top-route-12 share their placement, and their grids alone moved the repairs
and routes by up to 32 ps of setup and 3.5 ps of hold.

Tile
----

tile-grid-before is the tile with its M6 straps at the stock 5.4 um pitch
over the whole core, against the signed-off tile-route-7. ``make
grid-before-tile`` built it twice with the same DEF and figures, and leaves
its sign-off in ``build/signoff/grid_before_tile`` of its work tree. Its map
is ``doc/images/xbar_tile_ir_grid_before.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock M6 (tile-grid-before)
     - Dense strip (tile-route-7)
   * - Setup at SS, sign-off
     - +8.4 ps
     - +25.9 ps
   * - Hold at FF, sign-off
     - +4.6 ps
     - +5.8 ps
   * - VDD drop (limit 1.0%)
     - 0.65%
     - 0.71%
   * - VSS drop
     - 0.71%
     - 0.64%
   * - Power
     - 32.08 mW
     - 31.01 mW

By group (OpenSTA as above, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, stock
     - Setup, dense
     - Hold, stock
     - Hold, dense
   * - Link inputs to registers
     - +5.5
     - +22.5
     - +12.4
     - +8.1
   * - Registers to link outputs (crossbar outputs)
     - +33.0
     - +43.3
     - +44.4
     - +30.8
   * - Registers through voters to registers
     - +30.7
     - +49.6
     - +67.9
     - +59.7
   * - Whole tile
     - +5.5
     - +22.5
     - +7.0
     - +7.0

The dense strip costs no setup in any group. Hold in the three groups is 4
to 14 ps lower with it, and stays above the tile's worst hold, which is
+7.0 ps in both by OpenSTA and better with the strip by sign-off. The tile's global placement is routability-driven and reads the
grid: the two runs agree up to the first placement (0 of 27,215 cells moved)
and differ after the timing-driven one (29,396 of 29,415). These group
figures therefore compare two placements, not the straps alone. The tile's
grid is unchanged.

On the final commit
-------------------

Commit 0948000 changed two things after the comparisons above. Power and
drop are taken over the workload's streaming cycles, and the top's own rows
have M5 straps at 2.7 um instead of 5.4 um (``xbar_top-layout.rst``, Power
over the streaming cycles). ``make grid-before`` and ``make grid-before-tile``
were run again in the clean clone that built tile-route-8 and top-route-13,
so each pair below differs in its grid script alone.

.. list-table:: Top, 0948000
   :header-rows: 1

   * - Figure
     - Grid of fec5563^ (top-grid-before-3)
     - Grid now (top-route-13)
   * - Setup at SS, func
     - +49.8 ps
     - +45.2 ps
   * - Hold at FF, func
     - +6.8 ps
     - +7.0 ps
   * - Setup at SS, shift
     - +203.2 ps
     - +161.0 ps
   * - Hold at FF, shift
     - +7.1 ps
     - +5.4 ps
   * - VDD drop at power-virus power (limit 1.6%)
     - 2.26% (fails)
     - 1.53%
   * - VSS drop
     - 1.95% (fails)
     - 1.57%
   * - Power
     - 338.6 mW
     - 339.3 mW

Both builds place every cell at the same site up to detailed placement
(30,888 cells). They part in the repair behind the clock tree, where 1,474
cells land elsewhere and the old grid's build keeps 52 more. The worst setup
path of the new grid is the scrub sequencer's compare again
(``u_top_registers.u_copy0.config_state[0]`` to
``u_scrub_sequencer.u_copy0.state[1]``), at +45.2 ps against +61.6 ps for the
same path on the old grid. The worst hold in shift is the host input
``host_req_addr[3]`` into ``u_ring_master.local_addr[3]``. Which property of
the denser M5 moves the repair's placement of new cells was not found, so
setup at SS and hold at FF in shift are still worse with the new grid, by
4.6 ps and 1.7 ps, and this stays open.

.. list-table:: Tile, 0948000
   :header-rows: 1

   * - Figure
     - Stock M6 (tile-grid-before-2)
     - Dense strip (tile-route-8)
   * - Setup at SS, func
     - +11.4 ps
     - +17.7 ps
   * - Hold at FF, func
     - +6.4 ps
     - +5.9 ps
   * - Hold at FF, shift
     - +5.5 ps
     - +5.9 ps
   * - VDD drop at power-virus power (limit 0.8%)
     - 0.57%
     - 0.57%
   * - VSS drop
     - 0.60%
     - 0.50%
   * - Power
     - 33.6 mW
     - 32.8 mW

The dense strip gains 6.3 ps of setup and 0.4 ps of hold in shift, and loses
0.4 ps of hold at FF in the functional mode. The groups of the voters,
crossbar outputs and link pins were not timed apart on this pair.

Release 1.1: the grid's own cost and a margin set by the design
----------------------------------------------------------------

Two builds that differ in the grid script alone differ in more than the
grid. The same pair gave the new grid +30.3 ps of setup at 709b6cf and
-4.6 ps at 0948000, so one such pair cannot say what the grid costs. The
placement fix (d7d93e6, above) was the first attempt. Two more follow: the
grid's own cost on one placement, and a setup margin that the design states.
All figures in this section are OpenSTA's on the flow's own extraction
(``scripts/grid_groups.tcl``), worst slack in ps, setup at SS and hold at FF.

What the repair behind the tree reads from the grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's builds on the grid now and on the grid of fec5563^ had the same
4_cts input, the same 31,163 cells after the tree, and 32,379 against 32,431
cells after the repair, with 1,474 cells at other sites. The repair was
then run on copies of the new grid's database with parts of the grid taken
out just before it (scratch runs on ffa980a, not kept in the flow):

.. list-table::
   :header-rows: 1

   * - Grid shapes left out before the repair
     - Cells after the repair
     - Against no grid at all
   * - none (grid now)
     - 32,379
     - 1,310 cells moved, 366 resized
   * - V5 and M6 to M9
     - 32,407
     - 1,310 moved, 366 resized
   * - V2, M3, V3, M4 and V4 (the stacks from the rails to M5)
     - 32,431
     - the same, cell for cell
   * - everything above M2
     - 32,431
     - (reference)

The repair places and legalizes its new and resized cells around the via
stacks that join the M2 rails to the M5 straps, and reads nothing else of the
grid. The grid of fec5563^ gives the same repair as no grid at all. The
denser M5 in the top's own rows (0948000) adds stacks at a new set of
sites, and the repair takes another course from its first move on.

Attempt 2: the grid's own cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grid-cost-tile`` and ``make grid-cost-top`` take a level's database
after the repair behind the tree, remove its grid, and build either the
current grid or the grid before its changes on it (``flow/grid_swap.tcl``),
then route, fill and extract both in the same steps. Placement, netlist and
clock tree are the same in both, so the difference is what the straps' tracks
and vias cost the routes.

.. list-table:: Tile (690681e, on the tile of 3db0637), stock M6 against the dense strip
   :header-rows: 1

   * - Mode, check, group
     - Stock M6
     - Dense strip
     - Change
   * - func setup, link inputs to registers
     - +47.1
     - +32.2
     - -14.9
   * - func setup, registers to link outputs
     - +47.6
     - +38.4
     - -9.2
   * - func setup, registers through voters
     - +24.4
     - +25.8
     - +1.4
   * - func setup, worst path
     - +24.4
     - +25.8
     - +1.4
   * - func hold, worst path (voters)
     - +7.1
     - +7.1
     - 0.0
   * - shift setup, worst path
     - +587.7
     - +583.0
     - -4.7
   * - shift hold, worst path
     - +7.1
     - +7.1
     - 0.0

.. list-table:: Top (d99d756), the grid of fec5563^ against the grid now
   :header-rows: 1

   * - Mode, check, group
     - Grid of fec5563^
     - Grid now
     - Change
   * - func setup, agent inputs
     - +166.3
     - +174.4
     - +8.1
   * - func setup, tile pins
     - +103.9
     - +121.4
     - +17.5
   * - func setup, link stages
     - +159.3
     - +137.6
     - -21.7
   * - func setup, spine control
     - +160.4
     - +158.4
     - -2.0
   * - func setup, worst path
     - +103.9
     - +103.6
     - -0.3
   * - func hold, agent inputs
     - +14.1
     - +7.0
     - -7.1
   * - func hold, worst path
     - +7.1
     - +7.0
     - -0.1
   * - shift setup, worst path
     - +243.2
     - +210.6
     - -32.6
   * - shift hold, agent inputs
     - +14.1
     - +7.4
     - -6.7
   * - shift hold, worst path
     - +7.1
     - +7.4
     - +0.3

On one placement the worst paths lose at most 0.3 ps at either level. The
groups move by up to 33 ps either way, and two losses come back in both
modes where the straps take tracks. The tile's dense M6 strip costs the link
pins' paths 9 to 15 ps of setup, since its straps take about 60% of the M6
tracks over the pin strip, through which the link nets run between the pins
and the FIFOs. Those paths keep 32 ps or more. At the top, the agent inputs
lose 7 ps of hold under the denser M7 and become the worst hold group
(+7.0 ps), 0.1 ps below the worst hold on the old grid.

Two strips that give the tracks back were built and timed on the tile:

.. list-table:: Tile strips (each tile rebuilt, its drop by sign-off's power and ir checks)
   :header-rows: 1

   * - M6 strip over the pin strip
     - Tile drop, VDD and VSS (limit 0.8%)
     - Top drop with 32.85 mW a tile, VDD and VSS (limit 1.6%)
   * - 0.288 um at 1.35 um (now)
     - 0.56%, 0.53% (tile-route-9)
     - 1.548%, 1.575%
   * - 0.288 um at 2.7 um
     - 0.61%, 0.57%
     - 1.740%, 1.775% (fails)
   * - 0.160 um at 1.35 um
     - 0.59%, 0.61%
     - not run

The strip's straps are also the tile's supply pins, through which the top
feeds each tile, and the top's worst drop lies at those pins (``u_tile0`` and
``u_tile3``). At 2.7 um the tile has 11 straps a rail instead of 13, and the
top's drop fails. The narrow straps keep the 13 pins a rail, but on their
own placement (``make grid-cost-tile`` in that tree) the link inputs lost
34.9 ps of setup against the stock M6 and the worst hold fell from +7.1 to
+6.2 ps, so the top's drop was not solved for them. The strip stays at
1.35 um and 0.288 um. The link paths' loss on one placement ranges from 15
to 35 ps with the placement, which shows how much of it is the draw of the
routes.

Attempt 3: a margin that the design sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair behind the top's tree had no setup margin. It fixes only the
paths below zero, so the paths above zero keep whatever the draw of the via
stacks left them. The top now repairs every path to 50 ps of setup at SS
(``SETUP_SLACK_MARGIN = 50`` in ``flow/xbar_top/clock.mk``), above the 42 ps
that the repair left at its worst with no margin, and keeps its hold margin
of 5 ps at FF. The tile keeps its hold margin of 7 ps and no setup margin.

``make grid-spread`` measures the run-to-run spread of the step. It builds
the top four times from the same commit: on the grid now, on the grid now
with its M5 straps moved one and two sites east, and on the grid of
fec5563^. A move by one site changes no track or via count, only where the
stacks fall, which is all the repair reads of the grid. The spread is the
largest less the smallest worst slack of the three draws. ``make
grid-spread-tile`` does the same for the tile, with the stock M6 as its grid
before the strip.

.. list-table:: Top, worst path, no setup margin (690681e)
   :header-rows: 1

   * - Mode, check
     - Grid now, three draws
     - Spread
     - Grid of fec5563^
     - Change
     - Verdict
   * - func setup
     - +86.5, +31.7, +78.8
     - 54.8
     - +84.6
     - +1.9
     - within the spread
   * - func hold
     - +5.5, +7.4, +6.8
     - 1.9
     - +8.2
     - -2.7
     - lower beyond the spread
   * - shift setup
     - +161.5, +231.2, +114.5
     - 116.7
     - +137.7
     - +23.8
     - within the spread
   * - shift hold
     - +5.1, +7.4, +6.8
     - 2.3
     - +8.2
     - -3.1
     - lower beyond the spread

.. list-table:: Top, worst path, setup margin 50 ps (0e8fd42, as d99d756)
   :header-rows: 1

   * - Mode, check
     - Grid now, three draws
     - Spread
     - Grid of fec5563^
     - Change
     - Verdict
   * - func setup
     - +104.0, +102.7, +107.1
     - 4.4
     - +104.8
     - -0.8
     - within the spread
   * - func hold
     - +7.4, +7.8, +5.0
     - 2.8
     - +7.3
     - +0.1
     - within the spread
   * - shift setup
     - +210.6, +234.3, +201.8
     - 32.5
     - +235.1
     - -24.5
     - within the spread
   * - shift hold
     - +6.9, +3.5, +5.1
     - 3.4
     - +7.3
     - -0.4
     - within the spread

.. list-table:: Tile, worst path (4d669b0)
   :header-rows: 1

   * - Mode, check
     - Grid now, three draws
     - Spread
     - Stock M6
     - Change
     - Verdict
   * - func setup
     - +25.8, +21.9, +31.2
     - 9.3
     - +30.0
     - -4.2
     - within the spread
   * - func hold
     - +7.1, +7.1, +7.0
     - 0.1
     - +6.8
     - +0.3
     - higher beyond the spread
   * - shift setup
     - +583.0, +582.4, +582.6
     - 0.6
     - +575.0
     - +8.0
     - higher beyond the spread
   * - shift hold
     - +7.1, +7.1, +7.0
     - 0.1
     - +7.2
     - -0.1
     - within the spread

With no margin, the top's worst setup in the functional mode spread by
54.8 ps over three draws that differ by a site, and hold at FF fell 2.7 and
3.1 ps below the old grid's, beyond a spread of about 2 ps. The worst setup
path of the draws is a scan hop between two chains of one tile, through the
top's hold buffers, which the tile's functional view times at its
``scan_in`` pins. With the margin, the worst functional setup of the three
draws lies within 4.4 ps, and the old grid's worst paths lie inside the
spread in both modes at both corners. The tile's worst paths lie inside the
spread or above it. The top also keeps about 650 fewer cells with the
margin (33,990 against 34,643 own cells on the grid now), for a reason that
was not traced.

On release 1.1
~~~~~~~~~~~~~~

``make grid-before`` and ``make grid-before-tile`` were run again in the
clean clone that built release 1.1 (d99d756), against its whole sign-off of
tile-route-9 and top-route-14. Each pair differs in its grid script alone.
The figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, grid of fec5563^
     - Top, grid now (top-route-14)
     - Tile, stock M6
     - Tile, dense strip (tile-route-9)
   * - Setup at SS, func
     - +102.3 ps
     - +105.7 ps
     - +35.5 ps
     - +31.9 ps
   * - Hold at FF, func
     - +7.3 ps
     - +7.9 ps
     - +5.7 ps
     - +6.6 ps
   * - Hold at FF, shift
     - +7.3 ps
     - +7.9 ps
     - +6.4 ps
     - +6.6 ps
   * - Drop at power-virus power, VDD and VSS
     - 2.23%, 1.93% (fails 1.6%)
     - 1.53%, 1.56%
     - 0.61%, 0.59%
     - 0.56%, 0.53%
   * - Power
     - 335.8 mW
     - 335.9 mW
     - 32.83 mW
     - 32.49 mW

The top's grid now gains 3.4 ps of setup and 0.6 ps of hold. The tile's
dense strip loses 3.6 ps of setup at SS, inside the tile's spread of 9.3 ps
over draws of its grid, and gains 0.9 ps of hold at FF.

On release 1.2
~~~~~~~~~~~~~~

The same pairs were built in the clean clone that built release 1.2
(04002cd), against its whole sign-off of tile-route-12 and top-route-17
(``make grid-before FLOW_THREADS=8`` and ``make grid-before-tile``, which
builds the tile at 4 threads and routes it at 8). The figures are
sign-off's slack, power and ir checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, grid of fec5563^
     - Top, grid now (top-route-17)
     - Tile, stock M6
     - Tile, dense strip (tile-route-12)
   * - Setup at SS, func
     - +119.0 ps
     - +154.0 ps
     - +29.9 ps
     - +35.7 ps
   * - Hold at FF, func
     - +4.9 ps
     - +7.6 ps
     - +8.4 ps
     - +7.2 ps
   * - Hold at FF, shift
     - +4.9 ps
     - +7.6 ps
     - +8.4 ps
     - +7.2 ps
   * - Drop at power-virus power, VDD and VSS
     - 2.05%, 1.76% (fails 1.6%)
     - 1.41%, 1.42%
     - 0.57%, 0.54%
     - 0.57%, 0.53%
   * - Power
     - 299.9 mW
     - 300.2 mW
     - 30.26 mW
     - 30.32 mW

The top's grid now gains 35.0 ps of setup and 2.7 ps of hold. The tile's
dense strip gains 5.8 ps of setup and reads 1.2 ps less hold at FF in both
modes. In release 1.1 the same tile pair read 0.9 ps more hold on the dense
strip. ``make grid-spread-tile`` on 04002cd (tile-spread-2) built the tile on
three draws of its grid (the M5 straps moved by 0, 1 and 2 sites) and with
stock M6, each at 3 threads, and timed them by group with OpenSTA. The
worst hold at FF of the three draws spreads over 2.2 ps (+7.4, +9.6 and
+7.7 ps), and stock M6 reads +8.9 ps, inside it. The worst setup at SS
spreads over 12.6 ps (+30.3, +37.7 and +25.1 ps), and stock M6 reads
+27.6 ps. Every group of both modes at both corners lies within the spread,
so the 1.2 ps of hold in the sign-off pair is within what the draw of the
grid moves.

Not run or not judged
---------------------

The grid comparisons of release 1.1 time their groups with OpenSTA on the
flow's own extraction, not with sign-off, and their figures read a few ps
apart from sign-off's. Only the slack, power and ir checks were run on the
grid-before layouts. The whole sign-off, flat timing across the tiles and the
scan shift simulation were not. The top's drop was not solved for the tile
with 0.160 um straps. The scratch runs that took parts of the grid out before
the repair are not kept in the flow, and their figures come from their logs.
