Sarmiento-XBAR interface
========================

Sarmiento-XBAR joins sixteen agents through eight switch tiles along a spine.
Each tile (``xbar_tile``) is a 4-port switch built three times in lockstep,
with a majority voter on every output and on every state register. The spine
top (``xbar_top``) holds a pipeline stage on every link, the ring master and the
scrub sequencer. This page gives what you see at the ports and registers of
both levels, exactly enough to write a testbench from it.

All link timing is in cycles of ``clk_core``. An edge means a rising edge of
``clk_core`` unless a ring edge is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk_core``
     - both
     - Core clock, 0.909 ns (1.1 GHz) in function, 10 ns in scan shift.
   * - ``clk_ring``
     - both
     - Register ring clock, 5.0 ns, asynchronous to ``clk_core``. In
       ``test_mode`` the ring domain is clocked from ``clk_core`` instead.
   * - ``rst_core_n``
     - both
     - Core reset, active low, asynchronous. Must be held low for at least
       16 cycles of ``clk_core``.
   * - ``rst_ring_n``
     - both
     - Ring reset, active low, asynchronous. Must be held low for at least
       four cycles of ``clk_ring``.

Each reset is sampled by two-stage synchronizers in every domain that it
resets, at each level. The core logic of a tile leaves reset at the second
edge at which ``rst_core_n`` is sampled high (edge R). At the top, every tile
and every spine stage takes the top's ``rst_core_n`` pin through a
synchronizer of its own, so edge R is the same edge for the tiles and the
spine. The core-side registers of the ring handshake are reset by
``rst_ring_n`` through synchronizers on ``clk_core``, never by ``rst_core_n``.

Every register has a synchronous reset, which acts at the third edge of its
domain's clock that samples the pin low. At the two edges before, a tile still
takes and forwards flits and credits, the ring runs and the master can take a
host request. All that is then lost with the reset. From the edge at which
the core reset acts until edge R, a tile accepts no flit and no credit:
``rx{p}_valid`` and ``tx{p}_credit`` are ignored, every FIFO is empty, every
credit counter is zero, every output is idle and the route table is loaded
with its reset contents. From the ring edge at which the ring reset acts until
it ends, ring frames are dropped and ``ring_out`` carries idle frames.

A core reset alone clears the switch and its route table and loses every flit
in flight. The ring node and an access in progress are kept. An access that
reaches the core side while the core is in reset ends with the error status
and has no effect. A ring reset alone clears the ring node, the core side of
the handshake and, at the top, the ring master. The switch keeps running on
its current route table and the mismatch counters keep their counts.

Tile ports
----------

Port ``p`` is 0 to 3. Port 0 faces the west neighbor, ports 1 and 2 serve the
local agents and port 3 faces the east neighbor.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx{p}_valid``
     - in
     - 1
     - core
     - A flit is presented on ``rx{p}_flit`` and is written at this edge.
   * - ``rx{p}_flit``
     - in
     - 66
     - core
     - Incoming flit.
   * - ``rx{p}_credit``
     - out
     - 1
     - core
     - One slot of input FIFO ``p`` has been freed (a pulse per slot).
   * - ``tx{p}_valid``
     - out
     - 1
     - core
     - A flit is sent on ``tx{p}_flit`` in this cycle.
   * - ``tx{p}_flit``
     - out
     - 66
     - core
     - Outgoing flit. It holds the last flit sent while ``tx{p}_valid`` is low,
       and is zero after a core reset until the first flit.
   * - ``tx{p}_credit``
     - in
     - 1
     - core
     - The receiver of output ``p`` has freed one slot.
   * - ``ring_in``
     - in
     - 48
     - ring
     - Ring frame from the previous node.
   * - ``ring_out``
     - out
     - 48
     - ring
     - Ring frame to the next node.
   * - ``tile_id``
     - in
     - 3
     - static
     - Tile number, 0 to 7, tied at the top.
   * - ``scrub_step``
     - in
     - 1
     - core
     - Pulse of one cycle that starts one scrub step.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Also forces every clock gate open.
   * - ``test_mode``
     - in
     - 1
     - static
     - Clocks the ring domain from ``clk_core`` for scan. The ring then runs
       on ``clk_core`` as it would on ``clk_ring``, and ``clk_ring`` is not
       used.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - core
     - Scan chains. ``scan_out`` is low in the RTL and is driven by the
       chains once scan is stitched.

