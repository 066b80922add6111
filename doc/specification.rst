Sarmiento-XBAR specification
============================

Sarmiento-XBAR is the fabric of a radiation-tolerant payload processor. It
joins sixteen agents (compute clusters, memory and I/O ports) through eight
switch tiles placed along a central spine, in ASAP7 at 1.1 GHz. Each tile is a
4-port switch built three times in lockstep, with a majority voter on every
output and on the feedback of every state register. A single upset in one copy
is therefore masked at the outputs and is gone from the voted state one cycle
later. The tile is hardened once and placed eight times. The spine top holds a
pipeline stage on every link, the ring master and the scrub sequencer.

This page is the plan of both levels, with the power, cells and IR drop of
the built design set beside the planned figures. What you see at the ports
and registers, the flit and frame formats, the link protocol and the outcome
wherever requests meet are given in ``doc/interface.rst``, and are not
repeated here.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Contents
   * - Tile (hardened partition)
     - ``xbar_tile``
     - Three switch copies, their voters, the ring node, the mismatch counters
       and the synchronizers
   * - Spine top
     - ``xbar_top``
     - Eight tiles, a pipeline stage on each of the 24 links, the ring master
       and the scrub sequencer

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk_core``
     - 0.909 ns (1.1 GHz)
     - 10 ns (100 MHz scan shift on the same pin)
   * - ``clk_ring``
     - 5.0 ns (200 MHz), asynchronous to ``clk_core``
     - Replaced by ``clk_core`` through the test clock mux

Tile ports 0 and 3 face the west and east neighbors, and ports 1 and 2 serve
the two local agents. The eight tiles and their links form a ring, so every
tile port carries a link. Every link, between two tiles or between a tile and
an agent, passes one spine stage in each direction.

Switch copy and pipeline
------------------------

A copy contains one flop FIFO of ``FIFO_DEPTH`` slots for each input port, a
route table, one round-robin arbiter for each output with its wormhole lock and
credit counter, a 4x4 crossbar and an output register for each port. The three
copies run on the same clock edge with no skew between them.

The FIFO slots are the input port registers. An incoming flit is written
straight from the pin into the slot at the write pointer of every copy, with
no register in front. Route lookup, arbitration and the crossbar take one
cycle, and the output register is the output port register. A flit that meets
no contention therefore leaves one cycle after it is written, against the
specification's limit of five cycles for each tile crossed.

An output's wormhole lock is released in the cycle in which the tail leaves,
so that a new head can win the output in the next cycle and back-to-back
packets leave no bubble. A returned credit can be spent in the cycle in which
it arrives. This is the one path from an input pin into arbitration, and it
sets the tile's input budget (see Timing budgets).

The head, tail and destination bits of each input's oldest flit are voted
across the copies before the route lookup. Without this vote, an upset in the
destination of a head that waits for its output would make that copy's
arbiter request a different output, and the copy would drift in and out of
agreement at every arbitration boundary. With the vote, every copy routes the
same way, the upset shows as one unbroken disagreement at the output voter,
and it counts once. The other bits of the flit are voted only at the output.

A body or tail flit at an input that holds no lock is discarded, and its
credit is returned. Such a flit has lost its head, for example when a packet
was cut by a core reset. Discarding it keeps the input from blocking and keeps
the sender's credit count right.

Voters and voted feedback
-------------------------

Every outgoing beat (``tx{p}_valid`` and ``tx{p}_flit``) and every returned
credit (``rx{p}_credit``) is registered in each copy and voted by one majority
voter at the pin. This voter is in series with the three copies, and it bounds
the gain of the triplication. Section 5.6.1 (Theoretical Evaluation) of
"Run-time Redundancy Management of Processor Functional Units for
Mixed-Critical Scenarios" gives the reliability of such an arrangement as the
voter's reliability times that of the 2-of-3 copies. "Balancing Soft Error
Coverage with Lifetime Reliability in Redundantly Multithreaded Processors"
makes the same point in Section 2.1 (Soft Errors), where the structures outside
the sphere of replication need other protection, and in the series failure
model of Chapter 4 (Results). The output voter is therefore kept to one cell
per bit, placed at the pin with only the output buffer after it. A transient in
that cell that reaches the spine stage at its capture edge enters all three
copies there, and it is the one single event in a tile that is not masked.

Each state register is triplicated, and each copy computes its next state from
the majority of the three copies. This is the arrangement with triplicated
voters in Section 2.4.1 (N-Modular Redundancy) of "Run-time Redundancy
Management of Processor Functional Units for Mixed-Critical Scenarios", in
which a fault in one voter is also masked. The vote lies inside the one-cycle
feedback loop. Voted state is never clock-gated, so a copy hit by an upset
reloads the vote at the next edge. The voted state is:

- the FIFO read and write pointers,
- the wormhole locks and round-robin pointers,
- the credit counters,
- the route table,
- the scrub pointers and pending steps,
- the core side of the ring handshake and its held request,
- the reset and request synchronizers.

Synthesis keeps every copy module whose copies compute their next state from
the vote as a block of its own (``xbar_switch`` and ``xbar_ring_core_copy`` in
the tile, ``xbar_top_register_copy`` and ``xbar_top_scrub_copy`` at the top).
Flattened, the three copies' identical next-state logic would be built once,
and a transient in it would reach all three copies, pass the vote unseen and
count in no ``MISMATCH`` register. ``make copy-check`` holds each level's
synthesized netlist to this: no two copies of a register may share a
next-state driver that registers of their own copies feed.

FIFO data are not voted every cycle, because a vote in the feedback of every
slot bit would add 3,960 voters to a tile and their wiring across the copies.
An upset in one copy's slot is masked by the output voter when the flit
leaves. The scrub removes it from a flit that waits, before a second upset in
another copy can meet it.

Corresponding registers of different copies lie at least 3 um apart at both
levels, so that one particle strike cannot upset two copies of one bit.

Credit loop and FIFO depth
--------------------------

The credit loop of a link passes five registers: the sender's output register,
the spine stage, the receiver's FIFO slot, the receiver's credit register and
the spine stage of the return. The loop is therefore five cycles long (the
table in ``doc/interface.rst``, Link protocol, gives it edge by edge). A
sender that holds ``FIFO_DEPTH`` credits can send ``FIFO_DEPTH`` flits in each
loop, so the rate of a link is ``FIFO_DEPTH / 5`` of a flit per cycle.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Flit rate
     - Payload rate at 1.1 GHz
   * - 5
     - 1
     - 70.4 Gb/s
   * - 4
     - 4/5
     - 56.3 Gb/s
   * - 3
     - 3/5
     - 42.2 Gb/s

Full rate needs five slots, so ``FIFO_DEPTH`` is 5. Note that the
requirements' three-quarter rate at depth 3 implies a four-cycle loop, which
a link with one spine stage in each direction does not give. Each slot of depth
costs 792 flops in a tile (4 ports, 66 bits, 3 copies). The trial synthesis
records the cell count at depths 3, 4 and 5. If depth 5 is not the nearest to
the planned 27,000 cells, the planned size is corrected and the depth stays.

A credit counter is 3 bits wide. After a core reset, each receiver grants its
depth in credits, one a cycle, starting eight cycles after its reset ends. The
last initial credit arrives before the credit of the first forwarded flit
could.

An agent reaches full rate only if it meets the same loop. It must spend a
credit in the cycle in which the credit arrives, write an arriving flit on the
first edge and hold at least five slots. An agent that registers the credit
first closes the loop in six cycles and runs at five sixths of the rate.

Route table and reset routing
-----------------------------

The route table has 16 entries of 2 bits, one for each destination agent. A
core reset loads line routing from ``tile_id``. The tile's two agents go to
ports 1 and 2, agents of higher tiles to port 3 and agents of lower tiles to
port 0. Tile 7 sends agents 0 and 1 to port 3, and tile 0 sends agents 14 and
15 to port 0. Without these two exceptions the link between tiles 7 and 0 would
carry no traffic, and the power-virus run would leave both its directions and
their spine stages idle. With them, a packet crosses that link only to end at
the tile on its far side, so the channel dependencies stay acyclic and every
link carries traffic.

