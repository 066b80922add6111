ECO 1: tests of the mismatch counters and TILE_INFO
===================================================

ECO 1 changes two things in every tile. A clear of ``MISMATCH[k]`` (a ring
write to 0x10 to 0x12) and an onset of copy ``k``'s disagreement in the same
cycle now leave the count at 1, where release 1.2 let the clear win. The
count still saturates at 0xFFFF, and a clear with an onset at 0xFFFF leaves 1.
``TILE_INFO`` (0x13) reads the design revision, 1, in bits 15:12. The
testbench changes are in ``eco/eco1_tb.patch``, which ``make eco1-sources``
applies with the RTL patch to copies in ``build/eco1/src``.

The reference model (``tb/xbar_ref_model.sv``) now keeps a count for each
counter. Its rule for one core edge is:

.. list-table::
   :header-rows: 1

   * - Clear
     - Onset
     - Count after the edge
   * - no
     - no
     - unchanged
   * - no
     - yes
     - count + 1, or 0xFFFF at 0xFFFF
   * - yes
     - no
     - 0
   * - yes
     - yes
     - 1

The model states the revision itself (``DESIGN_REVISION = 1``), so the patched
testbench builds against release 1.2's RTL and fails there on its checks.

The tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - Level
     - Checks
     - Where it runs
   * - ``mismatch_clear``
     - tile
     - ``TILE_INFO`` reads revision 1, and each counter reads 0 after a clear
       alone
     - sign-off's bench, in the run ``+test=parity_error +then=mismatch_clear``
   * - ``mismatch_clear``
     - top
     - the same at all 8 tiles, 24 counters
     - sign-off's bench, its twelfth run
   * - ``mismatch_onset``
     - tile
     - for each copy, an onset one cycle before the clear, with it and one
       cycle after it, read back as 0, 1 and 1; then at 0xFFFF an onset alone
       (0xFFFF) and an onset with the clear (1)
     - ``make eco1-tests``; sign-off's coverage and mutants, as an extra bench
       with the probes
   * - ``mismatch_onset``
     - top
     - the same, copy 0 in tile 1, copy 1 in tile 4 and copy 2 in tile 6, and
       the cases at 0xFFFF in tile 7
     - ``make eco1-tests``; sign-off's coverage and mutants, as an extra bench
       with the probes

The tile's bench already has the twelve runs that sign-off allows, so a run
may now name a second test with ``+then=``. Every run ends with ``BENCH
PASS``, or with ``BENCH FAIL`` and a line that names the case, the counter
and the expected count.

How an onset is placed against a clear
--------------------------------------

No input at the pins makes one copy disagree, since the three copies sample
the same pins at the same edge. ``mismatch_onset`` therefore reaches into the
tile through a probe bound into every kit clock gate
(``tb/xbar_tb_probes.sv``), as the fabric upset testbench does, because the
mutant build keeps only the names of kit cells. Sign-off's design check
refuses that bind in the design's own bench. A trial with the probes in the
file that the bench builds gave::

   FAIL  design       13 of 14 items passed, 32 s
           fail bench/inside: 1 places where the bench reaches inside the design:
           .../build/eco1/src/tb/xbar_tb_gates.sv:147 bind ICGx2_ASAP7_75t_L

so the probes stand in a file of their own that only the onset runs build.
``mismatch_onset`` built without them fails at once with "no clock gate probe
answered". Both configurations of ECO 1 list the onset run as an
``[[extra_bench]]`` that builds the probes. Sign-off's design check accepts
the probes there, and the run counts for coverage and mutants, though not for
the bench check and never at a release.

A single flit is parked in one input FIFO behind an output whose receiver
holds its slots. The probe then opens every slot gate of copy ``k`` of that
FIFO for one edge E. The occupied slot loads zero, since no flit arrives and
no scrub writes, so copy ``k``'s head differs from the vote. The copy's
registered flag rises after E+1, and the counter sees the onset at E+2. The
scrub writes the vote back later and the flit is released, so the flag rises
once.

