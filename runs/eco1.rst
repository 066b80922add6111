ECO 1 on release 1.2
====================

Release 1.2 lost a mismatch onset that met a clear of the same counter in one
cycle: the clear won (``rtl/xbar_mismatch_counter.sv``). The payload software
reads and clears each ``MISMATCH[k]`` once an orbit, and upsets come in bursts,
so the monitor read low when it mattered. ECO 1 keeps that onset, so the count
is 1 after such a clear, and makes ``TILE_INFO`` bits 15:12 read the design
revision, 1, where release 1.2 reads 0. The top's RTL does not change.

The ECO is a scripted stage on the tile's routed database of release 1.2. The
released RTL, testbench and layout scripts stay as they are, so that make still
rebuilds release 1.2's databases. The RTL and testbench changes are patches in
``eco/``, which ``make eco1-sources`` applies to copies in ``build/eco1/src``.
The top is not rebuilt: its released layout is merged again around the ECO'd
tile's GDS.

How the stage works
-------------------

``make eco1-layout`` runs these steps (``flow/eco1.mk``):

#. The patched RTL is synthesized with the release's synthesis script.
#. The release's and the patched netlists are compared register by register.
   The registers whose next state differs are those that the comparison
   refutes, each with a witness.
#. Both netlists and the routed database are dumped
   (``flow/eco1/netlist_dump.tcl``). ``flow/eco1/cones.py`` walks back from
   each changed register's data pin through the patched netlist. It stops at a
   net that the database already has: a register output, a port, or a gate
   that exists in the database under its synthesis name, with the same
   function, and whose output a SAT miter proves equal to the patched net over
   the shared register outputs and ports. The gates it passes are the cone
   that the ECO copies. Random simulation proposes the candidates, and only a
   proof accepts one.
#. ``flow/eco1/eco.tcl`` copies the cones into the routed database under new
   names, moves each changed register's data pin to its new cone, and sweeps
   every gate that drives nothing afterwards. Register names match between the
   netlists, gate and net names do not.
#. Each new cell starts at the middle of the placed pins it connects to and is
   legalized with every start cell locked. The new cells alone are then sized
   and buffered against the functional constraints with a setup margin of
   100 ps, every start cell held with do-not-touch, and legalized again. The
   nets whose pins changed lose their wires and are routed again by an
   incremental global route and a detailed route, and the rows are filled
   again.
#. The flow's final report writes the database, DEF, netlist and parasitics.
   The tile's routed checks, the GDS merge, the abstract and the timing views
   follow, and the ECO'd netlist is proved equal to the patched RTL.
#. The released top's DEF is merged with the ECO'd tile's GDS into the top's
   GDS.

Changed registers and their cones
---------------------------------

The comparison of the two synthesized netlists refuted six registers and left
none undecided:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_mismatch0.count[0]``, ``u_mismatch1.count[0]``,
       ``u_mismatch2.count[0]``
     - A clear with an onset loads 1. The higher bits load 0 on a clear
       either way, so their next state does not change.
   * - ``u_ring_core.u_copy0.read_data[12]``, ``u_copy1``, ``u_copy2``
     - A read of ``TILE_INFO`` loads 1 into bit 12. Bits 13 to 15 read 0 as
       before.

The cone search copied 94 cells and took 66 nets from the database, after
1,202 proofs. The cones run back to the core reset's synchronizers and voter,
the copies' voted request and check bits, the flag registers and the
counters' own bit 0. Synthesis merged the three copies' next state of
``read_data[12]``, so one cone feeds all three registers, as in the patched
netlist.

The ceiling on the cells that the ECO may add is twice the 94 cells of the
copied cones, 188, so that every copied gate may take one buffer of repair. It
stands as a goal in ``signoff/xbar_tile_eco1.toml``. It was derived from the
cone search's count and written down after two trial runs of the stage, which
added 104 and 136 cells before the sizing step was barred from the cells that
the tile's flow bars.

Cells and nets
--------------

