Tile views and top skew, release 1.2
====================================

The tile's hand-off Liberty gives each clock pin a ``minimum_period``, which
the top's sign-off checks against the clock's period. The top's sign-off also
reports the clock skew among the top's own flops, which rose from 9.2 ps in
release 1.1 (top-route-14) to 20.2 ps in release 1.2 (top-route-17), against
the specification's 80 ps. Both were read on the layouts of release 1.2
(tile-route-12 and top-route-17, commit 04002cd), and the skew was then
traced on release 1.1 and 1.2 rebuilt side by side.

The tile's minimum period
-------------------------

The functional views of tile-route-12 give ``clk_core`` a minimum period of
878.624 ps at the slow corner, and the top's check at SS passes by 30.4 ps
(``timing/func/SS/min_period.rpt`` of the top's release sign-off)::

    u_tile0/clk_core                        0.909000    0.878624    0.030376 (MET)

No Liberty or report of release 1.2 holds a minimum period near 909 ps.

How the model takes it
~~~~~~~~~~~~~~~~~~~~~~

The place-and-route tool's timing model was written again from the routed
tile in sessions like those of ``flow/xbar_tile/views.tcl``, each with one
change to the views' constraints. The source of the timer is not installed
on this machine, so the rule was found by these runs alone:

.. list-table:: Slow view of tile-route-12, one change a session
   :header-rows: 1

   * - Change to ``xbar_tile_views.sdc``
     - ``clk_core`` minimum period (ps)
     - Rest of the Liberty
   * - None
     - 878.62408
     - equal to the release view but for the library's name
   * - Crossings bounded at 960 ps instead of 909 ps
     - 878.62408
     - equal
   * - Crossings cut with ``set_false_path``
     - 878.62408
     - equal
   * - Reset paths bounded at 960 ps
     - 878.62408
     - equal
   * - Setup uncertainty 0 instead of 27 ps
     - 851.62415
     - not compared

The minimum period is therefore the period less the worst setup slack of the
clock's own register-to-register paths, launched and captured by the same
clock, with the 27 ps of uncertainty, the 5% derates and the reconvergence
credit. Port paths are left out, and a crossing never enters, because it has
two clocks. Its ``set_max_delay`` bound reaches neither the period nor any
other group of the view. The model takes the largest of that figure over the
slews that index the clock pin's tables (0 to 318.638 ps at SS). For
``clk_core`` the largest lies at the top slew at SS and at slew 0 at TT and
FF:

.. list-table:: ``clk_core`` from its register paths, slow, tile-route-12
   :header-rows: 1

   * - Clock port slew (ps)
     - 0
     - 40
     - 80
     - 160
     - 318.638
   * - Minimum period (ps)
     - 878.52
     - 878.44
     - 878.37
     - 878.40
     - 878.62

The worst path at an ideal port runs from
``u_copy0/u_input3.occupied[1]$_SDFF_PP0_`` to
``u_copy2/disagree$_SDFF_PP0_`` with +30.48 ps of setup slack.

Views with a checked minimum period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/xbar_tile/views_eco1.tcl`` takes the environment of ``views.tcl`` and
writes the abstract and the models with the same commands. After writing a
model it reads back each clock pin's minimum period and the slews of its
tables, sets each slew on the clock port in turn, measures the clock's
register-to-register minimum period, and keeps the largest. It deletes the
Liberty and stops with an error when the two differ by more than 0.01 ps.
``views.tcl`` is unchanged.

It was run as the rules ``$(TILE_VIEWS)/xbar_tile_%.lib`` and
``$(TILE_VIEWS)/xbar_tile_shift_%.lib`` run ``views.tcl``, at four threads,
with ``WORK_HOME`` on a copy of tile-route-12's ``6_final.odb``, ``.spef``
and ``.sdc`` under ``build/views_probe``. The log check, the shift views'
Liberty check and the abstract check passed. Each log holds a line such as::

    Minimum period of clk_core: model 878.624 ps, register paths 878.624 ps at a 318.638 ps clock slew, 878.523 ps at an ideal port

.. list-table:: Minimum periods from views_eco1.tcl, tile-route-12 (ps)
   :header-rows: 1

   * - View
     - ``clk_core``, model
     - ``clk_core``, register paths
     - ``clk_ring``, model and register paths
   * - slow
     - 878.624
     - 878.624
     - 838.465
   * - typical
     - 630.784
     - 630.784
     - 571.995
   * - fast
     - 495.678
     - 495.678
     - 433.553
   * - shift slow
     - 869.075
     - 869.075
     -
   * - shift typical
     - 624.305
     - 624.305
     -
   * - shift fast
     - 491.007
     - 491.007
     -

All six Liberty files and the abstract are byte for byte those of release
1.2 (``cmp`` against ``build/xbar_tile/views``), so the arcs, the port checks
and the pins are unchanged, and so are the minimum periods.

Independent timing
~~~~~~~~~~~~~~~~~~

OpenSTA 3.1.0 timed ``build/xbar_tile/final/xbar_tile.v`` with
``xbar_tile.spef`` and ``constraints/xbar_tile_func.sdc``, one corner a run,
on the kit's LVT and RVT cells:

.. list-table:: Register paths of ``clk_core``, tile-route-12
   :header-rows: 1

   * - Corner
     - Worst setup slack, OpenSTA (ps)
     - Minimum period, OpenSTA (ps)
     - Minimum period, view (ps)
   * - SS
     - +40.96
     - 868.04
     - 878.62
   * - TT
     - +284.70
     - 624.30
     - 630.78
   * - FF
     - +418.24
     - 490.76
     - 495.68

The worst path at SS runs from ``u_copy1/u_input3.read_pointer[3]`` to
``u_copy2/u_input2.read_pointer[0]``. With the views' constraints, which
leave out the driving cells, OpenSTA gives 868.05 ps, and 868.15 ps at a
318.6 ps clock slew. The view is therefore 10.6 ps above OpenSTA at SS, on
the safe side. The difference lies in the delay calculation. The
place-and-route tool adds a term for inputs that switch together on a
multi-input cell, which OpenSTA does not. On ``u_copy2/_07836_``
(``AND5x1``, C rising to Y) of the model's worst path the tool reads 44.255
ps from the table plus 8.065 ps for that term, and OpenSTA 44.183 ps.

The tile's sign-off puts its own worst setup (+35.7 ps) on the crossings, from
``tile_id[2]`` into the ring node's ``frame`` flops. The minimum period does
not see those paths.

The top's own-flop skew
-----------------------

The sign-off figure ``clock_skew_ns`` of the top is the largest spread, over
both modes and the three corners, of the clock arrival at the top's own
registers. Each arrival is taken midway between early and late, and the
tiles' clock pins are left out. The sign-off's timing facts of top-route-17
give each spread:

.. list-table:: Spread of the top's own flops, top-route-17 sign-off (ps)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func, ``clk_core``
     - 13.72
     - 11.96
     - 14.17
   * - func, ``clk_ring``
     - 10.26
     - 9.13
     - 8.57
   * - shift, ``clk_core``
     - 20.23
     - 17.76
     - 16.47

The 20.2 ps is set in shift at SS. In shift the test clock mux clocks the
203 ring-domain flops (the ring master and the ring reset synchronizers) from
``clk_core``, so they join its flops. OpenROAD on sign-off's export of the
layout and its SS extraction, with ``constraints/xbar_top_shift.sdc``, gives
the same arrivals:

.. list-table:: Earliest and latest flop, shift at SS, top-route-17
   :header-rows: 1

   * - Flop
     - Early, late, middle (ps)
     - Leaf buffer and its place (um)
     - Flop place (um)
     - Cells on its clock path
   * - ``u_stage_t4_p2_rx.copy0_flit[14]$_DFF_P_``
     - 372.86, 429.87, 401.36
     - ``clkbuf_leaf_73_clk_core`` (483.2, 69.1)
     - (482.7, 68.3), spine
     - 8
   * - ``u_ring_master.ring_out[1]$_SDFF_PP0_``
     - 389.14, 454.05, 421.59
     - ``clkbuf_leaf_5__12826_`` (39.0, 6.8)
     - (64.9, 7.6), under ``u_tile0``
     - 12

The latest flop's clock leaves the ``clk_core`` tree at
``clkbuf_leaf_68_clk_core``, a leaf that drives the mux's test leg alone, and
then passes the mux and a tree of its own on the mux output (net
``_12826_``):

.. list-table:: Clock path of ``u_ring_master.ring_out[1]``, shift at SS
   :header-rows: 1

   * - Segment
     - Middle arrival at its end (ps)
     - Delay (ps)
   * - ``clk_core`` tree to ``clkbuf_leaf_68_clk_core``/Y (76.4, 75.1)
     - 297.5
     - 297.5
   * - ``u_ring_clock_mux``, two ``NAND2x2`` at (62.7, 75.1)
     - 332.0
     - 34.5
   * - Wire and ``clkbuf_0__12826_`` (``BUFx16f``) at (14.9, 60.5)
     - 375.3
     - 43.3
   * - Wire of 78 um and ``clkbuf_leaf_5__12826_`` (``BUFx12f``)
     - 417.7
     - 42.4
   * - Leaf wire to the flop, 26 um along the row
     - 421.6
     - 3.9

The tree builder tapped the mux three levels above the registers beside it,
under ``clkbuf_6_1__f_clk_core``, whose 1,385 flops arrive at 409.9 to
415.1 ps. That covers the mux and its tree only in part. The mux tree's six
leaves take the root's output at 377.8 to 384.4 ps, the far leaf last:

.. list-table:: Leaves of the mux tree, shift at SS, top-route-17
   :header-rows: 1

   * - Leaf
     - Cell
     - Place (um)
     - Flops
     - Output, middle (ps)
     - Flops, middle (ps)
   * - ``clkbuf_leaf_1__12826_``
     - ``BUFx12f``
     - (10.9, 85.9)
     - 36
     - 410.5
     - 411.6 to 413.7
   * - ``clkbuf_leaf_4__12826_``
     - ``BUFx12f``
     - (10.8, 94.8)
     - 38
     - 410.9
     - 411.3 to 412.9
   * - ``clkbuf_leaf_3__12826_``
     - ``BUFx6f``
     - (15.2, 44.0)
     - 15
     - 414.0
     - 416.8 to 418.0
   * - ``clkbuf_leaf_0__12826_``
     - ``BUFx6f``
     - (10.3, 61.3)
     - 37
     - 415.7
     - 416.5 to 418.8
   * - ``clkbuf_leaf_2__12826_``
     - ``BUFx6f``
     - (12.7, 70.7)
     - 35
     - 417.2
     - 418.0 to 420.0
   * - ``clkbuf_leaf_5__12826_``
     - ``BUFx12f``
     - (39.0, 6.8)
     - 42
     - 417.7
     - 418.6 to 421.6

Five leaves serve the ring master in the column west of the tiles. The far
leaf drives 42 ``ring_out`` flops that lie in the row channel under
``u_tile0`` (x 23.7 to 64.9 um, y 6.8 to 7.6 um), beside tile 0's ``ring_in``
pins on its back edge (``ring_in[1]`` at (67.5, 8.4)). Its input comes 78 um
from the root, and its flops add up to 3.9 ps along the row. The three
``BUFx6f`` leaves take 34 to 38 ps, 4 to 8 ps more than leaves 1 and 4. In
all, 129 of the 203 ring-domain flops arrive after the latest ``clk_core``
flop. Without them the spread is 13.7 ps, the ``clk_core`` tree alone, from
the flops under ``clkbuf_6_2__f_clk_core`` near the spine's east end to those
under the three extra levels at its west end.

What the 1.2 flow changed
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage databases of top-route-17 were read with the place-and-route tool:

- The ``ring_out`` flops already lie in the channel under tile 0 after global
  placement (``3_3_place_gp``: x 24.7 to 64.8 um, y 6.8 to 7.7 um), and
  legalization moved none by more than 1.4 um.
- After ``3_place`` no ring-domain flop moved, and of all 10,247 flops 7
  moved by at most 0.65 um in the tree stage and 9 by at most 0.11 um later.
  The repair behind the tree, the scan regroup (``flow/scan_regroup.tcl``,
  which moves scan inputs, not flops) and the repair on the global routes
  therefore moved no sink by more than 0.65 um.
- The tree's settings are those of release 1.1. ``flow/xbar_top/clock.mk``
  is equal at d99d756 and 04002cd, because da90ef7 and f4a9054 set and then
  reset only the stage check's ``TOP_TILE_SKEW_LIMIT``.
- The port budgets read from the mean arrival on the global routes
  (3ad6e44) change the repair's constraints after the tree, not the tree or
  the places of the flops.
- The repair behind the tree made the mux's ``NAND2`` cells SLVT, which
  shortens the mux's delay.

The change of release 1.2 that reaches global placement is the repair
setting read before it (``PRE_GLOBAL_PLACE_TCL``, 9e9bec6 and 8aa7115),
under which global placement no longer adds the 7,051 rebuffering cells of
release 1.1 (``runs/power-recovery.rst``, The top's repair buffers). It was
first taken for the cause, but the rebuilt release 1.1 below rules it out.

Release 1.1 rebuilt
~~~~~~~~~~~~~~~~~~~

``make top-skew-trace`` builds releases 1.1 (d99d756) and 1.2 (04002cd) side
by side in work trees under ``build/skew_trace``, runs the top's tree stage
again on swapped inputs, and times the own flops in shift at SS on each tree
as the tree stage left it, with the flow's estimate of the wires
(``scripts/clock_spread.tcl``). The rebuilt release 1.1 gives the recorded
sign-off figure again: 9.156 ps (``signoff run signoff/xbar_top.toml --only
clocks`` in a clean clone of d99d756, run top-skew-r11). Run top-skew-t1 gave:

.. list-table:: Arrivals at the top's own flops, shift at SS, tree stage (ps)
   :header-rows: 1

   * - Tree stage run on
     - Spread
     - ``clk_core`` flops
     - Ring domain (203)
     - ``ring_out`` (48)
   * - release 1.1 as built
     - 4.9
     - 441.1 to 444.4
     - 441.4 to 446.0
     - 441.6 to 446.0
   * - release 1.2 as built
     - 11.5
     - 448.2 to 453.8
     - 448.7 to 459.7
     - 454.4 to 459.7
   * - release 1.1's placement, release 1.2's tile views
     - 4.1
     - 441.4 to 444.8
     - 441.2 to 445.4
     - 442.5 to 445.3
   * - release 1.2's placement, release 1.1's tile views
     - 11.7
     - 454.6 to 458.2
     - 456.6 to 466.3
     - 458.1 to 466.3
   * - release 1.2's netlist and floorplan, placed without the new repair
       setting
     - 12.6
     - 439.8 to 443.7
     - 441.3 to 452.4
     - 441.9 to 452.4

The placement decides the figure. The tile views that the tree stage reads
do not (rows 3 and 4), and neither does the repair setting (row 5). Both
releases synthesize the top from the same RTL, constraints and synthesis
script, but against different tile Liberty views, since release 1.2 changed
the tile's link budgets. The two netlists differ, and so do the placements
that follow from them. The ``ring_out`` flops lie in the channel under tile 0
in both releases (x 6.5 to 57.6 um in release 1.1, 23.7 to 64.9 um in
release 1.2), so it is not where they lie but how the tree builder groups the
ring domain that changed:

.. list-table:: Tree of the test clock mux, routed layouts
   :header-rows: 1

   * - Release
     - Mux tree
     - Leaves of the ``ring_out`` flops
     - Tap on ``clk_core``
   * - 1.1
     - ``BUFx12f`` root beside the mux at (65.4, 75.3), then a level at
       (15.1, 36.7) and one more level, 9 leaves
     - two ``BUFx6f`` leaves of 23 flops, each behind its own ``BUFx4f``
     - ``clkbuf_leaf_8_clk_core``, 6 buffers from the port
   * - 1.2
     - ``BUFx16f`` root at (14.9, 60.5), 48 um west of the mux, 6 leaves
     - one ``BUFx12f`` leaf of 42 flops over 41 um, 78 um from the root
     - ``clkbuf_leaf_68_clk_core``, 8 buffers from the port

The rise of the top's figure from 9.2 to 20.2 ps therefore comes from the
new tile views through the top's synthesis and placement, and is not set by
any one setting of the flow. The records show such a spread from build to
build before: 18.5 ps for top-route-9 and 14.7 ps for top-route-13
(``runs/xbar_top-layout.rst``, Sign-off and Release run).

If you want the spread lower, keep the ``ring_out`` flops with the rest of
the ring master, or let the tree builder balance the mux's own tree. Both
mean a new top, and at 20.2 ps against 80 ps neither is needed.

What was run and what was not
-----------------------------

Run: the tile's views with ``views_eco1.tcl`` at three corners in both modes
and the abstract, the model experiments above, OpenSTA on the tile at SS, TT
and FF, and OpenROAD sessions on the top's sign-off export in shift at SS.
Read: the top's release sign-off report and timing facts, its stage logs and
databases, and ``git log`` from d99d756 to 04002cd. Rebuilt: releases 1.1
and 1.2 to the routed top, with the tree stage run again on swapped inputs
(``make top-skew-trace``), and release 1.1's top timed by sign-off's clocks
check alone. Not run: a whole sign-off of the rebuilt release 1.1, and the
top's timing on views written by ``views_eco1.tcl`` (the files are
identical). The trace's arrivals come from the tree stage's estimate of the
wires, not from extraction, so they differ from sign-off's; only their
differences are compared.