The core side acts on a clear at the fifth core edge after the ring edge that
raises the tile's request: two synchronizer stages, capture, check, and the
counter's edge. A calibration clear, with the probe recording the edges at
which the counter's gate opens, finds that ring edge. It is 2 ring edges
after the tile bench drives the frame, and 4, 10, 14 and 16 ring edges after
the host's request is taken for tiles 1, 4, 6 and 7. At that ring edge the
bench knows the clear's edge C and opens the slot gates at C + d - 2, for
d = -1, 0 and +1. After each case it checks that the counter's gate opened at
exactly the edges at which the clear or the onset changes the count, so a
misplaced onset fails the case instead of testing something else.

The cases at 0xFFFF need a full counter, and 65,535 onsets would take too
long. The probe holds the gates of the three counters open for exactly 65,535
edges with no clear and no onset, so each counter's own increment counts from
0 to 0xFFFF. The bench reads 65,535 back from every counter before it goes
on, and at 0xFFFF an onset alone must leave the gate closed.

Release 1.2's RTL
-----------------

The patched testbench was run once on ``rtl/``: sign-off's bench through
copies of the configurations and design files that point at ``rtl/``
(``build/signoff/eco1_t_r12_bench``, ``build/signoff/eco1_p_r12_bench``), and
the ECO's tests by ``make eco1-tests-release12``. Every new test failed, and
so did the older runs that read ``TILE_INFO``:

::

   fail run/test=parity_error,then=mismatch_clear: BENCH FAIL 1056.3 ns edge 1163: TILE_INFO
     reads 0x00000506 with revision 0 in bits 15:12, expected 0x00001506 with revision 1
   fail run/test=mismatch_clear: BENCH FAIL 271.3 ns edge 299: TILE_INFO of tile 0 reads
     0x00000500 with revision 0 in bits 15:12, expected 0x00001500 with revision 1

   tile-mismatch_onset:
     BENCH FAIL 426.3 ns edge 469: copy 0, onset with the clear: MISMATCH0 reads 0, expected 1
     BENCH FAIL 831.3 ns edge 916: copy 1, onset with the clear: MISMATCH1 reads 0, expected 1
     BENCH FAIL 1236.3 ns edge 1362: copy 2, onset with the clear: MISMATCH2 reads 0, expected 1
     BENCH FAIL 61391.3 ns edge 67612: copy 0, onset with the clear at 0xffff: MISMATCH0 reads 0, expected 1
   top-mismatch_onset:
     BENCH FAIL 2201.3 ns edge 2424: tile 1 copy 0, onset with the clear: MISMATCH0 of tile 1 reads 0, expected 1
     BENCH FAIL 66571.3 ns edge 73316: tile 7 copy 0, onset with the clear at 0xffff: MISMATCH0 of tile 7 reads 0, expected 1

The onsets before and after the clear read 0 and 1 there too, as they should.
Sign-off's bench failed 4 of 12 runs at each level (``core_reset``,
``ring_reset``, ``ring_access`` and the new run at the tile, ``core_reset``,
``host_access``, ``random +seed=2`` and ``mismatch_clear`` at the top).

The patched RTL
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Out folder
     - Result
   * - Tile, ``--only lock,design,bench,coverage,mutants``
     - ``build/signoff/eco1_t_function``
     - bench 12 of 12 runs, 1.3 s of runs in all
   * - Top, ``--only lock,design,bench,coverage,mutants``
     - ``build/signoff/eco1_p_function``
     - bench 12 of 12 runs, 21.7 s of runs in all (``mismatch_clear`` 0.7 s)
   * - ``make eco1-tests``
     - ``build/eco1/runs/eco1``
     - 4 of 4 passed, about 1.5 s for the tile's onset run and 9 s for the top's
   * - ``make eco1-xstate``
     - ``build/eco1/src/build/upset``
     - tile and top pass, 0 unknown outputs
   * - ``make eco1-upset``
     - ``build/eco1/src/build/upset``
     - 28 of 28 cases pass

Coverage and mutants, with the bars of release 1.2 (lines and branches 90%,
mutants 85% of 30 and 70% of 20):