All outputs except ``scan_out`` come straight from a majority voter of three
registers, one in each copy. No input reaches an output without a register.

Top ports
---------

Agent ``a`` is 00 to 15, always written with two digits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ag{a}_rx_valid``, ``ag{a}_rx_flit``
     - in
     - 1, 66
     - core
     - Flit from agent ``a`` into the fabric.
   * - ``ag{a}_rx_credit``
     - out
     - 1
     - core
     - One slot freed for agent ``a``'s next flit.
   * - ``ag{a}_tx_valid``, ``ag{a}_tx_flit``
     - out
     - 1, 66
     - core
     - Flit from the fabric to agent ``a``. The spine stage has no reset and
       loads the tile's ``tx{p}_flit`` at every edge, so ``ag{a}_tx_flit``
       follows it one edge later. It holds while ``ag{a}_tx_valid`` is low,
       and after a core reset it is zero, from one edge after the tile's,
       until the first flit.
   * - ``ag{a}_tx_credit``
     - in
     - 1
     - core
     - Agent ``a`` has freed one slot.
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - ring
     - Request handshake. A request is taken at a ring edge where both are
       high.
   * - ``host_req_write``, ``host_req_node``, ``host_req_addr``, ``host_req_wdata``
     - in
     - 1, 4, 8, 32
     - ring
     - Request fields, read when the request is taken.
   * - ``host_rsp_valid``
     - out
     - 1
     - ring
     - High for one ring cycle when a request ends.
   * - ``host_rsp_err``
     - out
     - 1
     - ring
     - The request ended with an error. Valid with ``host_rsp_valid``.
   * - ``host_rsp_rdata``
     - out
     - 32
     - ring
     - Read data of a read without error, else zero. Valid with
       ``host_rsp_valid``.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - as the tile
     - 1, 1, 16, 16
     - core
     - Scan, as at the tile, with 16 chains.

Agent ``2i`` is on port 1 of tile ``i`` and agent ``2i+1`` on port 2. Port 3
of tile ``i`` is linked to port 0 of tile ``i+1``, and port 3 of tile 7 to port
0 of tile 0. Every link between a tile and an agent or another tile passes one
spine stage in each direction: the flit, its valid bit and the returned credit
are each registered once, in three copies, and voted at the stage's output.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 65
     - head
   * - 64
     - tail
   * - 63:0
     - payload. In a head flit, ``payload[3:0]`` is the destination agent.

A packet is a head flit, any number of body flits and a tail flit. A flit with
both head and tail set is a packet of one flit. Body and tail flits follow
their head on the same link without any other packet's flit in between.

Link protocol
-------------

A sender holds one credit counter per link, zero after reset. It may send a
flit (``valid`` high for one cycle) only while it holds a credit, and spends
one credit for each flit. Each ``credit`` pulse gives one credit back. A
credit may be spent in the cycle in which its pulse arrives.

After leaving reset at edge R, a tile pulses ``rx{p}_credit`` on all four
ports in the five cycles after edges R+8 to R+12, which grants each sender
five credits (``FIFO_DEPTH``). A counter is 3 bits wide, so a receiver may
grant at most 7 credits.

A flit presented with ``rx{p}_valid`` is written into input FIFO ``p`` at that
edge. A write to a full FIFO breaks the protocol, and the flit is dropped.

Forwarding takes one cycle. A flit written at edge N can leave at edge N+1, at
the earliest: ``tx{q}_valid`` and ``tx{q}_flit`` then show it in the cycle
after edge N+1, and ``rx{p}_credit`` pulses in that same cycle. The latency
from input port register to output port register is therefore one cycle
without contention. At the top, a flit that ``ag{a}_rx_valid`` presents at
edge E shows on ``ag{b}_tx_valid`` after edge E+3 when both agents are on the
same tile. Each further tile adds three edges (a spine stage, a FIFO slot and
an output register).

