Spine top: first global placement
=================================

The top was placed through global placement around eight fixed tiles
(``make top-check``), at SS with the functional constraints, on the RTL of
commit 68d9246. The tile had no
views yet. Its LEF was an abstract of the tile's floorplan database, and its
timing a provisional Liberty model from the port list, in which link and
scrub pins keep the tile's own 360 ps budgets and ring and scan outputs get
the estimate of a register at the pin (120 ps). Paths inside the tiles are not
timed, and every figure that crosses a tile pin rests on that model.

The tile's floorplan puts the link pins and ``scrub_step`` on its south edge
at R0, in port order from the west, and the ring, clock, test and strap pins
on its north edge. The floorplan script reads the pin sides from the LEF and
placed the tiles below the spine at MX and those above it at MY, which faces
the link pins to the spine in the planned order. The plan asks for R0 and R180
with the links on the tile's north edge, so this is a deviation until the
tile's pins or the plan change. The tile's outline also moved between runs
(135 x 54, 137.618 x 55.047, 139.607 x 55.843 and 137.884 x 55.154 um), and
the die follows it.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Tile (abstract)
     - 137.884 x 55.154 um
   * - Die
     - 601.236 x 147.420 um
   * - Tiles 0 to 3, MX, west to east
     - x = 20.736, 166.752, 312.768, 458.784 um, y = 8.370 um
   * - Tiles 7 to 4, MY, west to east
     - the same x (the macro placer adds 0.044 um to put the pins on track),
       y = 83.700 um
   * - Channel between tiles of a row
     - 8.132 um, no rows
   * - Spine
     - 19.98 um (74 rows), y = 63.72 to 83.70 um
   * - Copy bands 0, 1, 2
     - 3.24 um each, 3.24 um apart, at y = 65.61, 72.09 and 78.57 um
   * - Registers fenced per band
     - 3,352
   * - Edge strips and west end
     - 8.1 um and 20.2 um
   * - Bumps
     - 36 of 16 um on a 50 um pitch, 18 for each rail
   * - Feed points under the pads
     - 132 VDD and 108 VSS on M9

The M8 and M9 straps are 1.6 um wide at 6.667 um for each rail, centred on the
bumps, 1.7 ohm/sq for each rail at 0.4 ohm/sq. M7 straps of 0.544 um lie under
the M9 straps and take the tiles' M6 pins. The parts of the M9 straps under
each pad are the top's supply pins.

The scrub sequencer's step registers are fixed in their bands beside each
tile's ``scrub_step`` pin. Left to the placer, they stayed with the sequencer
at the west end, and the voted step then missed the clock by up to 85 ps on
its way to tiles 2 and 5.

Placement and timing
--------------------

The check step counts 20,534 of the top's own cells (3,872 um2), of which
2,291 are port buffers, and 2,672 taps and end caps. All flops are LVT. Global
placement ended at an overflow of 0.096. Timing at SS on placement estimates,
ideal clocks::

  worst slack max -48.2
  tns max -89.8
  worst slack min 39.1

Every failing path is a scan output in the functional mode, from a chain end
in a far tile to its pin at the west end, where the plan puts the test pins:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``u_tile3`` (chain end)
     - ``scan_out[7]``
     - -48.2
   * - ``u_tile3``
     - ``scan_out[6]``
     - -21.5
   * - ``u_tile4``
     - ``scan_out[8]``
     - -20.0

Such a path crosses 450 um against the 522 ps left by the 360 ps output delay
of every functional port, less the 120 ps assumed for the tile's chain end.
The top's own paths meet timing:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - Top registers to scrub sequencer
     - 37.2
   * - Agent credit outputs (549 ps output delay)
     - 99.1
   * - Agent flit outputs
     - 129.7
   * - Stage voters to tile inputs
     - 137.0
   * - Tile outputs to stage registers
     - 189.2
   * - Voted scrub steps to tiles
     - 181.7
   * - Reset pins to the tiles (set_max_delay 909 ps)
     - 166.9

In the shift mode the worst slack was 112.6 ps, on the reset bound, in the
run before.

The same flow on the provisional LEF (135 x 54 um at R0 and R180), before the
step registers were fixed and the full adder barred, gave:

.. list-table::
   :header-rows: 1

   * - Tile view
     - Die (um)
     - Orientation
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Provisional, from the port list
     - 590.6 x 144.7
     - R0, R180
     - -44.7
     - -116.0
     - 43.5
   * - Abstract of the tile's floorplan
     - 601.2 x 147.4
     - MX, MY
     - -48.2
     - -89.8
     - 39.1

Checks
------

The check step stops on a constraint query with an unknown name, an endpoint
or port without constraint (unless a set_max_delay bounds it, as for the
asynchronous resets), a tile off its planned place, orientation or status, an
overlap, an unplaced cell, a supply pin off its net, a broken grid, or two
corresponding registers of different copies closer than 3 um. The 10,056
pairs of copies lie at least 3.24 um apart. Each check was seen to fail on a
bad input made for it::

  FAILED: constraints: ... get_ports rst_rinq_n matches nothing
  FAILED: constraints: ag00_rx_credit is not constrained (see .../3_6_check_setup.rpt)
  FAILED: 1 supply pins unconnected
  FAILED: tile u_tile5 is at (308.084, 82.35) R180 FIRM, planned (307.584, 82.35000000000001) R180
  FAILED: corresponding registers of two copies lie 0.12 um apart

It also caught the first fixed step registers, which sat on the wrong rails,
with a failed power grid check of VDD and VSS.

The early sign-off run passed on the synthesized netlist and on the placed
DEF (``make top-early``, ``make top-early-placed``) with lock, placement (taps),
exceptions, constrained and sdc. It notes that the tile has no Liberty there,
so paths into the tiles were not judged, and that the crossing exceptions of
the shift mode match no path until it has.

Not run: clock tree, routing, IR drop, scan stitching of the top's own flops,
hold at FF, and timing against the tile's own views.