.. list-table::
   :header-rows: 1

   * - Level and benches
     - Out folder
     - Lines
     - Branches
     - All
     - Control
   * - Tile, own bench (release 1.2: 30 of 30, 20 of 20)
     - ``build/signoff/eco1_t_function``
     - 221 of 221
     - 91 of 91
     - 30 of 30
     - 20 of 20
   * - Tile, own bench and ``mismatch_onset`` as an extra bench
     - ``build/signoff/eco1_t_onset``
     - 221 of 221
     - 91 of 91
     - 30 of 30
     - 20 of 20
   * - Top, own bench and the fabric bench (release 1.2: 28 of 30, 20 of 20)
     - ``build/signoff/eco1_p_function``
     - 372 of 377
     - 158 of 160
     - 28 of 30
     - 20 of 20
   * - Top, as above and ``mismatch_onset`` as an extra bench
     - ``build/signoff/eco1_p_onset``
     - 372 of 377
     - 158 of 160
     - 28 of 30
     - 20 of 20

The rows with ``mismatch_onset`` came from copies of the ECO's configurations
with one more ``[[extra_bench]]``, which the configurations now hold. With the design's own bench alone, as at a release, the tile catches
30 of 30 and 20 of 20 in its own row and 29 of 30 and 15 of 20 in the row with
the extra bench, whose draw keeps the counter's mutants that the onsets now
catch. The top's own bench alone catches 26 of 30 (86.7%) and 19 of 20.

Without an onset the tile's counter mutants change no read, so in
``eco1_t_function`` ten of them were proved equivalent or set aside. The draw
of ``eco1_t_onset`` reaches six of them, and ``mismatch_onset`` catches all
six: count bits stuck at 0 (15, 110), the saturation term and ``flag_last``
(95, 97, 105), and the clear's vote stuck at 1 as the condition of
``count_next = onset`` (108). The top's draw holds no mutant that only the
onsets catch, so both top rows give the same verdicts, and the extra run
lengthens its mutants check from 1,580 s to 1,961 s. The top's two survivors
are release 1.2's 29 (a credit count of 8) and 32 (bad parity held in two
copies), which no bench can give.

Two checks of older runs changed with the revision. The tile bench's
``ring_busy_sweep`` sorted the answers by bits 45:32, which hold the parity,
and a read of ``TILE_INFO`` with revision 1 has odd data, so its answer's
parity differs from the request's. It now sorts by write bit, node and
address. The top upset testbench expected 0x0505 from ``TILE_INFO`` of tile 5
and now expects 0x1505.

Not run or open
---------------

- Gate-level simulation and every check after synthesis were not run. The
  probes match a gate's place with dots for the netlists' dividers, but no
  netlist of the ECO has been simulated with them.
- ``mismatch_onset`` runs in sign-off's coverage and mutants checks, as an
  extra bench, but not in its bench check, and it never counts at a release.
  CI runs it through ``make eco1-tests``.
- The calibration takes the core side's five edges from the RTL. A change of
  that pipeline fails the case rather than moving the onset unseen.
- The probes force the gates' enables, which makes a build with them up to
  twice as slow. The top's ``mismatch_onset`` takes 12 s there, most of it in
  the 65,535 held edges.

Gate-level run of the onset test
--------------------------------

``make eco1-gate-onset`` runs the tile's ``mismatch_onset`` on a routed netlist
in place of the RTL, with seed 1 and the clock gate probes. It writes the file
list to ``build/eco1/runs/gate_onset`` and passes only on exit 0 with ``BENCH
PASS`` and no ``BENCH FAIL`` in the log. The netlist is given by
``ECO1_GATE_NETLIST``, by default ``build/xbar_tile_eco1/final/xbar_tile.v``.
It is not a prerequisite of the target, so you can name the netlist of another
build and no layout is rebuilt. ``ECO1_GATE_RUN`` moves the out folder.

The kit's Verilog models cover its RVT cells only, and the tile's netlist uses
82 types of L cell besides its R cells. The target therefore writes a wrapper
named after each L or SL cell around the RVT model of the same function
(``thresholds.v``). Every ``ICGx2_ASAP7_75t_L`` keeps its name, so the probes
bind into all 63 clock gates of the netlist. The models are read where they
lie under ``$(FLOW_HOME)/platforms/asap7/verilog/stdcell``. The simulator runs
with the models' timing paths and checks turned off
(``tools/xbar_gate_sim.sh``), at zero delay and in four states, so every flop
and latch starts at X until the resets clear it. The bench ties ``scan_en`` and
``scan_in`` to 0 and keeps ``test_mode`` at 0 in this test, which holds the
scan flops in functional mode. The kit's files come last in the list, because
their timescale of 1ns/10ps would otherwise apply to the bench and round its
0.909 ns core period.