The credit loop across one spine stage in each direction takes five cycles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - the sender's output register loads the flit
   * - 1
     - the spine stage loads it
   * - 2
     - the receiver writes it into its FIFO
   * - 3
     - the receiver forwards it and registers the credit
   * - 4
     - the spine stage loads the credit
   * - 5
     - the sender spends the credit on a new flit

A link therefore runs at one flit per cycle with five slots, at four fifths of
that with four and at three fifths with three.

Routing and arbitration
-----------------------

Each input FIFO offers its oldest flit. A head flit's output is
``route[payload[3:0]]``. A body or tail flit goes to the output that its
input holds locked. A body or tail flit at an input that holds no lock is
discarded: it is removed from the FIFO in that cycle, its credit is returned,
and nothing is sent.

Each output ``q`` is granted in every cycle to at most one input. An input
competes for ``q`` when its oldest flit is a head routed to ``q`` and ``q`` is
not locked, or when ``q`` is locked to it and it holds a flit. A flit can leave
only if the sender holds a credit for ``q``, counting a ``tx{q}_credit`` pulse
in the same cycle.

Among competing heads, the round-robin pointer of ``q`` picks the first input
at or after it, in the order 0, 1, 2, 3. After a head is granted, the pointer
moves to the input after the winner. The pointer is 0 after reset. An output
without a credit grants no input, and its pointer stays.

A head without tail locks ``q`` to its input. The lock is released in the
cycle in which the tail leaves, so a head of any input can leave on ``q`` in the
next cycle. A packet of one flit takes no lock.

Route table
-----------

The table has 16 entries of 2 bits, one for each destination agent, and
names an output port. After a core reset, tile ``t`` holds:

.. list-table::
   :header-rows: 1

   * - Destination agent ``d``
     - Output
   * - ``d = 2t``
     - 1
   * - ``d = 2t+1``
     - 2
   * - ``d/2 > t``
     - 3
   * - ``d/2 < t``
     - 0

Tile 7 sends agents 0 and 1 to port 3, and tile 0 sends agents 14 and 15 to
port 0. A packet crosses the link between tiles 7 and 0 only to end at the
tile on its far side, so the channel dependencies stay acyclic and every link
carries traffic.

A head that waits is looked up again in every cycle, so it follows a
rewritten entry from the cycle after the edge that ends the write.

A table is free of deadlock when its channel dependency graph has no cycle. A
change under traffic is allowed only where the union of the new table with
every table written since the fabric was last empty is free of deadlock, since
packets of each of them may still be in flight. Otherwise the change must wait
until the packets routed by the tables before the current one have arrived, or
the fabric must be drained first. Packets from one source to one destination
arrive in order only while that destination's route is unchanged, so a source
must stop sending to a destination whose route changes until its packets have
arrived. Every agent must accept every flit addressed to it, whatever it can
send itself, and a requester must reserve buffer space for the responses it has
asked for.

Ring frames
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 47:46
     - status
     - 0 idle, 1 request, 2 done, 3 error
   * - 45
     - write
     - 1 write, 0 read
   * - 44
     - parity
     - even parity: the XOR of bits 45:0 is zero
   * - 43:40
     - node
     - 0 to 7 tiles, 8 the top, 9 to 15 none
   * - 39:32
     - addr
     - register address
   * - 31:0
     - data
     - write data, or read data on return

An idle frame has status 0, the parity bit set and every other bit zero. Its
parity is therefore wrong on purpose, so that an upset of its status bits can
never pass as an answer to a read of node 0, address 0.

The ring runs from the master through tiles 0 to 7 and back to the master. A
tile registers ``ring_in`` and ``ring_out`` at its pins, so a frame that is not
for the tile passes it in two ring cycles, unchanged.

