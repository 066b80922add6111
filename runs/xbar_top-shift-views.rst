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

The figures below are on release 1.1, tile-route-9 and top-route-14, built
by ``make signoff FLOW_THREADS=8`` in a clean clone of commit d99d756. Both
levels gave SIGNOFF PASS there. ``make shift-views-timing`` and ``make
shift-views-flat`` were run in that clone on those layouts.

An earlier build of these figures, in a work tree of commit e9c4423, stopped
at the top's global route because the tile abstract of that commit left no
access point on any tile pin (``runs/xbar_tile-abstract.rst``). Its top was
routed on a clipped abstract put in by hand, and its figures are not kept.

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
through the pin into the tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat (``make shift-views-flat``)
     - On the tile's shift views (``make shift-views-timing``)
     - Views less flat
   * - Setup at SS, whole top
     - +118.9
     - +265.3
     - +146.4
   * - Hold at FF, whole top
     - +5.3
     - +6.9
     - +1.6
   * - Setup at SS, tile ``scan_en`` and ``scan_in`` pins
     - +5,117.5 (``u_tile4/scan_en``)
     - +5,109.6 (``u_tile4/scan_en``)
     - -7.9
   * - Hold at FF, tile ``scan_en`` and ``scan_in`` pins
     - +74.5 (``u_tile0/scan_in[0]``)
     - +75.7 (``u_tile0/scan_in[0]``)
     - +1.2

At SS the flat hold is +20.4 ps (whole top) and +154.9 ps (scan pins), and on
the views +25.2 and +156.7 ps. At FF the flat setup is +461.9 ps and +6,543.2
ps, and on the views +550.9 and +6,537.9 ps.

The whole-top figures differ because the views do not hold the tiles'
insides. Flat, the worst setup runs from a tile's reset pin into the tile's
reset synchronizer, and the worst hold is a scan hop inside a tile. On the
views those paths end at the tile's pin, which the tile bounds in its own
constraints, so the two figures do not cover the same paths.

At the scan pins both runs find the same worst pins. The worst setup is the
``scan_en`` tree into ``u_tile4``, and the worst hold is ``scan_in[0]`` of
``u_tile0``, driven by the ring master's flop. The views are 5 to 8 ps
pessimistic in setup and 1.2 ps optimistic in hold there, as on the earlier
build (6.7 and 1.3 ps). The cause of these few ps was not traced, so allow
1.2 ps when you read a hold figure at a tile scan pin from the views.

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

On the release layouts ``make shift-views-rejects`` gave the functional view in place of the shift
view to the view check and to the timing, and a top SPEF without the net that
drives ``u_tile3/scan_en`` to the timing. All three were refused::

    liberty_checks: scan_en has no setup_rising or hold_rising against clk_core
    liberty_checks: scan_in[0] has no setup_rising or hold_rising against clk_core
    PASS: the view check refused the functional view
    shift_views: 32 setup or hold checks of tile scan pins found no constrained path
    PASS: the timing refused the functional view
    shift_views: u_tile3/scan_en has no parasitics (driver load_slew15756/Y)
    PASS: the timing refused a tile scan pin without parasitics

Not run
-------

The typical views were written and checked but not timed. The functional
views were compared with the old rules' at the slow corner only.