You can rewrite the table over the ring. A table is free of deadlock when its
channel dependency graph has no cycle. A change under traffic is allowed only
where the union of the new table with every table written since the fabric was
last empty is free of deadlock, because packets routed by each of them can be
in flight together. Otherwise the change must wait until the packets routed by
the tables before the current one have arrived. Three changes in a row, each
free of cycles in its union with the table before it, can still close a cycle
through packets of the first table that wait in a west input. Moving the cut
from the link between tiles 7 and 0 to the link between tiles 3 and 4 one tile
at a time, for example, passes a mixed table with a westward cycle of four
packets. For such a change you must drain the fabric first.

Every agent must accept each flit addressed to it, whatever it can send
itself, and a requester must reserve space for the responses it has asked
for. Without these rules two memories and two clusters at opposite ends can
stall, each memory's responses queued behind the other cluster's requests.

Scrub and upset monitoring
--------------------------

The scrub sequencer at the top pulses ``scrub_step`` into each tile once in
each interval that you set over the ring, staggered by tile so that no two
tiles scrub in the same cycle. On each step the walker of each copy scrubs the
next occupied entry of every input port, in the first cycle in which that port
has no incoming flit. It reads the entry from all three copies, votes it and
writes the vote back into each copy that differs. Empty entries are skipped,
because an entry is always written before it is read.

Each copy raises a disagreement flag in every cycle in which any of its inputs
to a voter differs from the vote. Its mismatch counter counts the cycles in
which that flag rises. An upset that persists, such as one in the destination
of a waiting head, is one unbroken disagreement and counts once. Two upsets in
one copy whose disagreements overlap in time also count once, so the count is a
lower bound on the upsets. The counters are monitors, outside the redundant
set, and you read and clear them over the ring. Counting a unit's detected
errors as a measure of its health follows Section 2.4.4 (Dependable Processor
Designs) and Section 3.5 (Design Space Exploration, under Units Health
Monitoring and Re-Adaptation when Degraded) of "Run-time Redundancy Management
of Processor Functional Units for Mixed-Critical Scenarios".

The voters of the asynchronous-input synchronizers vote but are left out of
mismatch detection. These are the synchronizers of the core reset, of the ring
reset into the core domain and of the handshake request. An asynchronous edge
reaches the three first-stage flops with up to 80 ps of skew between them, so
about 9% of edges (80 ps of the 909 ps period) are sampled one cycle apart in
one copy. Counting these would make every ring access look like upsets. Note
that a simulation with zero delays samples all three copies alike, so only the
structure of the monitor shows this exclusion.

Register ring and clock crossings
---------------------------------

The register ring runs on ``clk_ring`` from the master through tiles 0 to 7
and back to the master. Each tile registers ``ring_in`` and ``ring_out`` at its
pins, which keeps the ring's paths inside each level. Nodes 0 to 7 are the
tiles and node 8 is the top's own registers, served by the master. Requests to
nodes 9 to 15 end with an error at once, without a frame.

The master keeps one request outstanding and takes a returning frame as its
answer only if the frame's node, address and write bit match the request. An
upset that sets the status of an idle ring stage is then dropped instead of
being taken for the answer. A frame that does not return times out. After a
ring reset the master holds ``host_req_ready`` low until a marker frame has
come back round the ring, because a tile can leave ring reset a cycle after the
master and would clear the first frame.

A target tile holds its frame, makes the access in the core domain and then
forwards the frame with done or error. A node that sees bad parity does not
act and sets the error status. The parity travels with the held request and is
checked again in the core domain before a write, and the core-side request
registers are triplicated and voted. An upset in the held frame after the
first check therefore ends in an error instead of a wrong route in all three
copies.

Core-domain accesses cross through a four-phase level handshake with two-flop
synchronizers behind the ``xbar_sync2`` wrapper. The address and data are held
stable while the request is up, so they need no synchronizer. The paths that
cross between the two clocks are bounded by a maximum delay of one core period
and are not cut. The core side of the handshake is reset by the ring reset
through its own synchronizers, never by the core reset. A core reset that
cleared it in the middle of a read would complete the read with zero data and
no error. For the same reason the ring reset clears the core side's ack at
once but its held answer only once the request has fallen. The core side's
reset acts about three core edges after ``rst_ring_n`` falls, and the ring
node's or the master's up to three ring edges after it, and until then their
ack synchronizers can still show ack and take the held answer.

Resets
------

Each reset is asynchronous at the pin and enters each domain of each level
through a two-stage synchronizer. The synchronizers of the core reset are
triplicated and voted, so that one upset in one stage cannot reset a tile
alone. Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

A core reset alone clears the switch, its route table and the mismatch
counters, and loses every flit in flight. The ring node and an access in
progress are kept. An access that reaches the core side while the core is in
reset ends with the error status and has no effect. After the reset ends,
each receiver grants its initial credits as described above.

A ring reset alone clears the ring nodes, the core side of the handshake and
the master. The switch keeps running on its current route table, and the
counters keep their counts.

The core reset must be held low for at least 16 core cycles. Every link
partner, agents included, is reset by ``rst_core_n``. It may enter reset
earlier than the tile and no later than 8 core cycles after it, and it must
leave reset no earlier than the first edge at which the pin is sampled high and
no later than 8 core cycles after the tile leaves it at the second such edge
(edge R). The tile and the spine stage ignore
flits and credits until edge R, so a credit pulse that a partner presents
before the cycle after edge R is lost for good. The fabric and its agents are
one core reset domain, so no handshake on the links is needed. A four-cycle
minimum with a window only on the exit is not enough. An agent whose reset
arrives seven cycles late still runs on its old state while the tile is already
out of reset. It sends body flits without a head into the fresh FIFO and
returns old credits, so the tile holds seven credits for five slots. With 16
cycles and an entry window of 8, every partner is in reset together with the
tile, and it leaves reset before the tile's first credit reaches it.

Test and clock gating
---------------------

Every flop is a scan flop. In ``test_mode`` a clock mux behind the
``xbar_clock_mux`` wrapper clocks the ring domain from ``clk_core``, so that
every chain shifts at 100 MHz on the core clock pin. The ring domain keeps
chains of its own. The tile has 8 chains and the top 16.

Clock gates behind the ``xbar_clock_gate`` wrapper enable the FIFO slots and
the mismatch counters. Their enables include reset, so that a gated register
sees the edges of its synchronous reset, and ``scan_en`` forces them open.
Voted state is never gated, because a gated register would not reload the vote
and an upset in it would stay until a second upset in another copy changed
the value.

Floorplan
---------

Tile
~~~~

The tile's cell area is about 3,800 um2 (see Power and cells as built). At 52%
starting utilization it needs about 7,300 um2, and at an aspect ratio of 2.5 to
1 that is a rectangle of about 135 by 54 um. The crossbar is bound by wiring,
which sets the low utilization.

All link pins lie on the long edge that faces the spine, in the order port 0,
1, 2, 3 from the west end, and ``scrub_step`` lies on the same edge. That edge
holds 545 pins (136 for each port), about 250 nm apart on average along 135 um.
Ring, clock, reset, test and strap pins, 121 in all, lie on the opposite edge.
The pins sit on M5, and metals 1 to 6 carry the tile's signals and grid.

From the spine edge inward the tile holds these bands:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - Pin strip
     - about 4 um
     - Output voters, input and output buffers. No clock sinks.
   * - Copy 0, copy 1, copy 2
     - about 14 um each
     - A fence for each copy, with the FIFOs under their ports' pins, the
       crossbar and the output registers
   * - Back strip
     - about 4 um
     - Ring node, handshake, mismatch counters, reset synchronizers and clock
       entry

The bands fill about 50 um of the 54 um height, and the rest is margin. The
three copies' crossbars and read muxes converge on the voters in the pin strip.
The highest toggle density and the heaviest wiring meet there, and so do the
denser power straps and the clock buffers that drive the strip.

Top
~~~

Tiles 0 to 3 are placed west to east below a horizontal spine, at R0. Tiles 4
to 7 are placed east to west above it, at R180. A tile's port 3 then faces the
next tile's port 0 across a channel of at most 10 um, and the links between
tiles 3 and 4 and between tiles 7 and 0 cross the spine at its east and west
ends. Along the spine, the link pins lie in this order:

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Pins from west to east
   * - Above the spine
     - R180
     - tile 7 ports 3 to 0, tile 6, tile 5, tile 4 ports 3 to 0
   * - Below the spine
     - R0
     - tile 0 ports 0 to 3, tile 1, tile 2, tile 3 ports 0 to 3

One pin order in the tile therefore serves both rows, and one abstract serves
all eight placements.

