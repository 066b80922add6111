Releases
========

Each release of the fabric is one commit, built in a clean clone by ``make
signoff``. Releases 1.0 to 1.4 are signed off at both levels, and the sections
of releases 2.0 and 2.1 say what stays open. Releases 1.3 and 1.4 rebuild
release 1.2's layouts and then apply scripted stages to the routed databases:
ECO 1 on the tile, then the hold trim on the top. The newest release comes
first below.

Building a release
------------------

To build a release, clone the repository, check out the release's commit
and run ``make signoff`` at the thread count that the release was built at,
since every stage's result depends on it:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
   * - 2.1
     - see ``runs/README.rst``
     - ``make signoff FLOW_THREADS=8``
   * - 2.0
     - eb7a0b4
     - ``make signoff FLOW_THREADS=8``
   * - 1.4
     - b4c3747
     - ``make signoff FLOW_THREADS=8`` (``make signoff-1.4`` from release
       2.0 to eb7a0b4)
   * - 1.3
     - c1b7c0b
     - ``make signoff FLOW_THREADS=8`` (``make signoff-1.3`` from b4c3747
       to eb7a0b4)
   * - 1.2
     - 04002cd
     - ``make signoff FLOW_THREADS=8`` (``make signoff-1.2`` from c1b7c0b
       to eb7a0b4)
   * - 1.1
     - d99d756
     - ``make signoff FLOW_THREADS=8`` (the default from 15028cd on)
   * - 1.0
     - 0948000
     - ``make signoff``

``make handoff`` then collects the release's hand-off files into
``build/handoff``. It checks only that the layouts exist and never rebuilds
them. From release 2.1 on, the synthesis script keeps the copy blocks, so the
earlier releases no longer rebuild from later commits. Their scripts, patches
and configurations stay in the tree, and their targets (``make signoff-1.4``
and the others, and ``make handoff-1.4`` to ``make handoff-1.2``) run at
eb7a0b4.

Release 2.1
-----------

Release 2.1 is the spare base of release 2.0 built again after two repairs
(``runs/release-2.1.rst``). A ring reset clears the core side's ack at once
and its held answer only once the request has fallen, at the top's registers
and in the tile's ring core (``eco/repair_rtl.patch``, with the test
``ring_reset_answer`` in ``eco/repair_tb.patch``). Synthesis keeps every copy
module with voted feedback as a block of its own, which ``make copy-check``
holds both levels' netlists to, and synthesizes the top at high effort.

The tile (tile-base2-2) gave SIGNOFF PASS with 27 checks, at +28.9 ps setup
and 30.41 mW. The top's first trim (top-base2-4) missed two goals of release
2.0, at +110.7 ps setup and 300.87 mW. The trim of release 2.1 gives a short
hold chain an extra margin instead of keeping it whole, judges every hold
cell, repairs the credit ports' output buffers, and gives 5,334 link-stage
flops the RVT cell of the same footprint (``doc/specification.rst``, Trim and
power recovery of release 2.1). On the same routed top it gave
SIGNOFF PASS with 29 checks (top-base2-6), at +149.4 ps setup against at least
+149.2 ps and 299.61 mW against at most 299.9 mW. It left 1,779 hold cells on
the agent and host inputs, against at most 2,029. The own checks and both
gate-level tests passed at both levels.

Release 2.0
-----------

Release 2.0 is a new base of both levels with spare cells, built from
release 1.4's RTL with ECO 1 and the revision patch in the base tree
(``make base2-tree``). The spare plan, the revision field and the goals are
stated in ``doc/specification.rst`` (Base 2.0 and release 2.0), and
``runs/spare-base.rst`` records the build.

The tile (tile-base2-1) gave SIGNOFF PASS with 27 checks, at +38.5 ps setup
and 30.27 mW. The top (top-base2-2 with the hold trim) passed every check
but one goal: its worst setup is +26.6 ps in scan shift against at least
+149.2 ps, which ``signoff/pending`` listed until release 2.1 met it. The flow left 2,500 hold cells
on the agent and host inputs, and the trim 1,890, against at most 2,029.

