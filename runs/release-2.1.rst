Release 2.1: ring reset answers and copy blocks (tile-base2-2, top-base2-6)
===========================================================================

Release 2.1 rebuilds both levels with the base flow of release 2.0 after
three repairs: the ring reset keeps the held answer until the request has
fallen, at the top's registers and in the tile's ring core
(``eco/repair_rtl.patch``), and synthesis keeps every copy module with voted
feedback as a block of its own (``tools/xbar_tile_synth.tcl``,
``tools/xbar_top_synth.tcl``). Both levels were laid out from the content of
commit d93d85a at ``FLOW_THREADS=8`` (tile-base2-2, top-base2-3) and signed
off with ``--record`` (``runs/signoff.csv``, rows ``xbar_tile-base2`` and
``xbar_top-base2``). The top was laid out again at commit 734ffc5, with its
synthesis at high effort (top-base2-4). Its routed top, trimmed again with
the trim and power recovery of commit 3bb3e48 (top-base2-6), is the release.
Release 2.0's figures are those of ``spare-base.rst``.

A ring reset answered a node 8 access with cleared data
-------------------------------------------------------

The core side of the handshake is reset by ``rst_ring_n`` through a
synchronizer on ``clk_core``, about three core edges after the fall, and it
cleared ack, error and read data together. The master is reset at the third
ring edge after the fall. In between, its ack synchronizer still showed the
ack, and ``STATE_LOCAL`` answered from the cleared response. The tile's ring
core was reset the same way ahead of its ring node.

The test ``ring_reset_answer`` (``eco/repair_tb.patch``) takes one access,
lets ``rst_ring_n`` fall 0.3 to 30.3 ns after the take in 0.5 ns steps, and
judges every answer until the master or the node is out of reset: the right
data, an error, or none. At the top it reads ``SCRUB_INTERVAL`` (0x0000d425)
and reads and writes node 8 address 0xd9. In the tile's bench it reads
``TILE_INFO`` and reads and writes 0xd9. On release 2.0's RTL both runs fail
(``make base2-tests-release20``):

.. code-block:: text

   BENCH FAIL 4783.8 ns edge 5269: read of node 8 addr 0x00 with rst_ring_n falling 5.3 ns after the take: answered done with data 0x00000000, expected 0x0000d425, an error or no answer
   BENCH FAIL 4928.8 ns edge 5428: read of node 8 addr 0xd9 with rst_ring_n falling 5.3 ns after the take: answered done with data 0x00000000, expected an error or no answer
   BENCH FAIL 7883.8 ns edge 8683: read of 0x13 with rst_ring_n falling 20.3 ns after the request: answered done with data 0x00000000, expected 0x00002506, an error or no answer

The top failed from 5.3 ns after the take on (the bench stops after 25
fails, at 9.3 ns), and the tile from 20.3 to 22.8 ns after the request.

A first repair cleared ack alone and kept the held answer through the whole
reset. Every test of both benches then failed on its ``MISMATCH`` reads
(224 in ``ring_reset`` of the tile, the same in all three copies): in the
four-state simulation the held answer stays unknown after power-up until the
first access, and the copies' disagreement flags count it. The repair that
landed clears ack at once and the held answer once the request has fallen,
when no ring side can take it any more. With it every test of both benches
passes: 13 tile tests and 12 top tests run one by one on the tree's RTL,
``mismatch_clear``, ``mismatch_onset`` and ``ring_reset_answer`` in ``make
base2-tests``, and sign-off's bench on RTL and netlists. ``ring_reset_answer``
and ``mismatch_onset`` pass at zero delay on the routed netlists of
tile-base2-2, top-base2-3 and top-base2-4 (``make base2-gate-onset``).

Synthesis shared the copies' next state
---------------------------------------

With ``xbar_ring_core_copy``, ``xbar_top_register_copy`` and
``xbar_top_scrub_copy`` flattened, synthesis built the three copies'
identical voted next state once. The copy check (``make copy-check``)
flattens a synthesized netlist, groups its registers into copy triples and
follows each D pin back through buffers and inverters. It fails where two
copies share a driver whose fan-in reaches their own family's registers.
On release 2.0's netlists, synthesized at commit eb7a0b4:

.. code-block:: text

   FAIL: 76 of 1904 copy triples merged in u_ring_core.u_copy (first u_ring_core.u_copy*.ack)
   FAIL: 77 of 3352 copy triples merged in u_scrub_sequencer.u_copy, u_top_registers.u_copy (first u_scrub_sequencer.u_copy*.state[0])