The spine is about 20 um high. It holds the three copies of each stage in
sub-bands and their voters beside the tile pins. Agent pins lie on the die edge
behind their tile and reach the spine over the tile on M7, which the tile
leaves free. Clock, reset, host and test pins enter at the west end, where the
ring master and the scrub sequencer sit.

The die is about 590 by 144 um. The width is four tiles of 135 um and three
channels of 10 um (570 um), with about 10 um at each end for the links that
cross the spine there. The height is two tile rows of 54 um and the spine of
20 um (128 um), with about 16 um left for the gaps between the tile rows and
the spine and the margin at the die edge.

Power grid and IR drop
----------------------

The tile grid has M2 rails and M5 and M6 straps, with its supply pins on M6.
The straps are denser over the pin strip. In its own rows (the spine, the edge
strips and the west end) the top has M2 rails, M5 straps on a 2.7 um pitch and
M6 straps on a 5.4 um pitch. Above them it has M7 straps onto the tiles' M6
and over the spine, and an M8 and M9 mesh of at most 2.4 ohms a square for
each net. Bumps of 16 um sit on a 50 um pitch over the die, alternating VDD and
VSS. In sign-off each rail is fed only at the M9 points under its own bumps'
pads.

The top's M5 pitch was halved from the tile's 5.4 um when power came to be
measured over the streaming cycles. With 5.4 um the spine's rails between the
straps took the top's drop to 1.60% on VDD and 1.64% on VSS on the layout of
top-route-10, over its 1.6% limit (``runs/xbar_top-layout.rst``, Power over
the streaming cycles).

Power and IR drop are taken over the 2,000 cycles in which the ``workload`` run
streams the power virus. Both testbenches print the start and end of these
cycles (``virus_start_ns`` and ``virus_end_ns``), and the ``[power]`` window of
``signoff/xbar_tile.toml`` and ``signoff/xbar_top.toml`` reads them. In
tile-route-8 the window runs from 95.34 to 1,911.34 ns, and in top-route-13
from 145.28 to 1,961.28 ns. Up to tile-route-7 and top-route-10 the figures
were averages over the whole run, which also holds the reset, the fill and
drain of the links and, at the top, about 3,000 core cycles of counter reads
over the ring. Over the whole run every link flit bit toggled only 0.927 times
a cycle in tile-route-7 and 0.435 times a cycle in top-route-10, against once a
cycle while the virus streams. The earlier 31.0 mW of the tile and 291.9 mW of
the die therefore understated the power virus, and the window was changed so
that power and drop are those of the virus itself.

The power below is the sign-off's, at TT over that window, with each tile
counted in the top at its own run's power:

.. list-table::
   :header-rows: 1

   * - Consumer
     - Plan
     - Measured
     - Run
   * - Each tile
     - 16 mW
     - 32.85 mW
     - tile-route-8
   * - Eight tiles
     - 128 mW
     - 262.8 mW
     - tile-route-8 in top-route-13
   * - Spine (the top's own cells)
     - 65 mW
     - 76.5 mW
     - top-route-13
   * - Die
     - about 195 mW (2.3 W/mm2)
     - 339.3 mW (3.9 W/mm2 over 0.088 mm2)
     - top-route-13

The die has room for about 36 bumps (12 by 3), 18 of them VDD. At 0.7 V the
die draws about 485 mA (top-route-13), about 27 mA for each VDD bump. The plan
assumed 280 mA and 15 mA. Where the plan went wrong is shown in Power and
cells as built.

The static drops of the two levels add, so the 3% limit of each rail is shared
out. Static drop scales with current, and the sign-off runs at the
power-virus power, so each share is divided by 1.25 for the sign-off limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 times power-virus power
     - Sign-off limit at power-virus power
   * - Tile
     - 1.0%
     - 0.8%
   * - Top
     - 2.0%
     - 1.6%
   * - Sum
     - 3.0%
     - 2.4%

The top gets the larger share because it carries the current of the whole die
through the bumps and the mesh, while a tile's current reaches the M7 straps
over a few micrometres of M5 and M6. Each VDD bump serves about 4,700 um2, the
area of a disc of radius :math:`R` = 39 um. A mesh of :math:`R_s` ohms a square
that carries the bump's current :math:`I` from that disc into a feed of radius
:math:`r` drops about :math:`R_s I (\ln(R/r) - 1/2) / 2\pi`. With the feed
spread under a 16 um pad (:math:`r` of about 9 um), 2.4 ohms a square and 15
mA, the mesh drops about 5.7 mV, or 0.8% of 0.7 V. With one feed point of about
1 um it would drop more than 2.5%, beyond the top's whole share. The fed pads
therefore leave about 0.8% of the top's share for the M7 straps, the vias down
to the tiles' M6 and the spine's rails, where 65 mW is drawn in a strip 20 um
high. At the measured 27 mA a bump (top-route-13) the same estimate gives about
10.2 mV (1.5%) for the mesh alone.

The sign-off IR check measured these drops. The drop is linear in the
current, so the figures at 1.25 times are the measured ones scaled by 1.25:

.. list-table::
   :header-rows: 1

   * - Level
     - At power-virus power (sign-off limit)
     - At 1.25 times (share)
     - Run
   * - Tile
     - 0.57% VDD, 0.50% VSS (0.8%)
     - 0.71% VDD, 0.63% VSS (1.0%)
     - tile-route-8
   * - Top
     - 1.53% VDD, 1.57% VSS (1.6%)
     - 1.92% VDD, 1.96% VSS (2.0%)
     - top-route-13

In release 1.2 (tile-route-12 and top-route-17), with less power in the
tile and the top's own cells, the tile drops 0.57% on VDD and 0.53% on VSS
(0.72% and 0.66% at 1.25 times), and the top 1.41% and 1.42% (1.76% and
1.78% at 1.25 times). The grid is the same as in release 1.1.

IR maps at 1.25 times power-virus power are made before and after each change
to the grid, and the setup slack must not fall between them.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - Setup corner
     - SS, 0.63 V, 100 C
     - The specification's
   * - Hold corners
     - SS and FF
     - The specification's
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
     - The specification's
   * - On-chip variation
     - 5%
     - The specification's
   * - Tile link input and output delay, maximum
     - 360 ps
     - Against the mean clock arrival at the port registers, with the spine
       flops adjacent. The 360 ps cover the spine flop, its voter and the
       channel, and leave the tile 549 ps for a credit into arbitration.
   * - Tile link input delay, minimum
     - 0 ps
     - The spine stage's own clock-to-output and vote at FF (50 ps) less the
       50 ps skew budget from tile to spine
   * - Tile link output delay, minimum
     - -50 ps
     - The 50 ps skew budget from tile to spine
   * - Ring ports, both levels
     - 2.2 ns in and out
     - ``ring_in`` and ``ring_out`` are registered at the pins, so the path
       between two tiles stays inside one ring period when timed flat
   * - Top agent ports
     - 360 ps in and out
     - The agents' link flops are adjacent to the pins
   * - ``ag{a}_rx_credit``
     - 549 ps output delay
     - The agent has as long as a tile to spend a credit in its arrival cycle
       (909 ps less 360 ps)
   * - Host port
     - 2.2 ns in and out
     - On ``clk_ring``, as the ring ports
   * - Ports in ``shift``
     - 2.0 ns in and out
     - Against the 10 ns shift clock
   * - Paths between ``clk_core`` and ``clk_ring``
     - 909 ps maximum delay
     - Through synchronizers, bounded to one core period and not cut
   * - Clock skew in a tile
     - 80 ps
     - The specification's
   * - Clock skew from a tile's port registers to the spine flops
     - 100 ps
     - The specification's, for both clocks
   * - Skew budget from a tile's port registers to the spine flops
     - 50 ps
     - The skew that the top's clock tree is built to and that the flat skew
       check holds (``make clock-skew-xbar_top``). The tile's minimum link
       budgets derive from it. Release 1.1 measured 39.8 ps at SS and 32.3 ps
       at FF (top-route-14).
   * - SLVT cells
     - at most 32% of the cells
     - The specification's

The two longest paths are the credit return into arbitration and the voted
state loop, and both must close in one cycle. The loop runs from the voted
FIFO pointer through the read mux, route lookup, arbiter, grant fan-out and
crossbar. A first estimate at SS puts it at about 700 ps in LVT and about 940
ps in RVT, against about 878 ps required. Both levels are therefore mapped to
LVT first, so that flops and clock buffers are LVT, and SLVT serves only
repair. The top's link stages hold no such loop: after the hold trim, each
link-stage flop whose paths keep at least 200 ps of setup slack at SS with
the slower cell takes the RVT flop of the same footprint, for power (Power
recovery at the top, below).

Power and cells as built
------------------------

The plan's figures were estimates. The measured figures below come from the
routed tile of run tile-route-8 and the routed top of run top-route-13, from
the sign-off power check's power of each cell over the streaming cycles of the
power virus (see Power grid and IR drop) and from the final netlists. The
figures of tile-route-7 and top-route-10 that stood here before were averages
over the whole ``workload`` run and are not repeated. ``make power-breakdown``
groups the cells by instance name (``scripts/power_breakdown.py``) and writes
its tables to ``build/checks/power``, so you can make them again after a new
run.

The tables and figures of this section below the next table are those of
release 1.0. Release 1.1 moved the tile's rows one row up from its bottom
edge and gave the top's repair behind the clock tree a setup margin of 50 ps,
and its totals are these (tile-route-9 and top-route-14, by the same
breakdown). Release 1.2 cut the hold and repair buffers at their causes, and
its figures stand in Release 1.2 at the end of this section.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile, 1.0
     - Tile, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Cells after layout (the top's own)
     - 34,086
     - 32,932
     - 35,496
     - 34,015
   * - Hold buffers
     - 3,464
     - 2,360
     - 3,676
     - 1,886
   * - Hold buffers at the ports (the tile's link and other ports, the top's
       agent and host inputs)
     - 2,290
     - 1,794
     - 2,872
     - 1,416
   * - Hold buffers on scan hops
     - 999
     - 526
     - 752
     - 466
   * - Repair buffers
     -
     -
     - 11,149
     - 11,416
   * - Power over the streaming cycles at TT
     - 32.85 mW
     - 32.49 mW
     - 339.3 mW
     - 335.9 mW, of which the tiles 259.9 mW

Why the tile's new placement needs 1,104 fewer hold buffers, and why the
top's repair with a setup margin needs 1,790 fewer, was not traced.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
     - Run
   * - Tile cells, synthesis
     - about 20,400, of which 3,960 FIFO flops
     - 27,446, of which 3,960 FIFO flops
     - tile-route-8
   * - Tile cells with clock tree, hold and repair buffers
     - about 24,000
     - 34,086
     - tile-route-8
   * - Tile cell area
     - about 3,800 um2
     - 3,958 um2 at synthesis, 4,989.2 um2 routed
     - tile-route-8
   * - Tile outline
     - about 135 by 54 um
     - 137.54 by 55.01 um (7,566 um2)
     - tile-route-8
   * - Top's own cells, synthesis
     - about 17,000, of which 13,056 stage flops and voters
     - 18,067, of which 9,792 stage flops and 3,274 majority cells
     - top-route-13
   * - Top's own cells after layout
     -
     - 35,496
     - top-route-13

The requirements plan 27,000 cells for a tile and 14,000 for the top's own.
The sign-off ceilings of 54,000 and 28,000 are on the synthesis counts.

Tile power
~~~~~~~~~~

.. list-table:: Tile, run tile-route-8, power-virus streaming cycles at TT
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share of power
   * - Clock tree buffers, clock gates and test clock mux
     - 256
     - 1.53
     - 4.7%
   * - Registers, FIFO slots
     - 3,960
     - 5.00
     - 15.2%
   * - Registers, output ports
     - 804
     - 2.88
     - 8.8%
   * - Registers, other state
     - 1,103
     - 1.38
     - 4.2%
   * - Output voters
     - 2,093
     - 1.99
     - 6.1%
   * - Feedback voters (majority cells in the copies)
     - 479
     - 0.38
     - 1.2%
   * - FIFO, route, arbiter and crossbar logic of the copies
     - 18,434
     - 15.69
     - 47.8%
   * - Hold buffers
     - 3,464
     - 2.56
     - 7.8%
   * - Pin buffers
     - 644
     - 1.31
     - 4.0%
   * - Ring node, handshake, counters and synchronizers
     - 515
     - 0.00
     - 0.0%
   * - Scan enable tree
     - 238
     - 0.00
     - 0.0%
   * - Other logic and repair buffers between the copies
     - 2,096
     - 0.13
     - 0.4%
   * - Total
     - 34,086
     - 32.85
     - 100%

The power of a register includes that of its clock pin, and the clock tree
row holds only the buffers, the 63 clock gates and the mux. That row equals
the sign-off's own clock figure (1.53 mW). Synthesis merged feedback votes
into the copies' logic where it could, so only the votes that stayed
majority cells are counted as feedback voters, and the rest fall in the
logic row. The ring, the counters and the scan enable tree are idle in the
streaming cycles.

The plan's 16 mW assumed about 24,000 cells, or 0.67 uW a cell. The tile has
34,086 cells and draws 0.96 uW a cell. The plan went wrong in three places:

- The power virus toggles every flit bit in every cycle in all three copies.
  The copies' read muxes, route lookup, arbiters and crossbar draw 15.7 mW on
  their own, about the whole planned tile.
- Synthesis gave 27,446 cells against 20,400. The scrub's read, vote and
  write-back in each copy cost about 5,200 cells, and the kit's flops, which
  have only an inverted output, add an inverter on most voted bits
  (``runs/xbar_tile-synthesis.rst``).
- The plan counted about 3,600 cells for the clock tree and the hold buffers.
  The layout added 3,464 hold buffers and 644 pin buffers on top of the clock
  tree, and with the output voters these draw 5.9 mW.

Top power
~~~~~~~~~

.. list-table:: Top, run top-route-13, power-virus streaming cycles at TT
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share of power
   * - Tiles, each at tile-route-8's 32.85 mW
     - 8
     - 262.76
     - 77.5%
   * - Spine stage registers
     - 9,792
     - 34.19
     - 10.1%
   * - Voters (majority cells, nearly all in the spine stages)
     - 3,274
     - 4.83
     - 1.4%
   * - Clock tree buffers and test clock mux
     - 279
     - 4.79
     - 1.4%
   * - Other registers (ring master, scrub sequencer, top registers,
       synchronizers)
     - 455
     - 0.43
     - 0.1%
   * - Other cells of the ring master, scrub sequencer, top registers and
       synchronizers
     - 25
     - 0.00
     - 0.0%
   * - Hold buffers
     - 3,676
     - 3.22
     - 0.9%
   * - Repair buffers (slew, length and setup)
     - 11,149
     - 23.74
     - 7.0%
   * - Pin buffers
     - 1,908
     - 3.06
     - 0.9%
   * - Scan enable tree
     - 409
     - 0.01
     - 0.0%
   * - Other logic
     - 4,529
     - 2.23
     - 0.7%
   * - Total
     - 35,496 own cells and 8 tiles
     - 339.26
     - 100%

The top of top-route-13 is placed around the tiles of tile-route-8 on the
grid with 2.7 um M5 straps, and its placement anneals for wire length and
timing alone, without the routability aim (``runs/grid-before-after.rst``,
Fix). Its own cells grew from 18,067 at synthesis to 35,496 after layout.
Nearly all of the 17,429 new cells are buffers: 11,149 repair buffers on the
long links and agent wires, 3,676 hold buffers, 1,908 pin buffers, 409 in the
scan enable tree and 279 in the clock tree.

The spine draws 76.5 mW against the planned 65 mW. Of this, 34.2 mW is in the
stage registers, which are never gated, and 23.7 mW in the repair buffers. On
the layout of top-route-10 the spine drew 43.8 mW over the whole run and
76.6 mW over the streaming cycles (``runs/xbar_top-layout.rst``, Power over the
streaming cycles). The die draws 339.3 mW against the planned 195 mW, mostly
because each tile draws twice its plan.

Hold buffers
~~~~~~~~~~~~

The routed tile of tile-route-8 holds 3,464 hold buffers (10.2% of its cells)
in 1,837 chains. The breakdown traces each chain back through logic to the
ports and registers that start it, and forward to the register pins and ports
it ends on:

.. list-table:: Hold buffers of the tile, run tile-route-8
   :header-rows: 1

   * - Cause
     - Start
     - End
     - Hold buffers
     - Share
   * - Minimum input delay of the link inputs (-50 ps)
     - Link, strap, ring and scrub inputs, some joined with scrub data from
       registers
     - D pins of the FIFO slots and state, 9 clock gate enables
     - 1,446
     - 41.7%
   * - Minimum output delay of the link outputs (-100 ps)
     - Output registers through the output voters
     - Output ports
     - 844
     - 24.4%
   * - Scan shift within a band
     - Register
     - SI pin of the next register of its chain
     - 948
     - 27.4%
   * - Scan shift from ``scan_in`` or between bands
     - ``scan_in`` (39), register of another band (12)
     - SI pin
     - 51
     - 1.5%
   * - Register to register within a band
     - Register
     - D pin
     - 153
     - 4.4%
   * - Voted feedback between copies
     - Register of another copy
     - D pin
     - 21
     - 0.6%
   * - Scan enable in ``shift``
     - ``scan_en``
     - SE pin
     - 1
     - 0.03%

The minimum budgets at the ports drive 2,290 of the hold buffers (66%), and the
direct Q-to-SI hops of the scan chains another 999 (29%). A scan hop has no
logic between its two flops, so the clock-to-output delay at FF alone must
cover the hold time, the 8 ps of uncertainty, the repair's aim of 7 ps past
zero and any skew between the two flops. The skew between the copies' bands
costs little, as only 12 buffers on scan hops and 21 on voted feedback paths
cross bands. The buffer on ``scan_en`` is new in tile-route-8. It appeared
because ``scan_en`` is now timed in ``shift`` at both levels, with a minimum
input delay of 0, where before neither sign-off nor repair timed it
(``runs/constraints-review.rst``, scan_en in shift). Of the buffers, 937 stand
in the FIFO fences, 820 in the copies' other fences, 116 in the back strip and
1,591 outside every fence, 1,285 of those in the pin strip beside the ports
they serve.

The top's 3,676 hold buffers (10.4% of its own cells, 1,692 chains) in
top-route-13 have much the same causes. Of them, 2,872 (78.1%) lie between the
agent and host inputs, whose minimum input delay is 0 from the mean clock
arrival, and the D pins of the spine stages and the spine control. Another
752 (20.5%) serve scan hops (661 within a band, 82 from ``scan_in`` and 9
between bands), 45 lie between registers and output ports, where top-route-10
had none, and 7 serve paths between registers.

Release 1.2
~~~~~~~~~~~

Release 1.1 left three changes untried: the tile's link budgets from the
measured skew, the agent inputs' minimum delay from the agents' own
clock-to-output, and the scan hops. Release 1.2 made the first and the
third, and one more at the top's repair buffers, and kept the RTL, the
testbench and every target of the requirements. The second stays open
(below). ``runs/power-recovery.rst`` records each attempt with its
figures. The figures here are from the whole sign-off of tile-route-12 and
top-route-17 and from ``make power-breakdown`` on them.

.. list-table:: Release 1.2 against release 1.1 by cause
   :header-rows: 1

   * - Cause
     - Change
     - Release 1.1
     - Release 1.2
   * - Minimum budgets of the tile's link ports
     - Derived from a 50 ps skew budget from a tile's port registers to the
       spine flops instead of the 100 ps limit (input 0 ps, output -50 ps),
       and the top's flat skew check holds that budget
     - 1,794 hold buffers at the tile's ports
     - 76
   * - Scan hops of the tile
     - The kit's delay cells freed for hold repair, and each run of linked
       scan flops reordered by leaf clock net after the tree
     - 526 hold buffers
     - 197 (184 on hops between flops, 13 from ``scan_in``)
   * - Scan hops of the top
     - The same
     - 466 hold buffers
     - 113 (81 on hops between flops, 32 from ``scan_in``)
   * - Repair buffers of the top
     - The router's cures against switching neighbours, which no limit asks
       for, set off; the port budgets read again from the mean arrival on
       the global routes
     - 11,432 repair cells
     - 1,074
   * - Agent and host inputs of the top
     - Not changed: the locked limits give these ports a minimum input
       delay of 0, and sign-off refuses a larger minimum in the SDC
     - 1,416 hold buffers
     - 3,244 (3,208 on agent inputs, 36 on host inputs)

.. list-table:: Release 1.2, totals
   :header-rows: 1

   * - Item
     - Tile, 1.1
     - Tile, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Cells after layout (the top's own)
     - 32,932
     - 30,751
     - 34,015
     - 25,732
   * - Hold buffers
     - 2,360
     - 278
     - 1,886
     - 3,578
   * - Repair cells
     -
     -
     - 11,432
     - 1,074
   * - Power over the streaming cycles at TT
     - 32.49 mW
     - 30.32 mW
     - 335.9 mW
     - 300.2 mW, of which the tiles 242.5 mW
   * - Top drop at 1.25 times power, VDD and VSS
     -
     -
     - 1.92%, 1.95%
     - 1.76%, 1.78%

The die draws 10.6% less than in release 1.1, each tile 6.7% less and the top's
own cells 24% less (57.7 mW against 76.0 mW). The tile's hold buffers fell by
88%. The top's drop lies 0.24 points below its 2.0% share on VDD and 0.22
points on VSS at 1.25 times power.

The tile's link budgets assume at most 50 ps of skew between a tile's port
registers and the spine flops. ``make clock-skew-xbar_top`` measures that
skew flat in every placement of the tile and fails above 50 ps. In
top-route-17 it measured 28.1 ps at SS, 25.3 ps at FF.

These stay open:

- The agent and host inputs keep a minimum input delay of 0 from the mean
  clock arrival, so the top still pads them with hold buffers
  (3,244). An agent's flop and output buffer give about 39 ps at FF
  (``SDFHx1``, about 31 ps of clock-to-output, and about 8 ps of buffer),
  but the locked limits give these ports a minimum of 0, and sign-off's
  port check refuses an SDC minimum above it. The padding also goes past
  the need: timed on sign-off's FF netlist, extraction and constraints,
  these paths have a median hold slack of +46.6 ps (least +12.0 ps). The repair behind the tree leaves part of a
  delay cell to spare, the estimates gain slack from there to the routed
  layout, and the flow's sessions with both corners loaded measure the
  input delays from an earlier reference register than a session with one
  corner (``runs/power-recovery.rst``, Hold at the top's agent inputs).
- The spine stage registers are never gated and draw about 34 mW over the
  streaming cycles, as before.

ECO 1 and release 1.3
---------------------

Release 1.3 is release 1.2 with ECO 1 on the tile. The ECO keeps a mismatch
onset that meets a clear of its counter in one cycle, so the count is then 1,
and makes ``TILE_INFO`` bits 15:12 read the design revision, 1
(``doc/interface.rst``, Tile registers and Revisions). In releases 1.0 to 1.2
the clear won and the onset was lost, and those bits read 0. The top's RTL
and layout do not change.

The ECO is a stage on release 1.2's routed tile (``flow/eco1.mk``,
``runs/eco1.rst``). Six registers change their next state: bit 0 of each
copy's mismatch counter and bit 12 of each copy's read data. The stage copies
their next-state cones from the patched RTL's synthesis into the routed
database, down to nets that the database already has and that a proof finds
equal, sweeps the gates left dead, places and sizes the new cells alone and
routes the changed nets again. The top's released layout is merged around the
ECO'd tile's GDS and timed on the tile's new views.

The ECO has targets of its own, as goals in ``signoff/xbar_tile_eco1.toml``:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - ECO 1 (tile-eco1-1)
   * - Cells added
     - at most 188, twice the 94 cells of the copied cones, so that every
       copied gate may take one buffer
     - 127
   * - Start cells moved
     - none
     - none
   * - Start cells removed
     - only the gates of the old cones, listed with their reason
     - 6
   * - Worst setup at SS and hold at FF of each path group, both modes
     - any loss explained
     - hold within 0.1 ps; setup loses 7.8 ps on the input paths and 15.9 ps
       on the core-to-ring crossings, explained in ``runs/eco1.rst``

Release 1.3 is commit c1b7c0b. It was built in a clean clone by ``make signoff
FLOW_THREADS=8``, with ``--record`` at both levels, and ``make handoff``
followed in the same clone. The ECO'd tile (layout tile-eco1-1, sign-off
tile-eco1-2) gave SIGNOFF PASS. ECO 1 leaves the top's layout exactly as
released: ``make eco1-top-frozen`` finds the top's DEF equal to release 1.2's,
byte for byte, and refuses a copy with one cell moved. The top's configuration
therefore has no frozen table, since there is no change for sign-off to judge.
Its whole sign-off on the layouts of that clean build, with the configuration
as it now stands (run top-eco1-3), gave SIGNOFF PASS with 29 checks, and its
figures equal those recorded in ``runs/signoff.csv``.

.. list-table:: Sign-off, release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Tile, 1.2
     - Tile, 1.3
     - Top, 1.2
     - Top, 1.3
   * - Setup at SS, func
     - +35.7 ps
     - +31.9 ps
     - +154.0 ps
     - +154.0 ps
   * - Setup at SS, shift
     - +605.2 ps
     - +604.5 ps
     - +296.4 ps
     - +295.6 ps
   * - Hold at FF, both modes
     - +7.2 ps
     - +7.2 ps
     - +7.6 ps
     - +7.6 ps
   * - Clock skew
     - 21.4 ps
     - 23.1 ps
     - 20.2 ps
     - 20.2 ps
   * - Power over the streaming cycles at TT
     - 30.32 mW
     - 30.33 mW
     - 300.2 mW
     - 300.3 mW
   * - Drop at 1.25 times power, VDD and VSS
     - 0.72%, 0.66%
     - 0.72%, 0.66%
     - 1.76%, 1.78%
     - 1.76%, 1.78%
   * - Cells after layout (the top's own)
     - 30,751
     - 30,872
     - 25,732
     - 25,732

The tile's skew rose by 1.7 ps because the router moved the wires of three
clock nets beside the new cells. The tree's cells, places and sinks are
unchanged.

Hold trim and release 1.4
-------------------------

Release 1.4 is release 1.3 with the top's agent-input hold padding trimmed
on its routed layout. The agent and host inputs keep the locked minimum input
delay of 0, and the top keeps the 3,244 hold cells that only these inputs
reach in release 1.3 (``HB1xp67`` 2,332, ``HB2xp67`` 843, ``HB3xp67`` 59,
``HB4xp67`` 10, in 1,271 chains). Most of these paths hold far more slack
than they need, so the trim removes a hold cell, or gives it a smaller delay
cell, wherever the path keeps a stated margin. The stage runs on the top's
routed release database (``flow/trim.mk``, ``flow/trim/``) and is described
with its results in ``runs/hold-trim.rst``.

The trim decides in four timing sessions of the router, one mode at one
corner each, as sign-off times them: func and shift at FF and at SS, on the
router's own extraction. Each removal is made in all four sessions and the
changed net is timed again before the next one is judged. A removal or a
resize stands only if every load of the changed net keeps the margin of its
session and the session's worst setup slack of the release, or is no worse
than before. The router estimates the wires of a changed net until it is
routed, so a decision keeps 3 ps more than the margin. Once the changed nets
are routed and extracted, every load of a changed net must keep the margin
itself. Where one does not, the stage decides again from the release, and
every edited hold cell joined to that load through hold cells takes what the
load lacked, plus 1 ps, as an extra margin of its own, so that the chain
keeps one cell more rather than all of them. Where a load falls below the
setup floor instead, the cells joined to it are kept as they are.

The margin of each session is the largest amount by which that session reads
more hold slack than sign-off on release 1.3's layout, over the 3,406
endpoints that the agent and host inputs reach (sign-off run top-eco1-2),
plus the constraints' hold uncertainty of 8 ps, rounded up to 0.5 ps:

.. list-table:: Router's session less sign-off, hold slack (ps)
   :header-rows: 1

   * - Session
     - Least
     - Median
     - 9 in 10 below
     - Most
     - Margin
   * - func, FF
     - -7.1
     - +1.1
     - +2.5
     - +6.5
     - 14.5
   * - func, SS
     - -12.7
     - +1.9
     - +4.1
     - +14.1
     - 22.5
   * - shift, FF
     - -4.8
     - +2.4
     - +4.0
     - +10.4
     - 18.5
   * - shift, SS
     - -10.4
     - +1.8
     - +4.0
     - +16.4
     - 24.5

The largest differences lie on the ring master's ``ring_out`` flops and on a
few stage flops of tile 7's port 2. A path that the trim leaves at its margin
therefore reads at least the hold uncertainty above zero at sign-off, if no
path differs by more than it did in the release.

The count of removed and resized cells was stated before the first run of
the stage, from a model of the release's figures (``make trim-expect``). In
the four sessions the slack through each of the 3,244 cells and each cell's
own delay are:

.. list-table:: Hold slack through each cell, release 1.3 (ps)
   :header-rows: 1

   * - Session
     - Least
     - 1 in 10 below
     - Median
     - 9 in 10 below
     - Most
   * - func, FF
     - +11.3
     - +26.5
     - +50.7
     - +57.2
     - +68.7
   * - shift, FF
     - +11.2
     - +26.3
     - +50.6
     - +57.1
     - +68.6
   * - func, SS
     - +41.0
     - +69.1
     - +138.7
     - +153.7
     - +175.4
   * - shift, SS
     - +40.7
     - +68.8
     - +138.3
     - +153.3
     - +175.1

The median delay of a cell is 13.4 ps (``HB1xp67``), 35.5 ps (``HB2xp67``),
42.4 ps and 52.4 ps at FF, and 29.1, 76.0, 87.4 and 111.4 ps at SS. The
chains hold 1 to 6 cells (484, 119, 173, 476, 15 and 4 chains). The model
takes the cheapest cells first and removes a cell where the slack through it,
less its own delay, less the delay already taken from its chain and less an
allowance for the flop's hold time, keeps the margin in all four sessions.
Removing a delay cell sharpens the edge at the flop, and one such removal on
the release raised the flop's hold time by 8.2 ps. With half of that as the
allowance the model gives the expected count, and with all of it the floor:

.. list-table:: Stated count of the trim
   :header-rows: 1

   * - Allowance
     - Removed
     - Resized
     - Hold cells left
   * - 4.1 ps, expected
     - 1,207
     - 33
     - 2,037
   * - 8.2 ps, floor
     - 964
     - 17
     - 2,280

The trim's own targets stand as goals in ``signoff/xbar_top_trim.toml``, not
in the lock:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
   * - Hold cells on the agent-input paths
     - at most 2,162, two thirds of release 1.3's 3,244
   * - Cells removed and resized
     - at least 981, the floor above
   * - Start cells moved
     - none
   * - Worst hold at FF and SS and worst setup at SS, both modes
     - no path group below zero, setup no lower than release 1.3's (+154.0 ps
       func, +295.6 ps shift)
   * - Die power over the workload's streaming cycles at TT
     - below release 1.3's 300.3 mW
   * - Static drop at 1.25 times power-virus power
     - not above release 1.3's 1.76% (VDD) and 1.78% (VSS)

The setup goals compare at the 0.1 ps to which release 1.3's figures are
recorded, since the router's rework of wires beside the changed nets moves
untouched paths by a few fs.

Release 1.4 is commit b4c3747, built in a clean clone by ``make signoff
FLOW_THREADS=8`` with ``--record`` at both levels. The trim's third round
kept every load of a changed net above its margin, and the trimmed top's
whole sign-off (run top-trim-5) gave SIGNOFF PASS with 30 checks, its frozen
check and every goal included. The ECO'd tile's sign-off (tile-eco1-3) gave
SIGNOFF PASS as in release 1.3.

.. list-table:: The trim's goals, release 1.4
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 1.4
   * - Hold cells on the agent-input paths
     - 3,244
     - 2,029
   * - Cells removed and resized
     -
     - 1,401 (1,215 removed, 186 resized), against 1,240 expected
   * - Start cells moved
     -
     - none
   * - Worst hold, FF and SS, both modes
     - +7.6 ps, +25.3 ps
     - +7.6 ps, +25.3 ps
   * - Worst setup at SS, func and shift
     - +154.0 ps, +295.60 ps
     - +154.2 ps, +295.58 ps
   * - Die power over the streaming cycles at TT
     - 300.3 mW
     - 299.9 mW
   * - Drop at 1.25 times power, VDD and VSS
     - 1.76%, 1.78%
     - 1.76%, 1.78%

Base 2.0 and release 2.0
------------------------

Release 2.0 is a new base of both levels, built from release 1.4's RTL (ECO 1
applied) with spare cells designed into the flow, so that a fix after
tape-out can be made in metal alone. Its RTL and testbench are patched copies
(``eco/base2_rtl.patch``, ``eco/base2_tb.patch`` on top of ECO 1's), and
``make base2-tree`` builds them into a copy of the checkout in which the flow
runs with ``XBAR_BASE2=1``. Releases 1.4, 1.3 and 1.2 still build from
``rtl/`` and ``tb/``.

Spare group
~~~~~~~~~~~

Every spare group holds the same 17 cells. The mix follows the cells that the
design's control logic uses: its only flop kind, the scan flop ``SDFHx1``
(resets are synchronous, built in the data path), and the gates of its
counters, pointers, grants and votes.

.. list-table:: One spare group
   :header-rows: 1

   * - Cells
     - Kind
     - Inputs tied to
   * - 2
     - ``SDFHx1_ASAP7_75t_L`` (D, SI, SE and CLK tied)
     - tie 0
   * - 2, 2, 2
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - tie 1
   * - 1, 1, 1, 1, 1
     - ``XOR2x1``, ``AO22x1`` (a two-input mux, select from a spare
       inverter), ``AOI21x1``, ``OAI21x1``, ``BUFx2``
     - tie 2
   * - 3
     - ``TIELOx1``, one for each tie net
     -
   * - 1
     - ``TIEHIx1``, output open, a constant 1 for a fix
     -

All cells are LVT (``_L``), as the design's flops and most of its gates are.
The group is 7.24 um of row, 1.95 um2, in two rows of about 3.6 um. One group
can build a small fix beside a state register, for example a changed next
state of one counter bit (a flop with its reset gate, an XOR and two NANDs),
a new enable term or a qualified flag.

Cells are named ``spare_gNN_ROLEi`` (``spare_g07_nand2_1``), and their tie
nets ``spare_gNN_lowK``. Every input is tied low through the group's
``TIELOx1`` cells, and every output is open. The gates and tie cells carry
dont_touch, so repair and resizing leave them as they are. The flops do not,
because the tree builder stops on a flop under dont_touch. A spare flop's
clock pin is on a tie net rather than a clock net, so the tree builder never
sees it, and with no clock and no load, repair has nothing to change in it.
The flow's routed checks (``flow/spare_audit.tcl``) fail if any spare cell has
changed its connections or lost dont_touch.

To use a spare flop, a fix moves its CLK pin from the tie net to the nearest
leaf net of the copy's clock tree, its D and SE pins to the new logic, and
its SI pin to a tie or a chain neighbour. One added sink on a leaf adds a few
ps of delay to that leaf's flops, which the fix's own sign-off times. The
flop has no reset pin, so a reset is built with a spare gate, as the design
builds its own.

Number and placement
~~~~~~~~~~~~~~~~~~~~

Every register of the tile must lie within 20 um of a whole spare group, and
every register of the top within 40 um: measured from the register's centre
to the centre of each cell of the group, on the final DEF, by
``scripts/spare_check.py``. The groups are created after global placement by
a stage of each level's flow (``flow/spares.tcl``), then legalized, routed and
filled with the rest. The stage places groups in two steps:

#. At data-flow sites, found by query on the global placement
   (``flow/xbar_tile/spare_sites.tcl``, ``flow/xbar_top/spare_sites.tcl``).
   In the tile: two along each port's voters in the pin strip (the centre of
   the cells that drive the port's outputs), one beside each copy's pointers
   of each input FIFO, one beside each copy's grant and credit registers of
   each output, and one beside each mismatch counter. At the top: one beside
   each link's pipeline stages along the spine, and one beside the ring
   master and one beside the scrub sequencer. Sites closer than 10 um (tile)
   or 20 um (top) share one group.
#. Groups that serve the registers still farther than a cover radius from
   every group, each placed where it serves the most of them
   (``flow/spare_plan.py``).

The cover radius leaves room for the group's own size and for legalization,
which spreads a group where the rows around it are full. In a development run
of the tile's stage the cells of a group landed up to 6.05 um from the
group's planned centre, so the cover radius is 13 um in the tile (20 - 6.05,
less 0.95 um to spare). At the top the rows beside the spine are as full, and
the cover radius is 34 um (40 - 6).

Run on release 1.2's global placements (the first layouts that release 1.4's
build makes), the stage gives:

.. list-table:: Spare plan
   :header-rows: 1

   * - Level
     - Registers
     - Site groups
     - Cover groups
     - Spare cells
     - Share of the level's cells
   * - Tile
     - 5,867
     - 20 (35 sites)
     - 13
     - 561
     - 2.0%
   * - Top
     - 10,247
     - 16 (34 sites)
     - 2
     - 306
     - 1.7%

The new base places its own registers, so its counts can differ. The floor
is 425 spare cells (25 groups) in the tile and 238 (14 groups) at the top,
and the ceiling 3% of the level's cells, both judged by
``scripts/spare_check.py``. The die carries about 8 x 33 + 18 = 282 groups,
whose leakage at TT is 8.4 nW each, 2.4 uW in all.

Revision field
~~~~~~~~~~~~~~

``TILE_INFO`` bits 15:12 read 2 on the new base. Each bit is driven by a kit
tie cell of its own inside the wrapper ``xbar_revision``
(``rtl/xbar_revision.sv`` in the patched tree), and every copy of the ring
core has its own wrapper, so the tile holds twelve tie cells:

.. list-table::
   :header-rows: 1

   * - Instance (``k`` is the copy, 0 to 2)
     - Cell at revision 2
     - Bit
   * - ``u_ring_core.u_copy{k}/u_revision.u_bit0_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 12
   * - ``u_ring_core.u_copy{k}/u_revision.u_bit1_tie``
     - ``TIEHIx1_ASAP7_75t_L``
     - 13
   * - ``u_ring_core.u_copy{k}/u_revision.u_bit2_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 14
   * - ``u_ring_core.u_copy{k}/u_revision.u_bit3_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 15

