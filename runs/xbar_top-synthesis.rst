Spine top: first synthesis
==========================

The top's own logic was synthesized at SS with the tiles as macros, LVT
first, registers kept and four threads (``make top-synth``). The tile was
read as a provisional Liberty view generated from its port list, so the cell
counts below do not depend on the tile's own netlist.

The first run kept the voter module whole with its ports, as the tile's
synthesis does.
The top never reads a stage voter's ``differs`` outputs, but kept ports are
built anyway, so every one of the 48 stages carried XOR trees for nothing.
Keeping the voter whole without its ports removed those, and showed the next
cost: every ASAP7 flop drives only QN, so each of the 10,247 registers got an
inverter of its own ahead of the voter boundary. With the voter flattened into
the stage, the three inverters and the majority became one majority gate and
one inverter per bit, which is what the plan counted for a voted bit.

.. list-table::
   :header-rows: 1

   * - Run
     - Voter
     - Own cells
     - INVx1
     - MAJx2
   * - 1
     - kept with its ports
     - 46,582
     - 10,380
     - 3,330
   * - 2
     - kept, unread ports removed
     - 25,309
     - 10,380
     - 3,540
   * - 3
     - flattened
     - 17,905
     - 3,597
     - 3,346
   * - 4
     - flattened, full adder barred
     - 18,022
     - 3,649
     - 3,345

Run 3 left a ripple of nine full adder carries in the scrub sequencer, which
its estimate passed and which missed the clock by 40 ps in one placement
(``u_scrub_sequencer.u_copy0.state[7]`` to ``state[18]``, 906.9 ps against
866.9 ps required). Barring the full adder cell built that sum from gates for
about 100 more cells, and the path met timing after placement. Run 4 is the
flow's setting, on the RTL of commit 68d9246, whose scrub and handshake changes
account for the rest of the difference.

Of its 18,022 cells, 10,247 are registers (9,792 in the 48 stages, the rest in
the ring master, the sequencer, the top registers and the synchronizers). That
is close to the plan's estimate of about 17,000 and well under the ceiling of
28,000. Global placement adds 2,291 port buffers (see the placement record),
and the clock tree and hold repair will add more. The synthesis report, in
which the tiles count as 8 cells and 58,320 um2::

  cells 18030
  registers 10247
  area 61991.025
  worst slack 48.3768

Its estimate with wires, clock tree and port buffers misses the 909 ps clock
by 5 ps, on the path from a stage's credit copy to ``ag14_rx_credit``, which
has the 549 ps output delay. Placement met the credit outputs with 99 ps to
spare.

Not checked here: equivalence of the netlist with the RTL, and any path inside
a tile.