.. list-table:: Tile, release 1.2 (tile-route-12) against ECO 1 (tile-eco1-1)
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added
     - 127: the 94 cells of the copied cones, and 33 buffers and inverters
       of the sizing step (16 ``BUFx2``, 9 ``BUFx3``, 4 ``BUFx6f``, 2
       ``INVx8``, 1 ``INVx3``, 1 ``INVx1``); one copied ``INVx2`` was sized up
   * - Start cells removed
     - 6: ``_05448_`` (``MAJx2``), ``_05449_`` (``AO32x1``), ``_05450_``
       (``AO221x1``), ``_05697_``, ``_05730_``, ``_05757_`` (``AND2x2``)
   * - Start cells moved
     - 0
   * - Filler cells drawn again around the new cells
     - 151
   * - Nets whose pins changed, routed again
     - 174
   * - Cells after the ECO
     - 30,872 (release 1.2: 30,751)

The six removed gates drove only the old next state of the changed bits: the
three ``AND2x2`` gates the counters' bit 0, and the ``MAJx2``, ``AO32x1`` and
``AO221x1`` the shared next state of ``read_data[12]``. They stand under
``except`` in the tile's ``[frozen]`` table, with that reason.

The sizing step held every start cell, but not the start's nets. Some of its
buffers split start nets that feed the copied cones, to take the new loads off
them: the net of the ``rx0_valid`` input buffer and the output of a core reset
synchronizer among them. That is where the ECO costs slack (below).

Timing before and after
-----------------------

Worst slack of each path group of the tile, release 1.2 against ECO 1, timed
in OpenSTA on each layout's netlist and flow extraction with the sign-off
modes' constraints (``make path-groups``, with ``PATH_GROUPS_SDC`` set to each
mode's SDC). Setup is at SS and hold at FF, in ps. A dash marks a group with no
timed path in that mode.

.. list-table::
   :header-rows: 1

   * - Group
     - func setup, 1.2
     - func setup, ECO
     - func hold, 1.2
     - func hold, ECO
     - shift setup, 1.2
     - shift setup, ECO
     - shift hold, 1.2
     - shift hold, ECO
   * - register to register, core
     - +41.0
     - +41.4
     - +7.4
     - +7.4
     - +9132.0
     - +9132.4
     - +7.4
     - +7.4
   * - register to register, ring
     - +4168.3
     - +4162.4
     - +12.9
     - +12.9
     - -
     - -
     - -
     - -
   * - inputs to registers
     - +30.3
     - +28.4
     - +17.9
     - +17.8
     - +598.9
     - +598.1
     - +17.2
     - +17.1
   * - inputs but ``tile_id``
     - +84.6
     - +76.8
     - +17.9
     - +17.8
     - +598.9
     - +598.1
     - +17.2
     - +17.1
   * - ``tile_id`` to registers
     - +30.3
     - +28.4
     - +61.9
     - +62.6
     - +7543.4
     - +7551.7
     - +60.8
     - +61.4
   * - ``scan_en``
     - -
     - -
     - -
     - -
     - +7113.4
     - +7113.2
     - +28.8
     - +28.7
   * - registers to outputs
     - +98.7
     - +97.8
     - +49.5
     - +49.7
     - +7549.4
     - +7549.3
     - +69.4
     - +70.1
   * - core to ring crossings
     - +370.5
     - +354.6
     - -
     - -
     - -
     - -
     - -
     - -
   * - ring to core crossings
     - +565.3
     - +562.4
     - -
     - -
     - -
     - -
     - -
     - -

Hold is unchanged within 0.1 ps at FF in both modes. Three setup groups lose
more than 1 ps:

- Inputs but ``tile_id`` lose 7.8 ps at SS. The worst path runs from
  ``rx0_valid`` to ``u_copy2/u_scrub0.pending``, and the sizing step put two
  buffers (``rebuffer9419``, ``rebuffer9420``) between the port's input buffer
  and the rest of that net, to take the copied cones' load off it.
- The crossings from the core to the ring lose 15.9 ps, with 354.6 ps left.
  Their worst path starts at ``u_ring_core.u_copy0.error``, whose output the
  copied cones now also read: its fanout rose from 5 to 6 and its load from
  5.7 to 7.0 fF, which adds 7 ps at the flop and the rest down the path.
- The ``tile_id`` paths into ``u_ring_node.frame`` lose 1.9 ps on nets that
  the router moved.

A scratch run of the stage that also held every start net left the sizing step
nothing to do. It added the 94 copied cells alone, and the tile's routed
checks gave +25.0 ps of setup at SS and +7.4 ps of hold at FF. It was not
shipped, because the release's sign-off had already started on the stage
above.