The top's 77 are all 43 triples of the scrub sequencer and 34 of the 35 of
the top registers. The 35th, ``handshake[17]`` (ack), also takes one D net
in all three copies, but its next state is the voted request and the ring
reset alone, so the check counts it as a shared input. Every one of the 48
link stages' triples shares its input, as a stage without feedback should.
With the copy modules kept, both levels' netlists of this release pass:

.. code-block:: text

   PASS: 1904 copy triples in 9 families, none merged, 52 share an input without feedback
   PASS: 3352 copy triples in 55 families, none merged, 3268 share an input without feedback

The kept blocks cost cells and synthesis slack. The tile synthesizes to
28,337 cells (27,547) and the top to 19,050 own cells (18,100). The worst
slack of synthesis is -47.5 ps in the tile, on ``tile_id`` into the ring
node's output frame, and -40.8 ps at the top, from ``config_state`` of the
top registers through the scrub sequencer's interval decrement into its
``state``. Both close in the layout.

The kept blocks also rename their cells: the revision ties are now
``u_ring_core.u_copy{k}/u_revision.u_bit{n}_tie`` and the scrub step
registers ``u_scrub_sequencer.u_copy{k}/step[i]``. The tie pattern of the
spare stage, the dont_touch of the ties and the placement of the step
registers follow (d93d85a). The floorplan kept the 12 ties, and the spare
stage placed its 12 revision spares beside them.

Layout and sign-off
-------------------

The tile's flow ended at +20.2 ps setup at SS (``tile_id[2]`` into
``u_ring_node.frame[3]``, a maximum delay of one core period), +7.1 ps hold
at FF and no router violation. Sign-off reads +28.9 ps.

The top's first run (top-base2-3) ended its flow at +87.2 ps setup at SS in
function, +199.1 ps in shift and +6.6 ps hold at FF. The flow left 2,659 hold
cells on the agent and host inputs, and the trim 1,963. Its sign-off failed
on two goals of release 2.0:

.. code-block:: text

   FAIL  goals        1 of 3 items passed, 0 s
           fail power_mw: 301.13 (at most 299.9)
           fail setup_slack_ns: 0.12424 (at least 0.1492)

The worst setup path ran from ``u_top_registers.u_copy2/config_state[4]``
through the vote and the 16-bit interval decrement of
``u_scrub_sequencer.u_copy0`` into its ``state[1]``: a ripple of ``OR2``
cells that synthesis, building the kept copy once at its default effort, had
left at -40.8 ps by its estimate. At high effort the estimate put every
scrub path above +12 ps, with 18,931 cells instead of 19,058, so the top was
synthesized that way (734ffc5) and laid out again (top-base2-4). The tile's
synthesis at high effort was tried too and left out: 27,833 cells, but
-79.3 ps by the estimate on the ``tile_id`` path, where the tile's sign-off
has 2 ps above its goal.

top-base2-4 ended its flow at +65.2 ps setup in function, +195.0 ps in shift
and +3.0 ps hold at FF. The trim took the agent-input hold cells from 3,164
to 1,831. Sign-off again failed on the same two goals alone:

.. code-block:: text

   SIGNOFF PASS xbar_tile-base2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  goals        1 of 3 items passed, 0 s
           fail power_mw: 300.87 (at most 299.9)
           fail setup_slack_ns: 0.11072 (at least 0.1492)
   SIGNOFF FAIL xbar_top-base2 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The scrub paths no longer set the worst slack. It now lies on the agent
