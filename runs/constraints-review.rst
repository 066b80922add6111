Constraints: scan_en in shift, the tile's path groups, standalone SDC
======================================================================

The switch tile and the spine top are timed in two modes. This record
covers three changes to their constraints and the checks that go with them,
all on the routed builds tile-route-7 and top-route-10. No layout was rebuilt.

scan_en in shift
----------------

Both shift SDCs held ``scan_en`` at 1 by case analysis, so the scan-enable
tree to the scan flops' SE pins and to the clock gates' SE pins was timed in
neither mode. ``scan_en`` is now a data input in shift, with the shift budget
of the specification (``-max 2000``, ``-min 0`` against the mean ``clk_core``
arrival at the 10 ns shift clock), at both levels. ``test_mode`` stays held
at 1. The top's shift SDC already gave ``scan_en`` those delays, so only the
case analysis was removed there. ``constraints/xbar_tile_shift_layout.sdc``,
which freed ``scan_en`` for repair by ``unset_case_analysis``, now only
sources the shift SDC.

Sign-off's timing checks were run on the routed builds with the new SDCs::

    signoff run signoff/xbar_tile.toml --only timing -j 4 --out build/signoff/cons_tile_timing
    signoff run signoff/xbar_top.toml --only timing -j 3 --out build/signoff/cons_top_timing

Every SE pin is driven by the scan-enable tree alone, so sign-off's table of
the worst path at each end point (``timing/shift/CORNER/sta.tsv``) gives the
``scan_en`` paths exactly. ``scripts/path_groups.tcl`` with the shift SDC on
sign-off's extraction gives the same tile figures in its group
``scan_en_to_all`` (``build/checks/cons_path_groups/shift_signoff_rc``).

.. list-table:: Worst ``scan_en`` paths in shift (ps)
   :header-rows: 1

   * - Level
     - SE end points
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Run
   * - tile
     - 5,930
     - +6,683.0
     - +54.6
     - +7,327.5
     - +26.6
     - ``cons_tile_timing``
   * - top, own flops
     - 10,247
     - +6,872.3
     - +299.5
     - +7,411.7
     - +146.4
     - ``cons_top_timing``
   * - top, flat, into the tiles
     - 47,440
     - +4,900.4
     - +893.1
     - +6,459.3
     - +443.9
     - ``build/checks/cons_flat_scan_en``

The tile's 5,930 end points are the SE pins of its 5,867 scan flops and of
its 63 clock gates. Nothing fails, and the worst slack of each mode is as in
the recorded sign-off:

.. list-table:: Whole shift mode before and after (ps)
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Shift end points a corner
   * - tile, before (``build/signoff/xbar_tile``)
     - +565.0
     - +19.4
     - +696.0
     - +6.7
     - 12,125
   * - tile, after (``cons_tile_timing``)
     - +565.0
     - +19.4
     - +696.0
     - +6.7
     - 18,055
   * - top, before (``build/signoff/xbar_top``)
     - +146.8
     - +25.5
     - +509.2
     - +7.1
     - 24,328
   * - top, after (``cons_top_timing``)
     - +146.8
     - +25.5
     - +509.2
     - +7.1
     - 34,575

Both runs pass all eight timing checks (parasitics, electrical, corners,
slack, constrained, clocks, exceptions, sdc), the tile's in 1,673 s and the
top's in 2,522 s. The timed end points rose from 24,250 to 30,180 in the
tile and from 48,560 to 58,807 in the top, and each level lost one exception
(the case analysis). The whole-design figures are unchanged: the tile +25.9
ps setup and +5.8 ps hold, the top +58.8 and +7.1 ps.

Sign-off times the tiles at the top by their Liberty views, which are written
from the functional SDC with ``scan_en`` held and so carry no check on the
tile's ``scan_en`` pin. The paths from the top's ``scan_en`` port into each
tile were therefore timed flat, with the top and all eight tiles linked and
each annotated with its own SPEF (the set-up of ``scripts/flat_timing.tcl``),
by a probe that reports the worst ``-from scan_en`` path into a tile and into
the spine. The probe (``build/checks/cons_flat_scan_en/scan_en_probe.tcl``,
logs beside it) is not part of the project. It reads the flow's SPEF, so its
figures for the spine's own flops (+6,850.6 and +305.7 ps at SS) differ a
little from sign-off's. Its 47,440 end points are the eight tiles' SE pins.
Note that the top delivers ``scan_en`` to the tiles about 1.8 ns later than
the tile's own shift budget of 2.0 ns assumes (+4,900.4 against +6,683.0 ps
of setup at SS). That costs nothing at the 10 ns shift clock, and it widens
hold. ``make flat-timing`` reads the top's shift SDC, so from now on it
times these paths too.

Flow inputs
-----------

The change alters what both layout flows read, so the next build of either
level reruns its layout:

* Tile: ``constraints/xbar_tile_shift.sdc`` is hashed into the synthesis,
  floorplan, placed-check and final keys (``TILE_SDCS`` in
  ``flow/xbar_tile.mk``), and ``xbar_tile_shift_layout.sdc`` into the clock
  tree key. The netlist that synthesis writes does not depend on it (it reads
  ``xbar_tile.sdc``), but every stage reruns. In the placed check
  (``check_mode.tcl``) and in the shift scenes of repair after the clock tree
  (``shift_mode.tcl``), ``scan_en`` now has the 2000 and 0 ps input delays.
  Before, repair saw it as a free input without a delay, which the timer
  does not time.
* Top: ``constraints/xbar_top_shift.sdc`` is in the clock tree key
  (``TOP_CTS_HOOKS``) and is read as ``TOP_SHIFT_SDC`` by the shift scenes of
  ``post_cts.tcl``, ``global_route.tcl`` and ``final_check.tcl``. Repair of
  the top in shift had ``scan_en`` held at 1. It now times the enable tree
  (the top has no clock gate of its own), and the clock tree, routing and
  final stages rerun.
* The hand-off views read only the functional SDC and do not change.
  ``scripts/flat_timing.sh`` reads the top's shift SDC and now times
  ``scan_en`` in shift.

Path groups of the tile
-----------------------

``scripts/path_groups.tcl`` (``make path-groups``) reads the routed tile, one
corner a session, with the functional SDC and reports the worst setup and
hold of each group. Registers are sorted by the clocks at their clock pins:
``all_registers -clock clk_core`` also returns the 257 ring-domain registers,
through the test clock mux. The crossings are bounded by ``set_max_delay``
and their hold is cut, which the script checks. It fails on a missing input,
an unannotated net, an unparsed slack, a group without a timed path, negative
slack, or a design-wide worst path that lies outside every group.

The figures below are on sign-off's own extraction and database from
``cons_tile_timing`` (``PATH_GROUPS_TIMER=openroad``,
``PATH_GROUPS_DESIGN=build/signoff/cons_tile_timing/layout/final.odb``,
``PATH_GROUPS_SPEF=.../parasitics/SS.spef``), logs in
``build/checks/cons_path_groups/func_signoff_rc``. The design's worst
matches sign-off's figures (+25.9 ps setup at SS, +5.8 ps hold at FF).

.. list-table:: Functional mode by group (ps)
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``clk_core`` register to register
     - +35.0
     - +19.4
     - +413.3
     - +6.7
   * - ``clk_ring`` register to register
     - +4,049.8
     - +29.8
     - +4,518.1
     - +7.2
   * - inputs to registers
     - +25.9
     - +48.0
     - +254.0
     - +5.8
   * - inputs but ``tile_id`` to registers
     - +25.9
     - +48.0
     - +254.0
     - +5.8
   * - ``tile_id`` to registers
     - +35.0
     - +93.7
     - +256.8
     - +22.4
   * - registers to outputs
     - +52.9
     - +154.5
     - +290.2
     - +30.6
   * - ``clk_core`` to ``clk_ring``
     - +348.7
     - cut
     - +623.3
     - cut
   * - ``clk_ring`` to ``clk_core``
     - +481.2
     - cut
     - +707.0
     - cut

The worst setup path of the tile at SS does not start at ``tile_id``. It runs
from ``rx1_valid`` to ``u_copy2/u_input1.g_slot[3].u_slot.data[46]`` in
``clk_core`` at +25.9 ps, a link input that switches. The ``tile_id`` path
to ``u_ring_node.frame[44]`` (+35.0 ps) comes first in sign-off's
``setup.rpt`` only because its path group (``path delay``, the bound of the
crossing) is listed ahead of ``clk_core``. sign-off's ``sta.tsv`` agrees:
its worst end point is the ``rx1_valid`` one at 0.025920 ns, and the worst
``tile_id`` end point is at 0.034967 ns. ``tile_id`` stays timed.

On the flow's own SPEF (``build/xbar_tile/final/xbar_tile.spef``, the default
of ``make path-groups``, logs in ``build/checks/path_groups``) the groups read
a few picoseconds apart: at SS +29.9 ps between ``clk_core`` registers, +22.6
ps from the inputs (``rx1_valid`` again), +31.8 ps from ``tile_id`` and +43.2
ps to the outputs, and at FF a hold of +7.0 ps between registers and +7.4 ps
from the inputs.

With a SPEF that does not exist the script stops before reading anything
(``build/checks/cons_path_groups/missing``), and with sign-off's SPEF read
onto the flow's netlist it refuses 30,603 unannotated drivers
(``build/checks/cons_path_groups/unannotated``)::

    path_groups: missing input: build/xbar_tile/final/missing.spef
    FAIL: path groups of xbar_tile at SS
    path_groups: 30603 drivers lack parasitics
    FAIL: path groups of xbar_tile at SS

``tile_id`` ties
----------------