The copies do not share their ties. Each copy loads the register data into
its own ``read_data`` register, and the copies' values are voted. A tie shared
by the three copies would reach all three alike and pass the vote unseen,
while a fault in one copy's tie is outvoted and counted in that copy's
``MISMATCH[k]``.

The floorplan's tie repair replaces every tie cell with a new one for each
load unless the cell is marked dont_touch before it, so the base flow marks
the twelve cells first (``flow/xbar_tile/revision_ties.tcl``). The spare stage
places a tie cell of the other value beside each (``spare_revisionN``).

A metal-only fix sets the next revision by moving one bit's net in each copy
from its tie to the spare tie beside it. Revision 3, for example, moves bit
12 of every copy onto its tie-high neighbour. The fix must change all three
copies: a copy left out reads the old revision, is outvoted, and counts a
mismatch at every read of ``TILE_INFO``. The RTL of the fixed revision
connects the bit the same way, so the equivalence proof of the layout
against the RTL covers the fix.

Hold padding at the top
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's flow left 3,244 hold cells on the paths that only the agent and
host inputs reach, and release 1.4's trim took them to 2,029 on the routed
layout (``runs/hold-trim.rst``). Two of the three causes found there are
fixed in the base flow:

- The repairs ran with both corners loaded, where the constraints count the
  agent and host inputs' budgets from a register 8.8 ps earlier at FF than
  the one that sign-off takes with FF alone. Base 2.0's repair sessions name
  the fast corner's register for these ports' minimum input delays
  (``flow/xbar_top/hold_reference.tcl``), as sign-off does. The maximum
  delays and the constraints themselves stay as they are.