Release 1.4
-----------

Release 1.4 is release 1.3 with the top's agent-input hold padding trimmed
on its routed layout. The tile is release 1.3's. The agent and host inputs
keep the locked minimum input delay of 0, and release 1.3's top carried
3,244 hold cells on the paths that only these inputs reach, most of them
padding past the need.

The trim is a scripted stage on the top's routed release database
(``make trim-layout``, ``flow/trim.mk``, ``runs/hold-trim.rst``). Four timing
sessions of the router, one mode at one corner each as sign-off times them,
judge each removal, or resize to a smaller delay cell, as it is made. The
hold margin is 14.5 to 24.5 ps, which ``doc/specification.rst`` (Hold trim
and release 1.4) derives from the sessions' difference to sign-off plus the
8 ps hold uncertainty. The changed nets are then routed again, and the stage
times the result on its new extraction and decides again, keeping the cells
of any load below the margin, until every load keeps it.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.4 is commit b4c3747, built by ``make signoff FLOW_THREADS=8
TILE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` in a clean clone and
followed there by ``make handoff``. The clone rebuilt release 1.2's tile and
top, applied ECO 1 to the tile and the trim to the top, and signed off what
ships:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Configuration
     - Verdict
   * - ECO'd tile
     - tile-eco1-3
     - ``signoff/xbar_tile_eco1.toml``
     - **SIGNOFF PASS**, 28 checks, figures as recorded for tile-eco1-1
   * - Trimmed top
     - top-trim-5
     - ``signoff/xbar_top_trim.toml``
     - **SIGNOFF PASS**, 30 checks, frozen and all nine goals included

The trimmed DEF of top-trim-5 equals, byte for byte, that of top-trim-4,
built beside it in another clone. The commits from b4c3747 to 5909674
change documents and records alone.

Targets of the trim
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.3
     - Release 1.4
   * - Hold cells on the agent and host inputs' paths
     - at most 2,162, two thirds of 3,244
     - 3,244
     - 2,029
   * - Cells removed and resized
     - stated before the first run: 1,240 expected, at least 981
     -
     - 1,401 (1,215 removed, 186 resized)
   * - Start cells moved
     - none
     -
     - none
   * - Worst hold at FF and SS, both modes, every path group
     - no group below zero
     - +7.6 ps (FF)
     - +7.6 ps (FF), +25.3 ps (SS)
   * - Worst setup at SS
     - no lower than release 1.3's, at 0.1 ps
     - +154.0 ps func, +295.6 ps shift
     - +154.2 ps func, +295.58 ps shift (+295.6 at 0.1 ps)
   * - Die power over the workload's streaming cycles at TT
     - below 300.3 mW
     - 300.3 mW (top's own 57.7 mW)
     - 299.9 mW (top's own 57.2 mW)
   * - Drop per rail at 1.25 times power-virus power
     - not above 1.76% VDD, 1.78% VSS
     - 1.76%, 1.78%
     - 1.76%, 1.78% (1.7604% and 1.7768%, against 1.7609% and 1.7771%)

Commands of the trim
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make trim-layout``
     - The hold trim on release 1.3's routed top, in rounds, with its
       verification and views
   * - ``make trim-margin``, ``make trim-expect``
     - The router's sessions against sign-off on release 1.3's top, and the
       model of the stated count
   * - ``make trim-except``, ``make trim-except-check``
     - The removed cells for the trim's frozen check, written into
       ``signoff/xbar_top_trim.except.toml``, and its comparison with the
       build
   * - ``make trim-own-checks``, ``make trim-ir-maps``
     - The own checks and the IR maps on release 1.4's layouts

Hand-off
~~~~~~~~

``make handoff`` wrote 38 files (759.3 MB) from the tree of release 1.4's
levels: the ECO'd tile's files and views, and the trimmed top's files,
abstract and Liberty views. It found both sign-offs (PASS) on the very DEF
and GDS that it hands off, with no source changed since, and every link flit
bit of the power-virus activity toggling once a cycle (528 in the tile,
6,336 in the top). The manifest names the clone's commit as b4c3747-dirty,
since the release run had written ``runs/signoff.csv`` and redrawn the top's
IR map there.

Open items of the hold trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The trim's setup goals compare with release 1.3's figures at the 0.1 ps to
  which the records give them (+154.0 ps func, +295.6 ps shift). A partial
  sign-off of the trimmed top read +295.58 ps in shift against +295.60 ps,
  on a ring path from tile 7 that the trim does not touch. The router
  reworks a few wires beside the changed nets (29 untouched nets and one
  clock leaf net moved by up to 36 nm), and their coupling moves such paths
  by a few fs.
- The router's estimate of a changed net read up to 16.6 ps more hold slack
  than its routed extraction in the first trial, so the stage decides 3 ps
  above the margin and verifies every load on the new extraction in rounds.
  Each round repeats the whole decision (about 5 minutes).
- The stated count (1,240 expected, floor 981) came from a model that
  charges every removal a hold-time allowance of 4.1 ps. The stage removed
  and resized 1,401 cells, since a removal inside a chain does not sharpen
  the flop's edge.
- The die's power fell by only 0.43 mW, to 299.9 mW (the top's own cells
  from 57.7 to 57.2 mW), because the hold cells are small and switch with
  the agent inputs alone. The padding that stays (2,029 cells) comes from
  the locked minimum input delay of 0, which the trim does not change.

Release 1.4's targets against its measured figures, from the clean build at b4c3747 (tile-eco1-3, top-trim-5):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Tile (tile-eco1-3)
     - Top (top-trim-5)
   * - Payload rate of the slowest port, power-virus workload
     - at least 70 Gb/s
     - 70.4 Gb/s
     - 70.4 Gb/s
   * - Flit latency without contention, port register to port register
     - at most 5 cycles
     - 1 cycle
     - 1 cycle per tile crossed
   * - Setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV
     - no negative slack
     - +31.9 ps
     - +154.2 ps, flat +41.4 ps
   * - Hold at SS and FF, 8 ps uncertainty
     - no negative slack
     - +7.2 ps (FF)
     - +7.6 ps (FF, both modes), flat +7.4 ps (FF)
   * - Link port input and output delay
     - 360 ps
     - met
     - met
   * - Ring port delay
     - 2.2 ns
     - met
     - met
   * - Clock skew within a tile and among the top's own flops
     - 80 ps
     - 23.1 ps
     - 20.4 ps, flat 24.0 to 24.1 ps in each tile
   * - Skew from a tile's port registers to the spine flops
     - 100 ps, and the 50 ps budget of the tile's link minimums
     - 
     - flat 28.1 ps at SS, 25.4 ps at FF
   * - SLVT share of cells
     - at most 32%
     - 0% (0 of 30,872)
     - 0.8% (198 of 24,517)
   * - Static IR drop per rail at 1.25 times power-virus power (3% shared out)
     - 1.0% tile, 2.0% top
     - 0.72% VDD, 0.66% VSS
     - 1.76% VDD, 1.78% VSS
   * - Cells after synthesis
     - 54,000 tile, 28,000 top's own
     - 27,529 (patched RTL)
     - 18,100
   * - Tile outline
     - 7,490 to 7,645 um2
     - 7,566 um2 (137.54 x 55.01 um)
     - 
   * - Lines and branches covered
     - 90%
     - 100%, 100%
     - 98.7%, 98.8%
   * - Mutants caught (failed or hung), all and control
     - 85% of 30, 70% of 20
     - 30 of 30, 20 of 20
     - 28 of 30 (93.3%), 20 of 20
   * - Worst paths with the grid against the grid before its changes
     - no slack lost
     - +35.7 against +29.9 ps setup, +7.2 against +8.4 ps hold (FF), inside the 2.2 ps spread of three draws (tile-route-12, tile-grid-before-2, tile-spread-2)
     - +154.0 against +119.0 ps setup, +7.6 against +4.9 ps hold (top-route-17, top-grid-before-4)
   * - Power over the workload's 2,000 streaming cycles at TT
     - none, plan 16 mW tile and 195 mW die
     - 30.33 mW
     - 299.9 mW, of which the tiles 242.6 mW
   * - Cells after layout
     - none, plan about 24,000 tile
     - 30,872, of which 278 hold buffers
     - 24,517 own, of which 2,363 hold buffers and 1,074 repair cells
   * - Die
     - none, plan about 590 x 144 um
     - 
     - 599.62 x 146.88 um

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 1 on the tile. A clear of a tile's
``MISMATCH[k]`` counter no longer loses an onset of its own cycle, and
``TILE_INFO`` bits 15:12 read the design revision, 1 (``doc/interface.rst``,
Revisions). The ECO is a scripted stage on release 1.2's routed tile
(``make eco1-layout``, ``runs/eco1.rst``). It copies the next-state cones of
the six changed registers from the patched RTL's synthesis into the routed
database, sweeps the six gates left dead, places and sizes the new cells
alone and routes the changed nets again. The top keeps release 1.2's
layout, and its GDS is merged again around the ECO'd tile. The RTL and
testbench changes are patches in ``eco/``, so that release 1.2 still builds
from the same sources.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.3 is commit c1b7c0b, built by ``make signoff FLOW_THREADS=8
TILE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` in a clean clone and
followed there by ``make handoff``. The clone rebuilt release 1.2's tile and
top, applied the ECO and signed off what ships: run tile-eco1-2 for the tile
and top-eco1-2 for the top, the latter SIGNOFF OPEN on the tool's frozen
item. Recording left ``runs/signoff.csv`` unchanged, so every sign-off figure
equals that of the first release build (e459ddb, runs tile-eco1-1 and
top-eco1-1, on an earlier machine). The layouts of this build equal, file
for file, those of a clean clone of 2823f5a built beside it (the GDS files
but for their time stamps), whose sign-offs passed the record check against
tile-eco1-1 and top-eco1-1.

