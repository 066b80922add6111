Sarmiento-XBAR integration notes
================================

The fabric is delivered as one block, ``xbar_top``, which contains eight
placements of the hardened switch tile ``xbar_tile`` along a central spine. It
joins sixteen agents on a 1.1 GHz core clock and is configured over a register
ring on a 200 MHz clock. The block is 599.62 by 146.88 um, routes signals on
M2 to M7 and carries its own M8 and M9 power mesh.

The figures on this page are measured on release 1.2: the tile of run
tile-route-12 and the top of run top-route-17, built around it, both from a
clean checkout of commit 04002cd. Both levels pass the whole sign-off.
``runs/README.rst`` lists the runs and ``runs/signoff.csv`` their recorded
figures. Release 1.3 is release 1.2 with ECO 1 on the tile, release 1.4 adds
the hold trim on the top, and the next sections say what they change for you.

Changes in release 2.1
----------------------

Release 2.1 rebuilds both levels of release 2.0 after two repairs
(``runs/release-2.1.rst``). The ports, pins, pin order, outline, grid, clock
structure, revision and agent obligations do not change.

- A ring reset that falls while an access is answered no longer ends it as
  done with cleared data. The answer is right, an error, or absent
  (``doc/interface.rst``, Top registers and host port).
- Each copy of the tile's ring core, of the top registers and of the scrub
  sequencer keeps its own next-state logic in the netlists. The revision tie
  cells are now named ``u_ring_core.u_copy{k}/u_revision.u_bit{n}_tie``, which
  a metal-only fix of the revision must use.
- At the top, 5,334 of the 9,792 link-stage flops are the RVT scan flop
  ``SDFHx1_ASAP7_75t_R`` of the same footprint, where their paths keep 200 ps
  of setup at SS, for power. A metal-only fix that loads a link-stage flop
  more should check the flop's cell in the netlist first.
- The output buffers of ``ag02_rx_credit``, ``ag03_rx_credit``,
  ``ag05_rx_credit``, ``ag12_rx_credit`` and ``ag13_rx_credit`` stand beside
  the credit vote in the spine, 66 to 70 um from their pins, and each drives
  that wire itself. The other ports keep their buffers at the pins. The
  ports' budgets and loads are the same.
- Every view of both levels is new.

Changes in release 2.0
----------------------

Release 2.0 is a new base of both levels, built from release 1.4's RTL with
ECO 1 and the revision patch, with spare cells placed in the flow
(``runs/spare-base.rst``). It was not signed off at the top, where one setup
goal stayed open; release 2.1 meets it.

- Both levels carry groups of 17 spare cells named ``spare_*`` with their
  inputs tied low and their outputs open: 32 groups (556 cells) in each
  tile and 17 groups (289 cells) in the top's own logic. Every register lies
  within 20 um (tile) or 40 um (top) of a whole group, so a later fix can be
  made in metal alone. The spare flops' clock, reset and scan pins are tied
  low, so they are on no scan chain and in no clock tree.
- ``TILE_INFO`` bits 15:12 read revision 2 (``doc/interface.rst``). Each bit
  comes from its own tie cell, and a twin tie of the other value stands
  beside each, so a metal-only fix can set revision 3.
- Every view of both levels is new. Pins, pin order, outline, grid and clock
  structure are those of release 1.4, and the agent obligations do not
  change.
- The hand-off (``make handoff``, ``build/handoff``) holds each level's spare
  list (``LEVEL_spares.csv``: name, cell, group, place and orientation).

Changes in release 1.4
----------------------

Release 1.4 ships the tile of release 1.3 and a top whose agent-input hold
padding is trimmed on its routed layout (``runs/hold-trim.rst``).

- Hold cells on the paths that only the agent and host inputs reach are
  removed or given smaller delay cells where each path keeps its stated hold
  margin (``doc/specification.rst``, Hold trim and release 1.4). Every other
  cell of the top keeps its place and size. The ports, budgets and agent
  obligations do not change: an agent must still meet a minimum input delay
  of 0 from the mean clock arrival.
- The top's netlist, DEF, GDS, parasitics and Liberty views are new, and its
  abstract is written again from the trimmed layout. Pins, pin order and
  outline are those of release 1.2.