A tile takes a request frame whose node equals ``tile_id``. If its parity is
wrong, the tile does not act and forwards it at once with status error. Else
the tile holds the frame, sends idle frames in its place, makes the access in
the core domain and then forwards it with status done, or error if the access
failed. A read returns its data in the data field, and a write returns its
frame with the data field unchanged. The tile recomputes the parity of every
frame it forwards with status done. The answer leaves in the first idle slot
of the incoming ring. A second request for a tile that is still holding one is
forwarded at once with status error, and has no effect. The tile holds a
request until its handshake has returned to rest, which is up to two ring
cycles after the answer leaves (five in test mode), so a request in that window
is refused too.

The core side rechecks the parity of the held request before it acts. An
access fails, with no effect, when the parity is wrong, the core is in reset,
the address is not in the register map, or a write targets a read-only
register.

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 to 0x0F
     - ``ROUTE[d]``
     - read, write
     - see Route table
     - Output port of destination agent ``d`` in bits 1:0. Other bits are
       ignored on write and read as zero.
   * - 0x10, 0x11, 0x12
     - ``MISMATCH[k]``
     - read, write clears
     - 0
     - Mismatch count of copy ``k``, 16 bits, saturating at 0xFFFF. A write of
       any value clears it. An onset in the cycle of the clear is kept, so the
       count is then 1.
   * - 0x13
     - ``TILE_INFO``
     - read
     - ``tile_id`` in bits 2:0, ``FIFO_DEPTH`` (5) in bits 10:8, the design
       revision (2) in bits 15:12
     - Read only. Other bits read 0.

A write to a route entry takes effect at the edge that ends the access. A head
flit looked up in the same cycle still uses the old entry. The mismatch
counters are reset by the core reset.

The clear of ``MISMATCH[k]`` takes effect at the edge that ends the access,
the same edge as a route write. If the flag of copy ``k`` rises in that cycle,
the count becomes 1, whatever it was. A read and clear once an orbit therefore
loses no onset, even during a burst of upsets. An onset in the cycle before
the clear is counted and then cleared, and one in the cycle after counts 1.

Revisions
---------

``TILE_INFO`` bits 15:12 tell the tiles of one revision from another. Every
tile of a die has the same revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - Difference
   * - 2
     - 2.0 (base 2.0)
     - None at the ports or in the registers other than ``TILE_INFO`` bits
       15:12.
   * - 1
     - 1.3 and 1.4 (release 1.2 with ECO 1)
     - A clear and an onset of the same cycle leave ``MISMATCH[k]`` at 1.
   * - 0
     - 1.0 to 1.2
     - The clear won over an onset of the same cycle, and the onset was lost.
       ``TILE_INFO`` bits 15:12 read 0.

From revision 2 on, a revision can also be set by a metal-only fix, which
leaves everything else in the tile as it was. You can therefore tell such a
die only by ``TILE_INFO`` bits 15:12.

Top registers and host port
---------------------------

Node 8 is the top itself, served by the master through the same four-phase
handshake into the core domain as a tile's:

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Core reset
     - Description
   * - 0x00
     - ``SCRUB_INTERVAL``
     - read, write
     - 256
     - Core cycles between two scrub steps of the same tile, bits 15:0. Bits
       31:16 are ignored on write and read as zero.
   * - 0x01
     - ``SCRUB_ENABLE``
     - read, write
     - 1
     - Bit 0 enables the scrub steps. Bits 31:1 are ignored on write and read
       as zero.

A core reset restores both registers, and a ring reset keeps them.

While the scrub is enabled, the sequencer pulses ``scrub_step`` of tile ``i``
once each interval, at ``i * (SCRUB_INTERVAL / 8)`` cycles into it, so the tiles
are staggered. Another address of node 8 fails with an error.