- The repair on the global routes padded paths that the routes' estimates
  read short, by a median of 6.4 ps at these inputs. Base 2.0 repairs hold
  there to the constraints alone, without the flow's 5 ps margin, and keeps
  the margin in the repair behind the tree, where the clock leaves can still
  move once routed.

The third cause, padding in whole delay cells, stays: the smallest delay cell
gives 12 ps at FF. With the two fixes the count is expected near 2,500, since
the 8.8 ps and the 5 ps reach only the paths that stood within one cell of
the margin. The goal of at most 2,029 is therefore not expected from the flow
alone. If three attempts in the flow miss it, the trim stage of release 1.4
runs on the new routed top (``make base2-layout`` runs it), and the record
gives the best figure of the flow (``runs/spare-base.rst``).

Trim and power recovery of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's top missed two goals of release 2.0 after the trim of release
1.4 (``runs/release-2.1.rst``). Its worst setup paths were agent inputs
whose whole hold chains an earlier round's verification had kept as they
were, with about 80 ps of hold slack at FF left on them, hold cells behind
the core reset's gating of the link registers, which registers reach as well
as an input, and the credit returns ``ag{a}_rx_credit``, whose voted credit
crosses about 60 um from the spine to the port. The trim of release 2.1
therefore:

- gives a chain that a round's verification finds short an extra margin of
  what it lacked, instead of keeping it whole (Hold trim and release 1.4,
  above),