Changes in release 1.3
----------------------

Release 1.3 ships the tile of run tile-eco1-1, which is tile-route-12 with
ECO 1, and the top of run top-route-17 around it.

- ``TILE_INFO`` bits 15:12 read the design revision, 1, in every tile. They
  read 0 in releases 1.0 to 1.2, so software can tell the two apart.
- A clear of ``MISMATCH[k]`` in the cycle of a new onset leaves the count at
  1. Before, the clear won and the onset was lost. Software that reads and
  clears the counters once an orbit now loses no onset
  (``doc/interface.rst``, Where requests meet).
- The tile's pins, pin order, outline and abstract are those of release 1.2:
  the abstract written from the ECO'd layout equals release 1.2's, line for
  line.
- The tile's GDS, netlist, parasitics and Liberty views are new. The top's
  netlist, DEF, parasitics, constraints and abstract are release 1.2's. Its
  GDS is merged again around the new tile, and its Liberty views are written
  again from its released layout around the new tile views, since paths
  through the tiles enter them. The ports, budgets and agent obligations do
  not change.
- Each tile Liberty view checks that its clock pins' minimum periods are
  those of the tile's own register paths (``flow/xbar_tile/views_eco1.tcl``).
  At SS ``clk_core`` needs 877.4 ps, against 878.6 ps in release 1.2
  (``runs/eco1-views.rst``).

Hand-off files
--------------

``make handoff`` collects release 2.0's files of both levels into
``build/handoff``, one folder for each level, and writes
``build/handoff/MANIFEST.txt``. The
manifest gives each level's sign-off verdict and, for each file, its size,
SHA-256, commit, the make target that made it and its source. The collection
stops on a file that is missing or on a layout that sign-off did not judge.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - GDS
     - Layout, with the tiles merged into the top
   * - LEF
     - Abstract with outline, pins and blockages. The tile abstract is used
       inside the top, and the top abstract by the chip.
   * - Liberty
     - Timing model for each mode and corner (SS for setup, SS and FF for
       hold, TT for power)
   * - Netlist
     - Verilog netlist of the routed design, with scan
   * - SPEF
     - Extraction of the routed design for each corner, from sign-off
   * - SDC
     - Standalone constraints of the ``func`` and ``shift`` modes
   * - Database
     - Final layout database after fill
   * - Activity and IR maps
     - The power-virus activity that sign-off's power and IR checks used, and
       the static IR drop maps

Each level has a Liberty view for each mode at each corner, written from the
routed layout and that mode's constraints without their driving cells. Use
the view of the mode that you time:

.. list-table::
   :header-rows: 1

   * - Mode
     - Views
     - Held by case analysis
     - Checks at the tile's scan pins
   * - ``func``
     - ``xbar_tile_{slow,typical,fast}.lib``,
       ``xbar_top_{slow,typical,fast}.lib``
     - ``scan_en`` and ``test_mode`` at 0
     - none at ``scan_en``, ``scan_in[0]`` against ``clk_ring`` and
       ``scan_in[7:1]`` against ``clk_core``
   * - ``shift``
     - ``xbar_tile_shift_{slow,typical,fast}.lib``,
       ``xbar_top_shift_{slow,typical,fast}.lib``
     - ``test_mode`` at 1
     - setup and hold of ``scan_en`` and ``scan_in[7:0]`` against ``clk_core``

The cell is named ``xbar_tile`` or ``xbar_top`` in both modes, and the
library ``LEVEL_CORNER`` or ``LEVEL_shift_CORNER``. A shift view holds
``test_mode`` at 1, so you must hold the same pin at 1 in your shift
constraints. Each shift view is refused unless ``scan_en`` and every
``scan_in`` pin carry both checks (``scripts/liberty_checks.py``).

Note that the sign-off command takes one Liberty per corner for a macro, not
one per mode. The top's sign-off therefore times its shift mode on the tile's
functional views, where the paths into ``scan_en`` end at a pin without a
check and those into ``scan_in[0]`` and the ring pins are timed against
``clk_ring``. These paths are timed by ``make shift-views-timing``,
which times the top's shift mode on the tile's shift views, and across the
hierarchy by ``make flat-timing``. ``runs/xbar_top-shift-views.rst`` compares
the two.