ECO 1 leaves the top's layout exactly as released (``make eco1-top-frozen``
finds its DEF equal to release 1.2's, byte for byte), so the top's
configuration has no frozen table. The top's whole sign-off was then run
again on the layouts of the same clean build:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Configuration
     - Verdict
   * - ECO'd tile
     - tile-eco1-2
     - ``signoff/xbar_tile_eco1.toml``
     - **SIGNOFF PASS**, 28 checks
   * - Released top around it
     - top-eco1-3
     - ``signoff/xbar_top_eco1.toml`` as it now stands
     - **SIGNOFF PASS**, 29 checks, with the figures recorded for top-eco1-1

Commit c1b7c0b differs from e459ddb in documents, in the ECO's sign-off
configurations, which now run the onset tests as an extra bench, and in the
skew trace (``make top-skew-trace``).

Targets of ECO 1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Tile (tile-eco1-1)
   * - Cells added
     - at most 188, twice the 94 cells of the copied cones
     - 127
   * - Start cells moved
     - none
     - none
   * - Start cells removed
     - the gates of the old cones, each listed
     - 6
   * - Worst setup at SS and hold at FF by path group, both modes
     - losses explained
     - hold within 0.1 ps, setup -7.8 ps on input paths and -15.9 ps on
       core-to-ring crossings (``runs/eco1.rst``)