- judges every hold cell of the top, not only those that the agent and host
  inputs alone reach. A cell that drives a port itself stays. The count of
  the goal below still counts the cells that the inputs alone reach,
- gives the output buffer of each credit return whose setup slack lies below
  160 ps in the router's session the strongest of four LVT and SLVT buffers
  that keeps every load within the margins, and then the buffer ahead of it
  one of three larger SLVT buffers where the port is still below. Where a
  logic gate, the credit vote's last gate, drives the long wire to the output
  buffer instead, the buffer moves beside that gate and drives the wire to
  the port itself. The session cannot estimate a moved cell's wires, so the
  routed verification and sign-off judge the move.

Power recovery at the top
^^^^^^^^^^^^^^^^^^^^^^^^^

Each of the top's 9,792 link-stage flops is an LVT scan flop. The link stages
hold no one-cycle loop, and most of their paths keep far more setup slack
than the goal asks. After the trim, the recovery gives each such flop the
RVT scan flop of the same footprint (``SDFHx1_ASAP7_75t_R``), whose clock
and output pins draw 12 to 16% less internal power in the kit's TT Liberty
tables, where every session keeps:

- at SS, at least 200 ps of setup slack at the flop's D and SI pins and at
  every load of its output net, 50 ps above the goal below,
- at FF, the trim's hold margins at the same pins, or no less slack than
  before.

The recovery times the trimmed, routed layout on its own extraction in the
trim's four sessions, in batches of 64 flops, each batch split in halves
until each part passes or holds one refused flop, and asks the refused
flops again while any pass, since a flop's SI hold gains once the flop
before it on the scan chain has the slower cell. The cells differ only in
their threshold implant, so the wires stay as they are (``flow/trim.mk``,
``flow/trim/recover.tcl``).

Goals of release 2.0
~~~~~~~~~~~~~~~~~~~~

Stated before the first run that judges them, each in the sign-off
configuration of its level or in the check named:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Judged by
   * - Spare cells
     - at least 425 (tile) and 238 (top), at most 3% of the level's cells
     - ``scripts/spare_check.py``
   * - Every register within 20 um (tile) or 40 um (top) of a whole group
     - no register beyond
     - ``scripts/spare_check.py``
   * - Tile die area
     - inside the locked goal, 7,490 to 7,645 um2
     - sign-off of the tile
   * - Die power over the workload's streaming cycles at TT
     - at most 299.9 mW (release 1.4) plus 0.0024 mW of spare leakage
     - sign-off of the top
   * - Hold cells on the agent and host inputs' paths
     - at most 2,029
     - ``make base2-agent-hold``
   * - Worst setup at SS, both modes
     - at least +26.9 ps (tile) and +149.2 ps (top), 5 ps below release
       1.4's +31.9 and +154.2 ps
     - sign-off of each level

Verification
------------

A transaction-level reference model in SystemVerilog serves as the scoreboard
of both testbenches. Each level has a self-checking testbench written from
this specification and ``doc/interface.rst``. Every run ends by reading the
mismatch counters of every tile over the ring and expects zero. The installed
sign-off command signs off each level with the limits in
``signoff/xbar_tile.limits.toml`` and ``signoff/xbar_top.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What it checks
   * - ``workload``
     - tile, top
     - The power virus. Measures the port rate and gives the activity for
       power over its 2,000 streaming cycles. Fails if any port idles.
   * - ``latency``
     - tile, top
     - Latency without contention
   * - ``contention``
     - tile, top
     - Round-robin order and wormhole locks under competing heads
   * - ``route_change``
     - tile, top
     - An allowed route change in mid-traffic
   * - ``core_reset``
     - tile, top
     - A core reset alone in mid-traffic, a core reset at each core cycle of a
       ring read, and an access in the first cycle after the reset ends
   * - ``ring_reset``
     - tile, top
     - A ring reset alone in mid-traffic, and an access in the first cycle
       after the reset ends
   * - ``reset_pulse``
     - tile, top
     - The shortest core reset, with partners entering and leaving reset at
       the edges of their window
   * - ``ring_access``
     - tile
     - Every tile register, read and write
   * - ``parity_error``
     - tile
     - Frames with bad parity
   * - ``headless``
     - tile
     - Body and tail flits at an input without a lock
   * - ``host_access``
     - top
     - Host requests to every node, including nodes 8 and 9
   * - ``memory_agent``
     - top
     - An agent that answers requests, with reserved space for responses
   * - ``random``
     - tile, top
     - Random legal traffic and accesses

In the power virus, agent ``2i`` streams to agent ``2i+2`` and agent ``2i+1``
to agent ``2i-1``, modulo 16. Every packet has two flits, a head with payload
P and a tail with the inverse of P. Every crossbar then carries a permutation,
and every bit of every port of every tile toggles in each cycle with all three
copies busy. The test agents meet only the minimum of the agent rules.

A separate upset testbench forces upsets into one copy and checks that they
are masked, that the copy is back in step at the next edge and that each upset
counts once.

Known limitations
-----------------

These weaknesses were found by the upset testbench and by reading the design.
They are accepted in this version, and each is a case that you must allow for
at the system level.

.. list-table::
   :header-rows: 1

   * - Case
     - Effect
   * - An upset in the ring node of a tile, whose registers are single
     - An upset of its answered flag sends the last answer again as a new
       done frame. An upset of the held address after the core side has
       taken the request makes the write take effect, while its answer no
       longer matches and the request ends by the timeout with an error.
   * - An answer that arrives after its request has timed out
     - The frame carries no tag, so it can be taken as the answer to a later
       request with the same node, address and write bit.
   * - A transient at an output voter
     - The voter is in series with the copies, so its output reaches the pin.
       On an idle port the copies reload the held flit from the voted value,
       so the wrong value stays on the pin until the next flit.
   * - Upsets of one register in two copies in the same cycle
     - Not masked. The voted value is wrong.
   * - An upset in a spine stage
     - Masked by its voter, but the top has no mismatch counters, so it is
       not counted.

Protocol model findings
-----------------------

The protocol models are in ``model/`` and are run by ``make model``.

``model/README.rst`` lists each run with its size and what it leaves out.
Every FIFO holds two flits in the models instead of five, and traffic follows
a fixed script in which only the timing is free. The models found the
following, and each counterexample is a directed case in ``tests/cases/``.

* On every link, while ``rst_core_n`` is high, the sender's counter, the
  credit pulses in flight, the initial credits not yet sent, the flits in
  flight and the occupied slots add up to the receiver's slots.
* A link partner may leave reset up to 9 cycles after its tile. At 10 cycles
  the tile's first initial credit reaches it while it is still in reset and is
  lost. The rule of 8 cycles leaves one cycle of margin.
* A core reset in mid-traffic loses the flits in flight, and every link's
  credits balance afterwards. In legal operation a body or tail flit never
  reaches an input without a lock, so the discard rule serves only against
  faults.
* An agent returns its initial credits from the first edge after it leaves
  reset.
* At depth 5 the last initial credit (after edge R+12) comes one cycle before
  the credit of the first forwarded flit (after R+13).
* One route change whose union with the table before it is free of cycles
  stays free of deadlock with the entries written one at a time under traffic,
  from a fabric that holds packets of that table alone. A change whose union
  has a cycle deadlocked three two-flit packets on a ring of three tiles before
  its last entry was written. The model checks one change, so the rule covers
  every table written since the fabric was last empty (see Route table and
  reset routing).
* Even an allowed route change can reorder the packets of one source and
  destination whose old and new paths differ. Order is kept only while the
  destination's route is unchanged, so a source must stop sending to a
  destination whose route changes until its packets have arrived.
* Memories that accept a request only when they can answer it deadlock the
  fabric. Memories that accept every request and queue their responses do
  not, and neither do requesters that take every response at once.
* Every copy reads and writes its FIFOs at the voted pointers. With its own
  pointer, one upset of a write pointer overwrote a waiting head flit and was
  counted twice.
* While an output is idle, each copy's output register reloads the voted
  flit. A copy that kept its own last flit stayed out of step after an upset,
  and its flag stayed high, so a later upset in it was not counted.
* With these rules the voted outputs always equal the upset-free reference,
  voted state is back in step one edge after an upset, FIFO data is back in
  step after scrub or departure, and one upset counts exactly once. An upset
  in a free FIFO slot counts zero, because the slot is written before it is
  read.