The power-virus activity covers only the 2,000 cycles in which the
``workload`` run streams, from ``virus_start_ns`` to ``virus_end_ns`` as the
testbench prints them, and leaves out the reset, the fill and drain of the
links and the counter reads around them. Use it as it is if you repeat the
power or IR analysis. ``make activity-toggles`` reads the activity of each
level and fails unless every link flit bit toggles at least once a cycle over
that window. On the release runs every one of the tile's 528 and the top's
6,336 link flit bits toggles 1.0000 times a cycle (``make activity-toggles``
on tile-route-12 and top-route-17).

Tile abstract
-------------

The tile is 137.54 by 55.01 um (7,566 um2, tile-route-12). One abstract serves
all eight placements. It is placed only at R0 (``N`` in DEF) for tiles 0 to 3
below the spine and at R180 (``S``) for tiles 4 to 7 above it:

.. list-table::
   :header-rows: 1

   * - Tile
     - Orientation
     - Origin in the top (um)
   * - 0, 1, 2, 3
     - R0
     - x = 20.736, 166.320, 311.904, 457.488, y = 8.370
   * - 4, 5, 6, 7
     - R180
     - x = 457.496, 311.912, 166.328, 20.744, y = 83.430

The tiles sit on a pitch of 145.58 um, which leaves a channel of 8.05 um
between neighbours. The spine between the two rows is 20.05 um high.

The 544 link pins (136 for each port) and ``scrub_step`` lie on the long
edge that faces the spine, in the order port 0, 1, 2, 3 from the west end in
the R0 view. At R180 the same edge faces down, and the order runs from
port 3 to port 0 from the west, so a tile's port 3 faces the next tile's port
0 across a channel. Ring, clock, reset, scan, test and ``tile_id`` pins, 121
in all, lie on the opposite edge. Every signal pin is on M5. The tile uses M1
to M6 for its signals and grid and leaves M7 free for the top.

Every shape of the abstract and of the GDS lies inside the outline. Each
layer that the tile uses is blocked over the outline, less a keep-out around
every pin shape on that layer: the pin grown by the layer's pitch and widest
spacing (0.12 um on M5, 0.136 um on M6) and, for an edge pin, carried out to
the edge. You can therefore reach every signal pin from outside the outline
on M5, and every supply strap on M6 from above, without crossing a blockage.
The flow writes the abstract with ``flow/abstract.py`` and refuses it unless
``scripts/check_abstract.py`` passes, and the top is built on the delivered
file as it stands. The keep-outs reach 0.204 um into the outline at the M5
pins, where the abstract does not draw the tile's own wires to those pins, so
run DRC on the merged GDS, as the top's sign-off does.

Power grid hookup
-----------------

The top connects to the tile's supply pins on M6, where each rail has 13
horizontal straps across the tile's whole width. The top runs three M7 straps
of 0.288 um for each M9 strap and rail over the tiles, and these drop onto the
tiles' M6 pins. The top's M8 and M9 mesh carries the current from the bumps.
In the top's own rows (the spine, the edge strips and the west end) the M5
straps lie on a 2.7 um pitch, half the tile's, because the spine's streaming
power took the drop past 1.6% with 5.4 um (``runs/xbar_top-layout.rst``, Power
over the streaming cycles).

Bumps of 16 um sit on a 50 um pitch over the die, alternating VDD and VSS.
Each rail is fed at the M9 points under its own pads, and no other feed is
assumed. Of the 3% static drop allowed on each rail, the top takes 2.0% and
the tile 1.0% at 1.25 times the power-virus power. The drop in your package
and bumps is not part of this budget.

Power and drop are taken over the streaming cycles of the power virus. The
figures of tile-route-7 and top-route-10 (31.0 mW a tile, 291.9 mW for the
die) were averages over the whole ``workload`` run, in which the link flit
bits toggled only 0.927 (tile-route-7) and 0.435 (top-route-10) times a
cycle, and they understated the power virus.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (tile-route-12)
     - Top (top-route-17)
   * - Power over the power-virus streaming cycles at TT
     - 30.32 mW for each tile
     - 300.2 mW, of which the tiles 242.5 mW
   * - Current at 0.7 V
     - about 43 mA for each tile
     - about 429 mA, about 24 mA for each VDD bump
   * - Static drop at power-virus power (sign-off limit)
     - 0.57% VDD, 0.53% VSS (0.8%)
     - 1.41% VDD, 1.42% VSS (1.6%)
   * - Static drop at 1.25 times (share)
     - 0.72% VDD, 0.66% VSS (1.0%)
     - 1.76% VDD, 1.78% VSS (2.0%)