Commands of ECO 1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco1-sources``
     - The patched copies of the RTL and the testbench in
       ``build/eco1/src``
   * - ``make eco1-layout``
     - ECO 1 on the routed tile, its views and equivalence proof, and the
       top's GDS and views around it
   * - ``make eco1-tests``, ``make eco1-xstate``
     - The onset tests at both levels, and the four-state reset simulation,
       on the patched RTL. ``make eco1-tests-release12`` runs the onset
       tests on release 1.2's RTL, where they fail.
   * - ``make eco1-own-checks``
     - The own checks on release 1.3's layouts, the four-state run and the
       top's DEF against release 1.2's
   * - ``make eco1-gate-onset``
     - The tile's onset test on a routed netlist at zero delay
       (``ECO1_GATE_NETLIST`` names another)
   * - ``make top-skew-trace``
     - Releases 1.1 and 1.2 rebuilt side by side, with the top's tree run
       again on swapped placements and tile views, and its own-flop
       arrivals in shift at SS

Hand-off
~~~~~~~~

``make handoff`` wrote 38 files (762.4 MB) from the tree of release 1.3's
levels: the ECO'd tile's files and views, and the released top's files with
its GDS merged and its Liberty views written again around the new tile. It
found the tile's sign-off (PASS) and the top's (then OPEN, on the frozen
item that has since gone) on the very DEF and GDS that it hands off, with no
source changed since, and every link flit bit of the power-virus activity
toggling once a cycle (528 in the tile, 6,336 in the top). The manifest
names commit c1b7c0b, since the release run changed no committed file.