The master keeps one request outstanding. ``host_req_ready`` is low while a
request is outstanding, while the ring is in reset, after a ring reset until a
marker frame (request, node 15, address 0xFF) has returned round the ring, and
after an answer from node 8 for up to two ring cycles (five in test mode),
while the handshake into the core domain returns to rest. After a tile's answer
it is high in the next cycle. A request to node 9 to 15 ends with an error,
with ``host_rsp_valid`` high in the ring cycle that follows the edge that takes
the request, and sends no frame. A request to nodes 0 to 7 sends a frame. The
master accepts a returning frame as the answer only if its status is done or
error and its node, address and write bit equal the outstanding request's, and
its parity is right. Other frames are dropped. An answer with status error ends
with ``host_rsp_err``. An answer whose parity was damaged on the way is
dropped, and its request ends by the timeout. A request that ends by the
timeout may still take effect at its tile later, so you must read back a
register after a timed-out write. A request that has no answer after 1024 ring
cycles ends with an error, and so does a marker, which is then sent again.

A request outstanding at a ring reset, or taken at the two ring edges before
the master's reset acts, ends without an answer, unless its answer leaves
before the master's reset acts, within two ring cycles of the fall of
``rst_ring_n``. Such an answer carries the request's right outcome. You must
reset the host with the ring, or take a ring reset as the end of its request.

Scrub and mismatch counters
---------------------------

Each ``scrub_step`` pulse sets a pending step at every input port. In the
first cycle in which the port has no incoming flit, the walker of each copy
looks for the next occupied FIFO entry at or after its scrub pointer, reads
that entry from all three copies and writes the vote back into every copy that
differs. The pointer then moves past that entry. An empty FIFO ends the step
with no write. A scrub write never meets an incoming write, and a flit that
leaves in the same cycle leaves with the value read before the write.

The head, tail and destination bits of each input's oldest flit are voted
across the copies before route lookup, so every copy routes the same way. Its
other bits are voted only at the output.

Each copy ``k`` raises a disagreement flag in every cycle in which any of its
voters' inputs from copy ``k`` differs from the vote. The voters of the reset
and request synchronizers are left out, because an asynchronous edge can be
sampled a cycle apart in the three copies. ``MISMATCH[k]`` counts the cycles in
which the flag of copy ``k`` rises from low to high, so an upset that persists
counts once.

Agents and link partners
------------------------

Every link partner, agents included, is reset by ``rst_core_n``. It may enter
reset earlier than the tile, and no later than 8 core cycles after the tile
enters it. It must present no flit and no credit pulse before the cycle after
edge R, because the tile and the spine stage ignore both until then, so it must
not leave reset before the first edge at which ``rst_core_n`` is sampled high.
It must leave reset no later than 8 core cycles after edge R. It then holds no
old flit or credit when the tile leaves reset, and is out of reset when the
tile's first credits reach it. A partner returns its own initial credits, at
most 7, from the first edge after it leaves reset. An agent reaches full rate
only if it spends a credit in the cycle in which it arrives, writes an arriving
flit into its buffer at that edge, and holds at least five slots.
``ag{a}_rx_credit`` leaves the top 549 ps before the agent's edge, as long as a
tile has for the same path.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several heads for one output in one cycle
     - The round-robin pointer decides, as above. Other inputs wait.
   * - A locked output and a new head for it
     - The head waits until the cycle after the tail leaves.
   * - A credit pulse and a send on one output in one cycle
     - Both count. The counter moves by +1 - 1.
   * - A ring write to ``ROUTE[d]`` and a lookup of ``d`` in its last cycle
     - The lookup uses the old entry.
   * - A ring write that clears ``MISMATCH[k]`` and a new count in one cycle
     - The count becomes 1. In revision 0 the clear won, and the count was
       lost.
   * - A scrub and an incoming flit on one port
     - The flit is written. The scrub waits for a cycle with no flit.
   * - A scrub and a dequeue of the same entry
     - The flit leaves with its value before the scrub.
   * - A ring access and a core reset
     - The access ends with error and no effect if the core side sees the
       core in reset. Else it completes.
   * - Upsets in two copies of one register in one cycle
     - Not masked. The voted value is wrong.
   * - Upsets in one copy of two registers
     - Masked. Each copy's counter counts the onset of its disagreement.
