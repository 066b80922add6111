Tile abstract and outline
=========================

The tile's abstract is the LEF view that the top places eight times. Up to
release 1.0 the layout tool wrote it with one blockage a layer over the box
of all the tile's shapes. That box reached 23 nm below the outline, because
the first row stood on the bottom edge, and its M5 blockage covered the 121
pins of the back edge. The top's flow cut the blockages back to the outline in
a copy of its own, and only that copy was ever routed.

Shapes past the outline
-----------------------

A scan of the routed tile's GDS by layer gave these shapes below y = 0 on
commit ffa980a (tile-route-8), all from row 0 and the grid's stacks on its
rail::

    19/0  M1    158 shapes, the VSS rail and cells' pins, to -9 nm
    20/0  M2     28 shapes, the VSS rail, to -9 nm
    7/0   poly 2546 shapes of the cells in row 0, to -5 nm
    10/0, 16/0, 18/0  cell layers of row 0, to -22 nm
    30/0 to 50/0  M3 to M5 via stacks on the VSS rail, to -23 nm

The tile's core now starts one row (0.27 um) above the bottom edge and ends
0.204 um below the top edge, inside the same 137.536 by 55.014 um outline
(``flow/xbar_tile/config.mk``). It holds 202 rows instead of 203, and the
starting utilization rises from 52.2% to 52.5%. The GDS of the rebuilt tile
lies within its outline on every layer, and its bounding box is the outline.

The abstract
------------

``flow/abstract.py`` now rewrites the layout tool's abstract. Each layer's
blockage is the tool's, cut back to the outline, less a keep-out around every
pin shape on that layer, carried out to the edge for an edge pin. The top
builds on the tile's abstract as delivered, and ``scripts/check_abstract.py``
refuses an abstract with a shape outside the outline, a pin covered by a
blockage, or a signal pin off the edge. The flow runs the check on both
levels' abstracts and on the top's copy, and CI shows it refusing two cases
(``make abstract-check-rejects``)::

    check_abstract: tests/cases/abstract_outside.lef: line 31: obstruction on M5 at 0 -0.023 137.536 55.014 lies outside the outline
    check_abstract: tests/cases/abstract_outside.lef: line 18: pin ring_in[15] on M5 at 32.496 0 32.52 0.084 is covered by the obstruction of line 31 at 0 -0.023 137.536 55.014
    FAIL: tests/cases/abstract_outside.lef: 4 problems
    check_abstract: tests/cases/abstract_covered.lef: line 17: pin ring_in[15] on M5 at 32.496 0 32.52 0.084 is covered by the obstruction of line 22 at 0 0 137.536 55.014
    FAIL: tests/cases/abstract_covered.lef: 1 problem

The same check on the abstracts of release 1.0 finds 1,138 problems in the
tile's own and 1,128 in the top's clipped copy.

A keep-out of one pitch failed
------------------------------

The first version grew each pin by the layer's pitch (0.048 um on M5). The
top's global route then stopped at pin access on commit e9c4423::

    [ERROR DRT-0073] No access point for u_tile7/rx0_credit (xbar_tile). 5328 pins have none

The router spaces a wire from a wide blockage by the wide-metal spacing of
the layer's table, 0.072 um on M5, so no route could leave a 0.024 um pin
within 0.048 um of the blockage. The keep-out is now the layer's pitch plus
its widest spacing (0.12 um on M5, 0.136 um on M6), and the top routes with
no router marker (af6b07f).

The open notches let the top's router reach into the tile's outline, 0.204
um deep at the M5 pins. The abstract does not show the tile's own wires
there, so a short or a spacing fault against them would show only in the
merged GDS. Sign-off's drc and lvs read that GDS at the top.

The top's picture
-----------------

The routed top's picture showed pink bands past the north and south edges
above each tile. The top's GDS holds no shape outside the die (its bounding
box is the die, 599.616 by 146.88 um). The bands are the viewer's markers of
the agent ports, one triangle a pin on the M7 colour, merged along the agent
edges. The pictures are now drawn without port markers
(``flow/xbar_top/image.tcl``, ``flow/xbar_tile/image.tcl``).