Open items of ECO 1
~~~~~~~~~~~~~~~~~~~

- The ECO's sizing step held every start cell but not the start's nets, and
  some of its 33 buffers split start nets that feed the copied cones. That
  costs 7.8 ps of setup on the tile's input paths, with 76.8 ps left, and
  the cones' load costs the core-to-ring crossings 15.9 ps, with 354.6 ps
  left. A scratch run that held the start's nets too added only the 94
  copied cells and routed with +25.0 ps of setup at SS in the flow's own
  check. It was not signed off (``runs/eco1.rst``).
- The ceiling on added cells (188) was derived from the cone search and
  written down after two trial runs of the stage, not before the first.
- The onset tests (``mismatch_onset``) need a probe in the kit's clock
  gates, which sign-off's design check refuses in the design's own bench.
  Both ECO configurations run them as an extra bench, which counts for
  coverage and mutants but not for the bench check or at a release. They
  also run in ``make eco1-tests`` and in CI (``runs/eco1-tests.rst``). The
  tile's onset test ran once on the ECO'd tile's routed netlist at zero
  delay and passed, and it failed on release 1.2's netlist as it must
  (``make eco1-gate-onset``). The top's onset test has not run on a netlist.
- The review's finding of a 908.996 ps minimum period of ``clk_core`` in the
  tile's Liberty was not found in release 1.2's views or reports. The slow
  view gives 878.624 ps, from the tile's own register paths, and the top's
  check passed by 30.4 ps. The ECO's views check that figure as they are
  written (``runs/eco1-views.rst``).
- The skew among the top's own flops (20.2 ps in release 1.2, against 80 ps)
  is set in shift at SS by the ring-domain flops behind the test clock mux,
  whose far leaf drives the ``ring_out`` flops under tile 0. Release 1.1,
  rebuilt beside release 1.2 (``make top-skew-trace``), shows that the rise
  from its 9.2 ps follows the placement, which changed with the tile views
  that the top's synthesis reads. Neither the tile views at the tree stage
  nor the new repair setting moves it (``runs/eco1-views.rst``). The top
  stays as released, so the figure stays.

Release 1.2
-----------

Release 1.2 is the layout and sign-off of commit 04002cd, built by
``make signoff FLOW_THREADS=8`` in a clean clone of the repository. The RTL
and the testbench are those of release 1.1. The two commits that recorded
it (72f890e and 68c19b0) change documents, records, pictures and IR maps
alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Configuration
     - Verdict
   * - Tile
     - tile-route-12
     - ``signoff/xbar_tile.toml``
     - **SIGNOFF PASS**, 27 checks
   * - Top
     - top-route-17
     - ``signoff/xbar_top.toml``
     - **SIGNOFF PASS**, 29 checks

Both whole sign-offs are recorded in ``runs/signoff.csv``, and the project's
own checks (``make own-checks``) passed on those layouts.

Release 1.2 cut the hold and repair buffers at their causes
(``runs/power-recovery.rst``):

- The tile's minimum link budgets (input 0 ps, output -50 ps) derive from a
  50 ps skew budget from a tile's port registers to the spine flops, which
  the top's flat skew check now holds, instead of the 100 ps limit.
- Hold repair may use the kit's delay cells, and the flow reorders each run
  of linked scan flops after the clock tree so that a hop's two flops share
  a leaf of the tree where they can.
