Spine top: shift mode on the tile's shift views
===============================================

The tile's functional views hold ``scan_en`` and ``test_mode`` at 0, so they
carry no check at ``scan_en`` and time ``scan_in[0]`` and the ring pins
against ``clk_ring``. Until now the top's shift paths into the tiles were
timed only flat (``make flat-timing``). Each level now also writes a view of
its shift mode at each corner (``xbar_tile_shift_CORNER.lib`` and
``xbar_top_shift_CORNER.lib``), from its shift constraints without the
driving cells, one corner a session. ``make shift-views-timing`` times the
routed top's shift mode on the tile's shift views, and ``make
shift-views-flat`` gives the same figures with the tiles linked flat.

Build
-----

The tile and the top were built in one work tree from commit e9c4423, whose
layout inputs are unchanged through the commits of this record, with
``make xbar_tile-layout FLOW_THREADS=4 TILE_ROUTE_THREADS=4`` and
``make top-final top-views FLOW_THREADS=4 TOP_ROUTE_THREADS=4``. The views of
both modes were written by the rules of commit eee537e. No sign-off was run on
these layouts.

The top did not route on the tile abstract of e9c4423. Its global route
stopped at pin access with no access point for any of the tile's 666 pins
in all eight placements::

    [ERROR DRT-0073] No access point for u_tile7/rx0_credit (xbar_tile). 5328 pins have none

Every tile pin is a 0.024 by 0.084 um M5 rectangle at the outline, and that
abstract blocks M4 and M6 over it and M5 up to 48 nm below it. The top of
this record was therefore built on the abstract that the clipping step of
commit 3db0637 writes from the same tile (every layer it uses blocked over the
whole outline), put in place of ``build/xbar_top/tile/routed/xbar_tile.lef`` by
hand. The tile's timing views, netlist and SPEF are those of the build above.

Views
-----

Each shift view of the tile has setup and hold against ``clk_core`` at
``scan_en`` and at every ``scan_in`` pin, and the rule refuses a view without
them (``scripts/liberty_checks.py``)::

    liberty_checks: library xbar_tile_shift_slow, cell xbar_tile, 666 pins
    liberty_checks: scan_en      against clk_core: hold_rising, setup_rising
    liberty_checks: scan_in[0]   against clk_core: hold_rising, setup_rising
    ...
    liberty_checks: scan_in[7]   against clk_core: hold_rising, setup_rising

The same check on the functional view finds no check at ``scan_en`` and
``scan_in[0]``, and the top's shift views carry both checks at ``scan_en`` and
``scan_in[15:0]``. The functional views of both levels written by the new
rules are byte for byte those of the old ones at the slow corner.

Figures
-------

The figures are worst slacks in ps in the shift mode
(``constraints/xbar_top_shift.sdc``), setup at SS and hold at FF, on the
routed top's netlist and SPEF. On the views each tile scan pin is an endpoint
with the view's check. Flat, the tile scan pin figure is the worst path
through the pin into the tile. Both flat runs give the same whole-top
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat (``make flat-timing``, ``make shift-views-flat``)
     - On the tile's shift views (``make shift-views-timing``)
     - Views less flat
   * - Setup at SS, whole top
     - +56.2
     - +200.1
     - +143.9
   * - Hold at FF, whole top
     - +7.1
     - +7.5
     - +0.4
   * - Setup at SS, tile ``scan_en`` and ``scan_in`` pins
     - +5,567.8 (``u_tile4/scan_en``)
     - +5,561.1 (``u_tile4/scan_en``)
     - -6.7
   * - Hold at FF, tile ``scan_en`` and ``scan_in`` pins
     - +64.7 (``u_tile0/scan_in[0]``)
     - +66.0 (``u_tile0/scan_in[0]``)
     - +1.3

At SS the flat hold is +20.4 ps (whole top) and +136.4 ps (scan pins), and on
the views +22.4 and +138.9 ps.

The whole-top setup differs because the views do not hold the tiles'
insides. Flat, the worst path runs from ``rst_core_n`` through
``u_tile4/rst_core_n`` to the first stage of the tile's reset synchronizer,
under the 909 ps bound from the reset ports. On the view the same path ends at
the tile pin, 106 ps earlier, under the 909 ps bound to the tile's reset
pins::

    u_tile4/u_core_reset_sync.u_sync2/stage1$_DFF_P_/D   870.12  813.96   56.16 (MET)   flat
    u_tile4/rst_core_n (xbar_tile)                       908.08  707.99  200.09 (MET)   view

The tile bounds the rest of that path in its own constraints, from its pin,
so the two figures do not cover the same path. The whole-top hold differs
for the same reason. Flat, the worst hold is a scan hop inside the tiles
(``u_copy0/u_input0.g_slot[3].u_slot.data[26]`` at SI, +7.1 ps in
``u_tile2``, ``u_tile4`` and ``u_tile5``), and on the views it is a scan hop
of the top's own link stages (``u_stage_t5_p1_rx.copy2_flit[6]`` at SI,
+7.5 ps).

At the scan pins both runs find the same worst pins. The worst setup is the
``scan_en`` tree into ``u_tile4``, which ends flat at the clock gates of its
FIFO slots (``u_icg/SE``). The worst hold is ``scan_in[0]`` of ``u_tile0``,
driven by the ring master's flop ``ring_out[3]``, with a hold of 66.4 ps in
the fast view. The views are 6.7 ps pessimistic in setup and 1.3 ps optimistic
in hold there. The cause of these few ps was not traced, so allow 1.3 ps when
you read a hold figure at a tile scan pin from the views.

Sign-off
--------

The sign-off command takes one Liberty per corner for a macro (``[[macro]]``
``lib`` in ``signoff/xbar_top.toml``), not one per mode. The top's sign-off
therefore times its shift mode on the tile's functional views, in which
``scan_en`` has no check and ``scan_in[0]`` and the ring pins are timed
against ``clk_ring``. Its shift figures do not cover the tile scan pins, and
``make shift-views-timing`` or ``make flat-timing`` must be run for them.

Checks refusing bad input
-------------------------

``make shift-views-rejects`` gave the functional view in place of the shift
view to the view check and to the timing, and a top SPEF without the net that
drives ``u_tile3/scan_en`` to the timing. All three were refused::

    liberty_checks: scan_en has no setup_rising or hold_rising against clk_core
    liberty_checks: scan_in[0] has no setup_rising or hold_rising against clk_core
    PASS: the view check refused the functional view
    shift_views: 32 setup or hold checks of tile scan pins found no constrained path
    PASS: the timing refused the functional view
    shift_views: u_tile3/scan_en has no parasitics (driver load_slew14298/Y)
    PASS: the timing refused a tile scan pin without parasitics

Not run
-------

No sign-off was run, so ``make handoff``, which needs both levels' sign-off
reports, was not run and the manifest with the shift views was not written.
The typical views were written and checked but not timed. The functional
views were compared with the old rules' at the slow corner only. The top
figures are on a top routed around a tile abstract that the committed rules
do not write.