The netlist of the ECO'd tile came from a clean clone of commit c1b7c0b
(release 1.3), whose tile layout is sign-off's run tile-eco1-2. The command,
in a checkout beside that clone, was::

   make eco1-gate-onset ECO1_GATE_NETLIST=CLONE/build/xbar_tile_eco1/final/xbar_tile.v

Before the onset run, ``mismatch_clear`` passed on the same list in 0.3 s as
a check of the set-up.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Out folder
     - Result
     - Simulated
     - Wall time
   * - ECO'd tile, 30,872 cells
     - ``build/eco1/runs/gate_onset``
     - pass, exit 0
     - 62,006.3 ns, 68,289 core edges
     - 3 s (3.8 s for the target)
   * - Release 1.2's tile
     - ``build/eco1/runs/gate_onset_release12``
     - fail, 10 errors, exit 1
     - 62,006.3 ns, 68,289 core edges
     - 4 s (4.0 s for the target)

From the log of the ECO'd tile::

   [101.3 ns edge 112] TILE_INFO reads 0x00001502, revision 1
   [153.5 ns edge 169] a clear takes effect 5 core edges after the ring edge 2 edges after its drive
   [426.3 ns edge 469] copy 0, onset with the clear: MISMATCH0 reads 1
   [1236.3 ns edge 1362] copy 2, onset with the clear: MISMATCH2 reads 1
   [61061.3 ns edge 67248] gates held open: MISMATCH0 reads 65535
   [61256.3 ns edge 67463] copy 0, onset at 0xffff: MISMATCH0 reads 65535
   [61391.3 ns edge 67612] copy 0, onset with the clear at 0xffff: MISMATCH0 reads 1
   [62006.3 ns edge 68289] 90 packets, 90 flits delivered, longest port-to-port latency 86 cycles
   BENCH PASS

The cases fall at the times and edges of the RTL runs quoted above (426.3 ns,
edge 469, for copy 0 with the clear), and the calibration finds the same ring
edge, 2 after the drive. Each case also checked
that the strike took all 5 slot gates of the FIFO, or all 3 counter gates, and
that the counter's gate opened at exactly the expected edges.

The same target on release 1.2's routed tile
(``CLONE/build/xbar_tile/final/xbar_tile.v``, with
``ECO1_GATE_RUN=build/eco1/runs/gate_onset_release12``) failed as it must::

   BENCH FAIL 101.3 ns edge 112: TILE_INFO reads 0x00000502 with revision 0 in bits 15:12, expected 0x00001502 with revision 1
   BENCH FAIL 426.3 ns edge 469: copy 0, onset with the clear: MISMATCH0 reads 0, expected 1
   BENCH FAIL 831.3 ns edge 916: copy 1, onset with the clear: MISMATCH1 reads 0, expected 1
   BENCH FAIL 1236.3 ns edge 1362: copy 2, onset with the clear: MISMATCH2 reads 0, expected 1
   BENCH FAIL 61391.3 ns edge 67612: copy 0, onset with the clear at 0xffff: MISMATCH0 reads 0, expected 1
   ...
   BENCH FAIL 62006.3 ns edge 68289: read of 0x12 gave 0x00000000, expected 0x00000001
   BENCH FAIL: 10 errors
   FAIL: mismatch_onset on CLONE/build/xbar_tile/final/xbar_tile.v

The clear wins in every case of an onset with the clear, at 0xFFFF too, and
the final reads of the three counters give 0 for the same reason. The onsets
before and after the clear read 0 and 1 there, as at RTL.

Not checked at gate level:

- No timing was annotated and no timing check ran. The clock tree's buffers
  switch with no delay, so the run says nothing about skew, races or the
  clock gates' setup, which sign-off's timing covers.
- The L cells ran on the RVT models, since the kit has no Verilog of its other
  threshold voltages. The function is the same, but the L models themselves
  were not read.
- The probes force ``ENA`` on the wrapper of each clock gate, which a real
  upset cannot do. The run shows that the counters count right when a copy
  disagrees, not how a copy comes to disagree.
- Only the tile ran, with seed 1. The top's ``mismatch_onset`` did not run on a
  netlist, and of the ECO's other tests only the tile's ``mismatch_clear`` ran,
  as the check of the set-up.
