Hold trim on release 1.3's top
==============================

Release 1.3's top carries 3,578 hold cells among its 25,732 cells, and 3,244
of them stand on paths that only the agent and host inputs reach. The locked
limits give those inputs a minimum input delay of 0 from the mean clock
arrival, so the paths need some padding, but sign-off finds far more than
they need: over the 3,406 endpoints that the inputs reach, the hold slack at
FF has a median of +46.6 ps, while one delay cell gives 12 to 34 ps. The
trim takes the surplus out on the routed release database, as a scripted
stage, and makes release 1.4. The input budgets stay as locked.

Why the padding overshoots
--------------------------

Each stage of the release flow padded only what it read short, and each read
the agent inputs shorter than the routed layout is. The figures are those of
``power-recovery.rst`` (Hold at the top's agent inputs), timed on the
databases of top-route-17:

.. list-table:: Hold slack at FF of the agent-input endpoints, top-route-17 (ps)
   :header-rows: 1

   * - Where
     - Tenth part
     - Median
   * - Behind the tree, after its repair, estimates, both corners loaded
     - +15.5
     - +23.4
   * - Global routes, after their repair, both corners loaded
     - +13.9
     - +35.6
   * - Routed and extracted, both corners loaded
     - +15.8
     - +42.0
   * - Routed and extracted, FF alone
     - +24.5
     - +50.7
   * - Sign-off's FF inputs
     - +20.7
     - +46.6

- The repair behind the tree works in whole delay cells. It aims at a few ps
  of slack and leaves a median of +23.4 ps, since a path that lacks part of a
  cell gets all of it (12 to 34 ps at FF).
- The repair on the global routes pads the paths that the routes' estimates
  read short, and the routed wires then give those paths more delay than
  estimated. The median grows by 12.2 ps on the global routes and by 6.4 ps
  more once routed and extracted, and no stage takes padding out.
- Both repairs run with both corners loaded, and the port budgets count from
  the register that ``at_mean_arrival`` finds nearest the mean at every
  loaded corner. With both corners that register's early arrival at FF is
  233.6 ps, and with FF alone it is 242.4 ps. The repairs therefore read
  every agent input 8.8 ps shorter than a session with one corner, as
  sign-off times it, and the median rises from +42.0 to +50.7 ps between the
  two sessions on one layout.

The release's own repairs on the extracted routes (top-route-e3 and e4) still
inserted about 3,000 cells, because they too ran with both corners loaded
and could only add cells. The trim decides with one corner a session and
only takes cells out.

How the stage works
-------------------

``make trim-layout`` runs the stage on top-route-17's final database, which
make rebuilds from the committed sources (``flow/trim.mk``):

#. Four timing sessions of the router load the released layout, one mode at
   one corner each (func and shift, FF and SS), with the router's own
   extraction, the mode's sign-off constraints and the ECO'd tile's views of
   that corner and mode (``flow/trim/session.tcl``). The port budgets count
   from the reference register that each session finds on its own.
#. ``flow/trim/trim.py decide`` lists the 3,244 hold cells that only agent
   and host inputs reach and takes them cheapest first. A cell whose own delay
   exceeds what the path through it can spare in any session is kept without
   an edit. Otherwise the cell is removed in all four sessions, its loads
   moving to its input net, whose wire the router estimates anew, and the
   timer times the changed net again. The removal stands if every load of
   that net keeps the session's margin plus 3 ps, for the estimated wires,
   and its worst setup slack of the release, or is no worse than before.
   Otherwise the cell is put back where it stood. Each kept cell then tries the next smaller delay cell in the
   same way.
#. ``flow/trim/eco.tcl`` applies the removals and resizes to the routed
   database with every other cell locked in place, routes the changed nets
   incrementally, and fills the rows again. The flow's final report extracts
   the result, and the routed check times both modes at both corners.
#. ``trim.py verify`` times the trimmed layout and the release in the same
   four sessions, on the new extraction. Every load of a changed net must
   keep the margin and the release's worst setup, or be no worse than in the
   release. Where a load does not, the next round keeps every edited hold
   cell joined to it through hold cells (before it, after it or beside it on
   a shared net) as it was, and the stage fails after five rounds.
#. The GDS is merged around the ECO'd tile, and the views are written one
   corner a session.