ports, ``ag04_tx_credit`` into ``u_stage_t2_p1_tx.copy0_credit`` at
+110.7 ps, then ``ag08_rx_flit[58]`` and ``ag15_rx_credit`` at +120 ps. These
ports are budgeted from the mean clock arrival of the spine's registers, and
the flow's clock check reads those arrivals from 376.9 to 447.6 ps at SS,
following the tiles' own insertion delays, so a port far from the mean loses
up to its distance. Release 1.2's spine spread 13.7 ps (``eco1-views.rst``).
The paths themselves, read below, show another cause: hold chains that the
trim had kept whole, at about three times their FF padding at SS. The power is 300.87 mW: 243.27 mW in the eight tiles (30.41 mW each, against
30.27 mW) and 57.60 mW in the top's own logic (57.28 mW). The tile's routed
wire grew by 4.4% (331,997 um against 318,055 um) and its placed wire by 6.8%
once the kept ring core copies added 790 cells, but the ring core draws no
power in the workload (``make power-breakdown``), so the rise lies in the
switch's wiring. Both goals stood in ``signoff/pending`` until the trim and
power recovery below met them (top-base2-6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 2.0
     - Tile 2.1 (tile-base2-2)
     - Top 2.0
     - Top 2.1 (top-base2-4)
     - Top 2.1 (top-base2-6)
   * - Cells after synthesis
     - 27,547
     - 28,337
     - 18,100
     - 18,923
     - 18,923
   * - Cell area (um2)
     - 4,785.7
     - 4,856.3
     - 4,939.5
     - 5,031.6
     - 5,023.7
   * - Power (mW)
     - 30.27
     - 30.41
     - 299.44
     - 300.87
     - 299.61
   * - Setup at SS (ps)
     - +38.5
     - +28.9
     - +26.6 (shift)
     - +110.7
     - +149.4
   * - Hold (ps)
     - +7.0
     - +6.7
     - +3.5
     - +1.0
     - +1.2
   * - IR drop VDD, VSS
     - 0.59%, 0.63%
     - 0.63%, 0.70%
     - 1.76%, 1.77%
     - 1.76%, 1.78%
     - 1.76%, 1.78%
   * - Spare cells
     - 556
     - 573
     - 289
     - 306
     - 306
   * - Agent-input hold cells
     -
     -
     - 1,890
     - 1,831
     - 1,779

Drop is the worst of the IR maps (``make base2-ir-images``) over 0.7 V.

The spare check passed at both levels: every register lies within 20 um
(tile, worst 17.19 um) or 40 um (top, worst 33.74 um) of a whole spare group.
Scan shift, SLVT share and clock skew passed at both levels, and the flat
timing, the abstract check and the shift timing on the tile's views passed
at the top (``make base2-own-checks`` on tile-base2-2 and top-base2-3, and
its top checks again on top-base2-4). The shift-view check first failed on
the top's 266 open spare outputs, which it now leaves out as the flat timing
does (f62b823).

The CI trial of 734ffc5, in a clean clone with an empty HOME and the top's
sign-off of top-base2-4 on the same machine, passed 26 of 26 steps in
1,144 s, the top's mutants taking 1,140 s.

Trim and power recovery (top-base2-5, top-base2-6)
--------------------------------------------------

top-base2-4's sign-off (copied aside before the next run) put its 65
endpoints below the goal of +149.2 ps into three kinds:

- 50 agent input paths (flit and valid bits) into their spine stages, each
  behind three to five hold cells whose chain still had 71 to 87 ps of hold
  slack at FF at sign-off. The trim's verification had found one load of
  each such chain short after routing, and the next round had kept the
  whole chain as it was: 104 cells in four rounds, and 208 of the 216 hold
  cells along these 50 paths, counted once a path, were kept that way.
- six paths from ``ag04_tx_credit`` and ``ag11_tx_credit`` and three from the
  core reset's synchronizer into ``valid`` stage registers, behind the AND
  gates of the core reset's gating, whose hold cells the trim did not judge,
  since a register reaches them as well as an input.
- six credit returns ``ag{a}_rx_credit`` from +120.5 to +145.9 ps, five of
  them without a hold cell: the vote's last gate or a buffer beside it drives
  about 58 um of wire from the spine to the port's output buffer.

A hold cell's padding costs about three times its FF delay at SS, so every
chain short by one cell at FF lost 30 to 40 ps of setup. The trim now gives a
short chain an extra margin of what its load lacked instead of keeping it
whole, judges every hold cell of the top, and gives a credit return below
160 ps in the router's session a stronger output buffer (546180d). The
router's session read 25 to 53 ps less setup slack than sign-off at these
ports. A power recovery then swaps link-stage flops to the RVT flop of the
same footprint where every session keeps 200 ps of setup at SS
(``doc/specification.rst``, Power recovery at the top).

top-base2-5 (546180d, on top-base2-4's routed top) passed the trim's
verification in round 7. It removed 1,459 hold cells and resized 702, of the
top's 3,352, upsized four credit buffers from ``BUFx2`` to ``BUFx6f_ASAP7_75t_SL``,
and gave 5,337 of the 9,792 link-stage flops the RVT cell. 1,630 of the
flops kept were refused by their SI pin's hold at FF, where the flop before
them on the chain kept the LVT cell. Sign-off put the power at 299.60 mW (the
top's own 56.33 mW, from 57.60 mW: the link-stage flops 33.62 mW from
34.78 mW) and the worst setup at +129.9 ps, on ``ag12_rx_credit``. All input
paths now stood above the goal. Four credit returns stayed below it:

.. code-block:: text

   FAIL  goals        2 of 4 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row xbar_top-base2:goals:power_mw: remove the row
           fail setup_slack_ns: 0.12988 (at least 0.1492) [open: ...]

On ``ag12_rx_credit`` an ``OAI21x1_ASAP7_75t_SL`` drives the long wire to the
output buffer at 99 ps of slew. Swapping the launching flops to
``SDFHx4_ASAP7_75t_L`` gave at most +6 ps in a timing session on sign-off's
extraction, and ``AO21x2`` nothing. Moving the output buffer beside the gate,
so that the buffer drives the wire, gave 21 to 22 ps on ``ag12`` and
``ag03`` on the placement's estimates. The trim's speed step now moves such
a buffer (3bb3e48).

top-base2-6 (3bb3e48, on top-base2-4's routed top) passed the verification in
round 6: 1,459 removed, 701 resized, four buffers upsized and five moved
(``ag02``, ``ag03``, ``ag05``, ``ag12``, ``ag13``), and 5,334 link-stage flops
RVT. Its change report missed the five moves through a name clash in
``flow/trim/eco.tcl``, which 3b4b0f1 mends without changing the layout.
Sign-off, with ``signoff/pending`` empty, gave SIGNOFF PASS (run top-base2-6,
recorded). Its worst setup is +149.4 ps at SS, on ``ag14_rx_credit``, whose
output buffer stands at its pin and is driven across about 63 um of wire by
a buffer beside the vote, so that the move did not take it;
``ag00_rx_credit`` follows at +151.8 ps and the ring crossing into
``u_top_registers.u_copy0/config_state[3]`` at +151.8 ps. The goal is met by
0.2 ps. Hold is +1.2 ps at FF, and power 299.61 mW: the eight tiles
243.27 mW and the top's own logic 56.34 mW.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS xbar_top-base2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5023.7 wire_length_um=4.649e+05 power_mw=299.61 period_ns=0.909 setup_slack_ns=0.14942 hold_slack_ns=0.001187 ...

The tile's power rise of 0.14 mW from release 2.0 lies mostly at its output
ports: a power-only sign-off run of release 2.0's routed tile, compared
instance by instance with tile-base2-2, puts the 320 output buffers at
0.665 mW against 0.532 mW (switching 0.558 against 0.452 mW), with 154
``HB1xp67`` of them left against 243, and the repair buffers 0.041 mW
higher. It is not traced further, since the die meets its goal.

The spare check, scan shift, SLVT share (273 of 25,502 cells, 1.07%), clock
skew, flat timing, the abstract check, the shift timing on the tile's views
and the four-state reset run passed on top-base2-5 and again on top-base2-6
(``make base2-own-checks``), with 1,779 hold cells on the agent and host
inputs. ``make base2-gate-onset`` passed both tests on top-base2-6's routed
netlist. IR maps are those of top-base2-6's sign-off (VDD 12.33 mV, VSS
12.46 mV worst, 1.76% and 1.78%).

Rebuild of the trim
-------------------

The trim was rebuilt from the content of commit c71bf49 in a second worktree,
from top-base2-4's routed top and tile copied into its build and a trim
folder emptied by the stage itself (``make base2-top-layout
FLOW_THREADS=8``). It took the same six rounds and the same 5,334 flops, and
its final DEF, netlist and SPEF have the same SHA-256 as top-base2-6's; its
GDS differs only in the dates of its library and structure records. Its
change report lists the five moved buffers that 3b4b0f1 restored.

Pictures
--------

``make spare-pictures CHECK_BUILD=build/base2/layouts`` drew both routed
levels of the release with their spare cells red: 573 in the tile, in 33
groups and 12 revision spares beside their ties, and 306 at the top in 18
groups, each ringed from the spare check's list, with the tile's 5,930
sequential cells yellow (``doc/images/xbar_tile_spares.png``,
``doc/images/xbar_top_spares.png``).

Hand-off
--------

``make handoff`` at commit 4ee93a9 wrote 40 files (781.5 MB) in
``build/handoff``. Its manifest names that commit, both levels' SIGNOFF PASS
(``xbar_tile-base2``, ``xbar_top-base2``) on the final DEF and GDS it lists,
and no source changed since either sign-off. The top's trim was built from
the content of 3bb3e48, which differs from 4ee93a9's flow only in the change
report of ``flow/trim/eco.tcl`` (3b4b0f1).

Not checked
-----------

- The trim's and the recovery's sessions time FF and SS only. Hold at TT is
  judged by sign-off alone (+8.9 ps in top-base2-6).
- The extra margins have no rejection case of their own. Rounds 1 to 5 of
  top-base2-6's trim, whose verification found 78, 31, 23, 7 and 6 loads
  short, show the verification refusing short chains.