``scripts/tile_id_ties.py`` (``make tile-id-ties``) reads the top netlist and
requires each bit of every tile's ``tile_id`` to be a literal or a net whose
only other connection is one tie cell's output, and the eight ids to differ.
On ``build/xbar_top/final/xbar_top.v`` every bit is on a TIELO or TIEHI cell
of its own, and tiles ``u_tile0`` to ``u_tile7`` read 0 to 7::

    tile_id_ties: 8 instances of xbar_tile, every tile_id pin tied
    PASS: tile_id ties

``make tile-id-ties-rejects`` runs it on ``tests/cases/tile_id_ties_driven.v``,
where one bit is on a register's output, and passes only if the check fails::

    tile_id_ties: u_tile1: tile_id[1] is on net strap_q: no tie cell, also on DFFHQNx1_ASAP7_75t_L \u_strap.q$_DFF_P_ pin QN
    FAIL: tile_id ties

A copy of the routed top with ``u_tile0``'s ``tile_id[1]`` moved onto a spine
flop's D net failed the same way (``build/checks/cons_tile_id``).

Standalone SDC
--------------

Both modes' SDCs source the sign-off command's helper to place the port
budgets against the mean clock arrival. ``scripts/write_sdc.sh`` with
``scripts/write_sdc.tcl`` (``make xbar_tile-sdc``, ``make top-sdc``) reads the
routed netlist and SPEF in OpenSTA, sources the mode's SDC with the tree
built and writes it back with ``write_sdc``. The helper resolves to a named
register clock pin (``-reference_pin``), which the timer then writes out as
plain SDC. The register is chosen at each corner, so a file is written for
each: ``LEVEL_MODE.sdc`` at SS and ``LEVEL_MODE_ff.sdc`` at FF, in
``build/LEVEL/views`` (``SDC_OUT_xbar_tile`` and ``SDC_OUT_xbar_top`` move
them). The targets depend only on the final netlist and SPEF, the SDCs and
the scripts. An SS file timed at FF read 0.7 ps more setup and 0.25 ps less
hold than the original there, which is why one file does not serve both.

The check refuses a written file that still sources a file, defines a proc or
names the helper, reads it into a fresh session with the netlist, fails on
any error or warning from that read on, and requires the worst and total
setup and hold slack to equal the original's to 0.1 fs.

.. list-table:: Worst slack, original and written SDC, on the flow's SPEF (ps)
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Equal
   * - tile, func
     - +22.5883
     - +19.8575
     - +252.0001
     - +7.0242
     - yes
   * - tile, shift
     - +553.9741
     - +19.8575
     - +690.5208
     - +7.0242
     - yes
   * - top, func
     - +52.9315
     - +25.4413
     - +200.3286
     - +7.3395
     - yes
   * - top, shift
     - +140.8337
     - +25.4413
     - +508.6052
     - +7.3395
     - yes

Total negative slack is 0 everywhere. The runs wrote into
``build/checks/cons_sdc/LEVEL`` (``make xbar_tile-sdc
SDC_OUT_xbar_tile=build/checks/cons_sdc/xbar_tile``, and ``top-sdc`` alike),
with their logs in ``build/checks/write_sdc/LEVEL``. These figures come from
OpenSTA on the flow's SPEF with all three threshold voltages loaded, so they
differ by some picoseconds from sign-off's, and the reference register that
the helper picks differs too (``u_copy0/u_output3.tx_flit[19]`` here,
``u_copy0/u_output0.tx_flit[22]`` in sign-off's tile shift run at SS). The
first version of the check, which timed the SS file at FF, failed on the tile
with setup +252.7292 against +252.0001 and hold +6.7748 against +7.0242
(logs in ``build/checks/cons_sdc/first_try_logs``).

``make standalone-sdc-rejects`` gives the check the original tile shift SDC
as a written file. It fails on the helper lines, as it must::

    write_sdc: helper line: 26:source /opt/signoff/sdc.tcl
    write_sdc: helper line: 27:set core_edge [at_mean_arrival clk_core]
    write_sdc: shift SS: constraints/xbar_tile_shift.sdc still needs the sign-off helper
    FAIL: standalone constraints of xbar_tile, 2 problems
    PASS: the check refused constraints that source the helper

Weaknesses
----------

* The written SDCs carry no comments, so the reasons of the exceptions are
  lost. They serve a timer, not sign-off's exceptions check.
* ``-reference_pin`` names a register inside the level, so an integrator
  needs the level's netlist, not only its Liberty view.
* The tile's path groups use sign-off's extraction onto sign-off's database,
  because the flow's netlist names flat instances with an escaped slash and
  sign-off's SPEF uses ``|``: read onto the netlist it left 30,603 drivers
  unannotated, which the script refused.
* The scan_en paths into the tiles at the top are outside sign-off, and the
  tile's Liberty views still carry no ``scan_en`` check.
