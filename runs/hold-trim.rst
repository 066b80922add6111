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

The margin and the count
------------------------

``doc/specification.rst`` (Hold trim and release 1.4) derives the margin of
each session and states the expected count and its floor, from ``make
trim-margin`` and ``make trim-expect`` on release 1.3's layouts and sign-off
run top-eco1-2. They were committed (97f8722) before the first run of the
stage. One decision-only trial had run before them, at a uniform margin of
16 ps on a wider set of 3,430 hold cells that also counted cells reached by
registers or ``scan_in``. It was stopped after 1,000 cells, and its figures
were not used.

.. list-table:: Margins, ps
   :header-rows: 1

   * - Session
     - Most optimism against sign-off
     - Margin
   * - func, FF
     - 6.5
     - 14.5
   * - func, SS
     - 14.1
     - 22.5
   * - shift, FF
     - 10.4
     - 18.5
   * - shift, SS
     - 16.4
     - 24.5

Rounds
------

The router estimates the wire of a changed net until it is routed. In the
first single-pass run the estimates read a median of 0.1 ps more hold slack
than the routed extraction of the same loads, one load in ten over 5.3 ps
more and the worst 16.6 ps more, because the estimate gave a merged agent
wire more resistance than its routed layers have. That run removed 1,573
cells and left 222 loads below the margin, so the stage went to rounds, and
each decision now keeps 3 ps above the margin.

.. list-table:: Attempts, on release 1.3's layouts
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Removed, resized
     - Loads below the margin after routing
   * - top-trim-1
     - 97f8722, working tree
     - one pass, no allowance
     - 1,573, 142
     - 222 of 5,444
   * - top-trim-2
     - fc10c2c
     - rounds keeping the edited cells upstream of a failing load, and a
       probe that passes over a cell whose own delay exceeds its slack
     - 1,286, 358 in the first round
     - 175, 24, 1, and the fourth round repeated the third: the last load
       fell because of a resize beside it on a shared net, which was never
       kept. A working-tree variant that also kept the cells after a load
       gave the same third round.
   * - top-trim-3
     - ed48aee
     - rounds keeping every edited hold cell joined to a failing load
     - 1,237, 296 in the fourth round
     - 175, 23, 4, 3, stopped in the fifth round
   * - top-trim-4
     - b936e29
     - decisions 3 ps above the margin
     - 1,215, 186 in the third round
     - 46, 3, none

In top-trim-4 the first round kept 24 cells and the second 25, and the third
round passed. No cell was removed and then put back by the judge: the 2,029
cells that stayed were passed over by the probe (1,888 short at FF in func,
116 in shift) or kept by an earlier round (25).

Results
-------

Release 1.4 is commit b4c3747, built by ``make signoff FLOW_THREADS=8`` with
``--record`` at both levels in a clean clone. Its trim (top-trim-5) repeated
top-trim-4 exactly: the same three rounds, the same changes and a DEF equal
byte for byte. The stage removed 1,215 ``HB1xp67`` and resized 186 cells
(``HB2xp67`` to ``HB1xp67`` 171, ``HB3xp67`` to ``HB1xp67`` 2, ``HB3xp67`` to
``HB2xp67`` 5, ``HB4xp67`` to ``HB3xp67`` 8). It routed 925 nets again, and
sign-off counts 2,154 nets changed, the 1,215 nets of the removed cells
among them. Every other cell kept its place and size.

.. list-table:: Release 1.3 (top-eco1-3) against release 1.4 (top-trim-5), sign-off
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Hold cells on the agent and host inputs' paths
     - 3,244
     - 2,029
   * - The top's own cells, cell area
     - 25,732, 4,988.9 um2
     - 24,517, 4,915.3 um2
   * - Setup at SS, func (input and output paths)
     - +155.1, +154.0 ps
     - +155.1, +154.2 ps
   * - Setup at SS, shift
     - +295.60 ps
     - +295.58 ps
   * - Hold at FF, both modes (registers, outputs)
     - +7.6, +56.8 ps
     - +7.6, +56.7 ps
   * - Hold at SS, both modes
     - +25.3 ps
     - +25.3 ps
   * - Hold at FF of the 3,406 agent-input endpoints, func: least, tenth
       part, median
     - +12.0, +20.8, +46.3 ps
     - +12.1, +20.4, +26.8 ps
   * - The same in shift
     - +10.6, +19.4, +44.6 ps
     - +12.2, +20.4, +26.8 ps
   * - Die power over the streaming cycles at TT (the top's own cells)
     - 300.32 mW (57.68 mW)
     - 299.89 mW (57.25 mW)
   * - Drop at 1.25 times power-virus power, VDD and VSS
     - 1.7609%, 1.7771%
     - 1.7604%, 1.7768%
   * - Clock skew among the top's own flops
     - 20.2 ps
     - 20.4 ps
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst paths at the top lie outside the trimmed paths, so the trim moved
them only through the router's rework of wires beside the changed nets: the
shift mode's worst setup path, from tile 7's ``ring_out[13]`` to the ring
master, lost 0.013 ps. In the router's own sessions the worst hold of each
path group stayed as it was (``clk_core`` +7.9 ps at FF, +25.4 ps at SS), and
the worst setup of ``clk_core`` moved by -0.4 ps (func at SS, on an agent
credit output) to +2.0 ps (func at FF).
The hold cells drew 2.04 mW in release 1.3, so the power saved is small.

From the sign-off of the trimmed top::

   PASS  frozen       8 of 8 items passed, 122 s
   PASS  goals        9 of 9 items passed, 0 s
   goals agent_hold_cells 2029 (at most 2162)
   goals trimmed_cells 1401 (at least 981)
   goals setup_slack_shift_SS_ns 0.29558 (at least 0.29555)
   goals power_mw 299.89 (at most 300.3)
   goals drop_at_125_pct 1.7768 (at most 1.78)
   SIGNOFF PASS xbar_top-trim: 30 passed; not applicable: antenna, rebuilt, faults, record

Not checked
-----------

- The trim's decisions rest on the router's extraction, not sign-off's. The
  margins cover the difference measured on release 1.3, and sign-off's own
  timing of the result passed.
- The stated count came from a model that charged every removal the same
  hold-time allowance, and the stage removed more.
- The first decision-only trial ran before the margin and the count were
  stated, on a wider set of cells, and was stopped (see The margin and the
  count).
- Sign-off's gate-level runs and equivalence cover the trimmed netlist. The
  ECO's onset tests did not run on it.