Sign-off
--------

The first release build, ``make signoff FLOW_THREADS=8`` in a clean clone of
e459ddb, rebuilt release 1.2's tile and top from their frozen sources, byte for
byte the DEFs of tile-route-12 and top-route-17, applied the ECO (run
tile-eco1-1) and signed off the ECO'd tile with ``signoff/xbar_tile_eco1.toml``
and ``--record``. The clone took commits 1b34ed7 to b32ef61 as they landed,
which change no input of a layout or a sign-off. ``make signoff`` then stopped
at the IR maps, which read the tree of levels before it was built; commit
e459ddb fixes that order, and the IR maps, the own checks and the hand-off ran
in the same clone after it::

    PASS  frozen       7 of 7 items passed, 200 s
    PASS  slack        30 of 30 items passed, 264 s
    PASS  bench        16 of 16 items passed, 716 s
    PASS  rtl          5 of 5 items passed, 763 s
    PASS  equiv        5 of 5 items passed, 774 s
    PASS  mutants      2 of 2 items passed, 1281 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS xbar_tile-eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Release 1.3 is commit c1b7c0b, whose configurations also run the onset tests
as an extra bench (``runs/eco1-tests.rst``). ``make signoff FLOW_THREADS=8
TILE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` ran from start to end
in a clean clone of it on a new machine. The rebuilt DEFs of release 1.2 and of
the ECO'd tile, its abstract and its Liberty views equal those of a clean clone
of 2823f5a built on the same machine, whose sign-offs passed the record check
against tile-eco1-1 and top-eco1-1. The GDS files differ in their time stamps
alone (a geometry comparison found them equal). Recording left
``runs/signoff.csv`` unchanged. The tile's sign-off, run tile-eco1-2::

    PASS  frozen       7 of 7 items passed, 74 s
    PASS  slack        30 of 30 items passed, 98 s
    PASS  equiv        5 of 5 items passed, 135 s
    PASS  rtl          5 of 5 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 353 s
    PASS  bench        16 of 16 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 495 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS xbar_tile-eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table:: Tile sign-off, tile-route-12 against tile-eco1-1
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - Setup at SS, func and shift
     - +35.7 ps, +605.2 ps
     - +31.9 ps, +604.5 ps
   * - Hold at FF, func and shift
     - +7.2 ps, +7.2 ps
     - +7.2 ps, +7.2 ps
   * - Clock skew
     - 21.4 ps
     - 23.1 ps
   * - Power over the streaming cycles at TT
     - 30.32 mW
     - 30.33 mW
   * - Static drop at power-virus power
     - 0.574%
     - 0.574%
   * - Cells placed, cell area
     - 30,751, 4,707.4 um2
     - 30,872, 4,717.2 um2
   * - Cells added, removed, resized, moved
     -
     - 127, 6, 0, 0
   * - Nets rerouted
     -
     - 520
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%

Sign-off counts 520 nets rerouted, against the 174 whose pins changed: the
router also moved neighbouring wires. Three clock nets among them
(``clknet_0__02912_``, ``clknet_leaf_1_u_copy2__01769_`` and
``clknet_leaf_29_clk_core``) changed their wiring, which moved the skew from
21.4 to 23.1 ps. The tree's cells, places and sinks are unchanged (frozen
``clock_tree``).

The top
-------

The top's released DEF was merged with the ECO'd tile's GDS, and its Liberty
views were written again around the ECO'd tile's views. Its sign-off
(``signoff/xbar_top_eco1.toml``, run top-eco1-1) took the ECO'd tile's LEF,
Liberty and GDS, the patched RTL and testbench, and the tile's sign-off report
for the levels check::

    PASS  equiv        6 of 6 items passed, 154 s
    PASS  slack        36 of 36 items passed, 161 s
    PASS  drc          3 of 3 items passed, 3781 s
    PASS  mutants      2 of 2 items passed, 3965 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN xbar_top-eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

In release 1.3's clean clone (run top-eco1-2) it gave the same verdict and
figures, with the onset tests in its mutants check::

    PASS  equiv        6 of 6 items passed, 72 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 1863 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN xbar_top-eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The frozen check could not run::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself

Its start is release 1.2's top DEF and its final layout a copy of it, since
the ECO leaves the top exactly as released. A start in the router's own
database format failed to load in sign-off ("incompatible database schema
revision 0.139 > 0.129"). The item stands in ``signoff/pending`` as a fault of
the tool, and ``make eco1-top-frozen`` compares the two DEFs byte for byte in
its place. It refuses a copy with one cell moved (``make
eco1-top-frozen-rejects``)::

    build/xbar_top/final/xbar_top.def build/checks/eco1_frozen/moved.def differ: byte 37837, line 617
    FAIL: the top's DEF differs from release 1.2's
    PASS: the comparison refused a moved cell

The check was run again alone on the new machine (``signoff run
signoff/xbar_top_eco1.toml --only frozen``, with an out folder of its own, in
a clean clone of 2823f5a), with the same answer::

    OPEN  frozen       0 of 1 items passed, 4 s
            error run: frozen.start is the final layout itself [open: tool: ...]

A frozen table judges a level that an ECO changes, and ECO 1 leaves the top
exactly as released, so the table was taken out of the top's configuration
(5a2766b). The top's whole sign-off on release 1.3's clean build then passed
(run top-eco1-3)::

    PASS  mutants      2 of 2 items passed, 2063 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xbar_top-eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures it wrote left ``runs/signoff.csv`` unchanged, and the item left
``signoff/pending``.

Setup, hold and skew of the top are those of release 1.2 to the 0.1 ps, but
for setup in shift at SS (+296.4 against +295.6 ps), and the die draws 0.1 mW
more.

Own checks
----------

``make eco1-own-checks`` ran in the same clone on release 1.3's tree of
levels (``build/eco1/layouts``) and passed every check::

    PASS: scan shift of xbar_tile
    PASS: SLVT share of xbar_tile
    PASS: clock skew of xbar_tile at 2 corners
    PASS: scan shift of xbar_top
    PASS: SLVT share of xbar_top
    PASS: clock skew of xbar_top at 2 corners
    PASS: flat timing of xbar_top, 4 runs without negative slack
    PASS: shift timing of xbar_top on xbar_tile view, 2 runs without negative slack
    xstate: pass tile
    xstate: pass top
    PASS: the top's DEF equals release 1.2's (139973 components, nets and pins)

Flat, the top with its eight ECO'd tiles has +41.4 ps of setup at SS and
+7.4 ps of hold at FF in func, and +216.3 ps and +7.4 ps in shift. Each tile's
``clk_core`` skew is 24.0 to 24.1 ps flat, and the skew from a tile's port
registers to the spine flops at most 28.1 ps at SS and 25.3 ps at FF, as in
release 1.2. SLVT cells are 0 of 30,872 in the tile and 198 of 25,732 in the
top. The four-state run found no unknown output after reset at either level.

In release 1.3's clean clone of c1b7c0b, ``make signoff`` ran the same checks
on its own tree of levels, and every one passed with the same figures.

Views
-----

The abstract written from the ECO'd tile equals release 1.2's line for line,
so the pins, their order and the outline are unchanged. The Liberty views
differ in their arcs' figures, and in each clock pin's minimum period, which
``flow/xbar_tile/views_eco1.tcl`` checks against the tile's own register paths
as it writes each view (``runs/eco1-views.rst``):

.. list-table:: ``clk_core`` minimum period of the tile's views (ps)
   :header-rows: 1

   * - View
     - Release 1.2
     - ECO 1
   * - slow
     - 878.624
     - 877.369
   * - typical
     - 630.784
     - 632.852
   * - fast
     - 495.678
     - 504.575
   * - shift slow
     - 869.075
     - 867.819

Not checked
-----------

- The top's frozen check, which sign-off refuses here (above).
- The onset tests in sign-off's bench check: they need a probe that the
  design check refuses in the design's own bench, so they run as an extra
  bench, which counts for coverage and mutants alone, and in ``make
  eco1-tests`` and CI (``runs/eco1-tests.rst``).
- Gate-level simulation of the onset tests on the ECO'd netlist.
- The grid comparisons of release 1.2 (``make grid-before``,
  ``make grid-spread-tile``), which the ECO does not touch, were not run
  again.
- The ceiling was written down after the stage's first trials, not before.