The top's IR check counts each tile at its own run's power.
``doc/specification.rst`` (Power and cells as built) breaks the power down
by group.

Clocks
------

``clk_core`` and ``clk_ring`` enter the top at the west end and each tile on
its back edge. The top's tree balances each tile's clock pins by the insertion
delay of the tile's own view, so the spine flops are clocked that much after
the tiles' pins. In tile-route-12 the mean clock arrival at the tile's port
registers is 168 ps for ``clk_core`` and 125 ps for ``clk_ring`` at SS. The
link port budgets of the tile count from this mean arrival.

.. list-table::
   :header-rows: 1

   * - Pin
     - What you must supply
   * - ``clk_core``
     - 1.1 GHz (0.909 ns) in function. The same pin carries the 100 MHz scan
       shift clock.
   * - ``clk_ring``
     - 200 MHz (5.0 ns), with no phase relation to ``clk_core``

.. list-table::
   :header-rows: 1

   * - Skew
     - Budget
     - Measured
     - Run
   * - Within a tile
     - 80 ps
     - 21.4 ps (sign-off)
     - tile-route-12
   * - Within each tile placed in the top
     - 80 ps
     - 23.3 ps (flat, SS)
     - top-route-17
   * - Among the top's own flops
     - 80 ps
     - 20.2 ps (sign-off)
     - top-route-17
   * - From a tile's port registers to the spine flops
     - 100 ps (specification), 50 ps (budget of the tile's minimum link
       delays)
     - 28.1 ps at SS, 25.3 ps at FF (flat)
     - top-route-17

The tile's minimum link budgets (input 0 ps, output -50 ps) assume at most
50 ps of skew from its port registers to the spine flops
(``doc/specification.rst``, Timing budgets). If you place the tile yourself,
hold that skew, or time the links flat. ``make clock-skew-xbar_top`` fails
the top above 50 ps.

In top-route-17 the mean clock arrival at the top's port registers is 408 ps
for ``clk_core`` and 375 ps for ``clk_ring`` at SS. The flat figures come
from the project's own checks (``make own-checks``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - What you must supply
   * - ``rst_core_n``
     - Active low, may be asserted and released asynchronously. Held low for
       at least 16 core cycles.
   * - ``rst_ring_n``
     - Active low, may be asserted and released asynchronously. Held low for
       at least four ring cycles.

Both resets are synchronized inside each level. Every agent must be reset
together with the fabric by ``rst_core_n``. It may enter reset earlier than the
fabric, and no later than 8 core cycles after it. It must leave reset no
earlier than the first edge at which ``rst_core_n`` is sampled high, so that it
presents no flit or credit pulse before the cycle after edge R
(``doc/interface.rst``, Clocks and resets), and no later than 8 core cycles
after edge R. If you distribute the reset to the agents through your own
synchronizers or buffers, their delay must stay inside this window. A ring
reset alone does not disturb traffic, and a core reset alone loses every flit
in flight.

Scan
----

Every flop is a scan flop. Raise ``test_mode`` to clock the ring domain from
``clk_core``, so that every chain shifts on the core clock pin, and raise
``scan_en`` to shift. ``scan_en`` also forces every clock gate open.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths (flops)
     - Chain order
   * - Tile
     - 8
     - 257 (chain 0, ring domain), 801 or 802 (chains 1 to 7)
     - ``build/xbar_tile/orfs/reports/asap7/xbar_tile/base/scan_chains.rpt``
   * - Top
     - 16
     - 3,564 to 3,580, of which 369 to 916 are the top's own flops
     - ``build/xbar_top/final/xbar_top_scan_chains.txt``