- The top's repair no longer buffers against switching neighbours, which no
  limit asks for, and it reads the port budgets again from the mean clock
  arrival on the global routes.

.. list-table::
   :header-rows: 1

   * - Target of release 1.2, against release 1.1
     - Release 1.1
     - Release 1.2
   * - Die power over the streaming cycles at TT, at least 5% lower
     - 335.9 mW
     - 300.2 mW (-10.6%)
   * - Tile hold buffers, at least halved
     - 2,360
     - 278 (-88%)
   * - Top drop at 1.25 times power, at least 0.1 points below 2.0% on each
       rail
     - 1.92% VDD, 1.95% VSS
     - 1.76% VDD, 1.78% VSS

Grids against the grids before their changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grid-before`` and ``make grid-before-tile``, run in the clean clone of
release 1.2, rebuild each level with the grid before its changes and give
sign-off's slack, power and ir checks. The tile with its grid gives +35.7 ps
of setup against +29.9 ps with stock M6 and +7.2 ps of hold at FF against
+8.4 ps (tile-route-12 against tile-grid-before-2), inside the 2.2 ps spread
of three draws of the grid (tile-spread-2). The top gives +154.0 ps of setup
against +119.0 ps and +7.6 ps of hold against +4.9 ps (top-route-17 against
top-grid-before-4), and the old top grid fails the top's drop (2.05% on
VDD).

``make grid-spread`` and ``make grid-spread-tile`` build each level on its
grid, on the same grid with its M5 straps moved one and two sites, and on
the grid before its changes. In release 1.1, with the top's setup margin,
the old grid's worst setup and hold lay inside the spread of the three draws
in both modes at both corners, and the tile's inside it or above it. On
release 1.2's commit every group of the tile's stock M6 lies inside the
spread of its three draws. The top's spread was not run again. In release
1.1, on one placement routed on both grids (``make grid-cost-tile``,
``make grid-cost-top``), the worst paths move by at most 0.3 ps, but the
straps cost two groups of paths. The tile's link paths lose 9 to 15 ps of
setup under its dense M6 strip, with 32 ps or more left, and the top's agent
inputs lose 7 ps of hold under the denser M7
(``runs/grid-before-after.rst``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make grid-before``
     - The top rebuilt with its grid before its changes, with its slack,
       power and IR drop and its map
   * - ``make grid-before-tile``
     - The tile rebuilt with stock M6 straps over its pin strip, with its
       slack, power and IR drop and its map
   * - ``make grid-cost-tile``, ``make grid-cost-top``
     - One repaired placement of a level routed on the grid now and on the
       grid before its changes, timed by group in both modes
   * - ``make grid-spread``, ``make grid-spread-tile``
     - A level built on three draws of its grid and on the grid before its
       changes, with the spread of the worst paths

Hand-off
~~~~~~~~

``make handoff`` wrote 38 files (760.2 MB), both modes' Liberty views
included, and found both sign-offs on the very DEF and GDS that it hands
off, with no source changed since. Every link flit bit of the power-virus
activity toggles once a cycle (528 in the tile, 6,336 in the top). The
manifest names the clone's commit as 04002cd-dirty, since the release run
had redrawn ``doc/images`` and written ``runs/signoff.csv`` there.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- On one placement of release 1.1 the grids cost two groups of paths some
  slack, though not the worst paths: the tile's link paths 9 to 15 ps of
  setup and the top's agent inputs 7 ps of hold. Two strips that give the
  tile's tracks back were tried. One failed the top's IR drop, since the
  strip's straps are the tile's supply pins, and the other lost more on its
  own placement (``runs/grid-before-after.rst``).
- Each tile draws 30.32 mW against the plan's 16 mW, and the die 300.2 mW
  against 195 mW. No limit caps power, and the IR drop stays within its
  limits at that power, the top's by 0.22 points (1.78% against 2.0% at
  1.25 times power).
