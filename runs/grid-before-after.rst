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

Not run or not judged
---------------------

Only the slack, power and ir checks were run on these layouts. The whole
sign-off, flat timing across the tiles and the scan shift simulation were
not. The group figures come from an analysis outside the project's scripts.
The new grid's hold at the top misses the old grid's by 0.14 ps. The fix
changes the top's placement for both grids, and on the old grid it gives
35 ps less setup than top-grid-before.