Top chain ``c`` runs from ``scan_in[c]`` through flops at the west end, the
chains 0 to 3 (even ``c``) or 4 to 7 (odd ``c``) of tile ``c/2``, spine flops
in that tile's column and a tail at the west end, to ``scan_out[c]``. A full
shift takes 3,580 cycles. The order file lists one flop or tile segment a
line. The chain lengths are those of tile-route-12 and top-route-17.

From release 1.2 the flow reorders each run of directly linked scan flops
after the clock tree, so that the flops on one leaf of the tree follow each
other (``flow/scan_regroup.tcl``). It keeps each run's flops, its first scan
input and its last flop, so the chains' ends and lengths stay as stitched,
and it rewrites the order files. Take the order from the files above, not
from an earlier release.

Registers
---------

The register map, the ring frames and the host port are specified in
``doc/interface.rst`` (Ring frames, Tile registers, Top registers and host
port, Scrub and mismatch counters). Read the ``MISMATCH`` registers of every
tile to count upsets in the field.

Top pins
--------

Each agent's pins lie on the die edge behind the agent's tile, so agents 0 to
7 are on the south edge and agents 8 to 15 on the north edge. Clock, reset,
host and test pins enter at the west end, where the ring master sits. The
agents' link flops must be placed next to their pins, because the agent ports
are budgeted with the agent's flop adjacent (see Timing budgets in
``doc/specification.rst``).

Agent obligations
-----------------

Each agent must:

- spend a credit in the cycle in which ``ag{a}_rx_credit`` delivers it, write
  an arriving flit into its buffer at that edge, and hold at least five slots,
  or its link runs below full rate,
- fit its path from the ``ag{a}_rx_credit`` pin to its next flop in 549 ps,
  the output delay that the top is signed off against,
- change ``ag{a}_rx_valid``, ``ag{a}_rx_flit`` and ``ag{a}_tx_credit`` no
  earlier than the mean clock arrival at the top's port registers at FF,
  the minimum input delay of 0 that the top is signed off with. A link flop
  next to the pin whose clock arrives with the top's gives more: about
  31 ps of clock-to-output at FF for ``SDFHx1`` and about 8 ps of output
  buffer. The top is still padded for a minimum of 0, since the port
  limits in ``signoff/xbar_top.limits.toml`` allow no larger minimum,
- be reset by ``rst_core_n`` within the window above,
- accept every flit addressed to it, whatever it can send itself,
- reserve buffer space for the responses it has requested.

You may rewrite the route tables under traffic only where the union of the new
tables with every table written since the fabric was last empty is free of
deadlock. Otherwise you must wait until the packets routed by the earlier
tables have arrived, or drain the fabric first. The link protocol and route
tables are in ``doc/interface.rst``.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Where it is measured
     - Tile (tile-route-12)
     - Top (top-route-17)
   * - Setup at SS, both modes
     - Sign-off timing on extracted parasitics with 5% OCV, and flat timing
       across the tiles
     - +35.7 ps
     - +154.0 ps, flat +41.0 ps (top-route-17)
   * - Hold at FF, both modes
     - The same
     - +7.2 ps
     - +7.6 ps, flat +7.4 ps (top-route-17)
   * - Link, agent and ring port budgets
     - Sign-off timing
     - met
     - met
   * - Static IR drop at power-virus power
     - Sign-off IR check over the ``workload`` run's streaming cycles
     - 0.57% (VDD)
     - 1.42% (VSS)
   * - Power in the power-virus workload
     - Sign-off power check at TT over the streaming cycles
     - 30.32 mW
     - 300.2 mW
   * - Port rate
     - ``workload`` runs (``bench_port_gbps``)
     - 70.4 Gb/s
     - 70.4 Gb/s
   * - Latency without contention
     - ``latency`` runs
     - 1 cycle
     - 1 cycle for each tile crossed
   * - SLVT share
     - Cell masters of the routed netlist
     - 0%
     - 0.8% (198 of 25,732)
   * - Cells, synthesis and routed
     - Sign-off figures
     - 27,446 and 30,751
     - 18,100 and 25,732 own cells
   * - Mutants caught
     - Sign-off mutants check
     - 30 of 30
     - 28 of 30 (85% needed), 25 of 30 by the top's own testbench alone
   * - Upsets in the field
     - ``MISMATCH`` registers of each tile, read over the ring
     - in operation
     - in operation