- The agent and host inputs of the top keep a minimum input delay of 0 from
  the mean clock arrival, which the locked port limits name as the least
  minimum, so the top pads them with 3,244 hold buffers. Without the repair
  cells that had padded them before, the top's hold buffers rose from 1,886
  to 3,578. Timed on sign-off's FF inputs, these paths have a median hold
  slack of +46.6 ps, so the padding goes past the need. Its causes are
  traced in ``runs/power-recovery.rst`` and ``runs/hold-trim.rst``. Release
  1.4 trims it on the routed top to 2,029 cells, and the minimum input delay
  stays as locked.
- Sign-off takes one Liberty view per corner for the tile, so the top's
  sign-off times its shift mode on the tile's functional views. The shift
  views and the flat timing time those paths (``make shift-views-timing``,
  ``make flat-timing``).
- The open keep-outs of the tile's abstract reach 0.204 um into its outline
  at the M5 pins, where the tile's own wires are not drawn, so only a DRC of
  the merged GDS can show a fault there. Sign-off's drc of the top passes.

Release 1.1
-----------

Release 1.1 (commit d99d756, runs tile-route-9 and top-route-14) moved the
tile's rows one row up so that no shape of its GDS lies past the outline,
drew both abstracts inside their outlines with every pin open, added
Liberty views of the shift mode, and gave the top's repair behind the clock
tree a setup margin of 50 ps (``runs/grid-before-after.rst``,
``runs/xbar_tile-abstract.rst``, ``runs/xbar_top-shift-views.rst``).

CI trials
---------

A CI trial runs ``make ci`` in a clean clone of one commit, and CI ends with
a line that counts the passed and failed steps. Every trial below passed
all of its steps:

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps
     - Time
     - Conditions
     - Top's function checks
   * - 2b842be, release 2.1 signed off
     - 26
     - 20 minutes
     - empty HOME, beside a rebuild of the top's trim in another tree
     - 197 s coverage, 1,221 s mutants (-j 4)
   * - 734ffc5, release 2.1's checks
     - 26
     - 19 minutes (1,144 s)
     - empty HOME, a new machine, beside the top's sign-off of top-base2-4
     - 184 s coverage, 1,140 s mutants (-j 4)
   * - e88dfa2, release 2.0's checks
     - 22
     - 25 minutes (1,522 s)
     - empty HOME, beside release 2.0's flat timing check
     - 313 s coverage, mutants at -j 8
   * - 2d88c2f, release 2.0's checks
     - 22
     - 27 minutes (1,596 s)
     - empty HOME, beside release 2.0's own checks, hand-off and gate-level runs
     - 304 s coverage, 1,595 s mutants (-j 4)
   * - f345172, with release 1.4's records
     - 22
     - 22 minutes (1,314 s)
     - empty HOME, on its own
     -
   * - b4c3747, release 1.4
     - 22
     - 22 minutes (1,310 s)
     - empty HOME, present machine, beside release 1.4's own build
     - 1,081 s
   * - c1b7c0b, release 1.3
     - 20
     - 20 minutes (1,186 s)
     - empty HOME, present machine, beside release 1.3's own build
     - 985 s
   * - e459ddb, first build of release 1.3
     - 20
     - 32 minutes (1,921 s)
     - the machine before, beside release 1.3's own checks
     -
   * - 68c19b0, after release 1.2's records
     - 15
     - 30 minutes
     - beside release 1.2's build and its comparison runs
     - 1,386 s (coverage and mutants)
   * - 04002cd, release 1.2
     - 15
     - 32 minutes
     - beside release 1.2's build and its comparison runs
     - 1,546 s (coverage and mutants)
   * - 15028cd
     - 15
     - 37 minutes
     - empty HOME, an earlier machine, beside release 1.1's sign-off and
       own checks
     - 1,667 s (coverage and mutants)
   * - caa425f
     - 15
     - 37 minutes
     - empty HOME, an earlier machine, beside release 1.1's sign-off and
       own checks
     - 1,755 s (coverage and mutants)

The top's function checks take most of a trial, because each of the 30
drawn mutants and 20 control mutants reruns the top's bench and the fabric
upset bench. In the 15-step trials the tile's function checks and layout
steps ran alongside.
