Spine top: upset testbench of the fabric
========================================

The fabric upset testbench (``tb/xbar_upset_fabric_tb.sv``, top
``xbar_upset_fabric_tb``) runs the spine top once, as ``dut``, with its
sixteen agents, and upsets one copy of every tile while traffic runs at the
agent ports. It is registered in ``signoff/xbar_top.toml`` as an
``[[extra_bench]]``, so the sign-off counts it for coverage and mutants but
not at a release. ``make upset`` runs the same six cases (``fabric_round0`` to
``fabric_round5`` in ``tests/cases/upset_cases.txt``) on the simulator.

How an upset is forced
----------------------

The mutants check builds the bench on a flattened netlist of the top, in which
every register has lost its name and only kit cell instances keep theirs. A
reference such as ``dut.u_tile0.u_copy1.u_output3.credit_count`` builds for
coverage but not for mutants. A trial bench with that reference passed the
coverage check, and the mutants check failed because the bench did not build
on the netlist, which has no instance ``u_tile0`` under ``dut``. The check
does not refuse a bench that reaches inside ``dut`` as such.

The bench therefore binds a probe into the kit's clock gate cell model, which
both builds instantiate under the same instance path. On request, the probe
whose path matches holds the gate's enable high for one rising edge. The FIFO
slot behind the gate then loads its write data, which is all zeros while no
flit arrives and no scrub writes, so the flit held in that copy's slot is
lost. A strike that no probe or more than one probe takes fails the run. This
was seen on a target slot that does not exist.

Each case resets the top, sets ``SCRUB_INTERVAL`` to 32 and turns the scrub
off while it strikes. In every tile one agent (the holder) keeps its slots,
and the other (the parker) sends five flits that fill them, then a packet
that waits in the parker's input FIFO. The holders meanwhile send packets to
the parkers two and five tiles on. Then:

#. The waiting head (slot 0) is struck in the first copy, held for 60 cycles
   and scrubbed back. ``MISMATCH[k]`` of the first copy must read 1.
#. The same head is struck in the second copy and the body flit behind it in
   the first copy. If the first copy had not been restored, two copies would
   hold a wrong head and the vote would route it wrong.
#. Seven walks follow. Each parks a packet of one to four flits whose head
   lands in a chosen slot, and strikes that head in each copy in turn, with a
   scrub period after each strike.

Every flit delivered to an agent is checked against the reference model's
scoreboard (``tb/xbar_ref_model.sv``), and every packet must arrive. At the end
the bench reads all 24 counters over the ring and expects exactly one count
for each strike.

The rule for tiles and copies
-----------------------------

For round ``r`` (0 to 5) and tile ``t``:

.. list-table::
   :header-rows: 1

   * - Choice
     - Rule
   * - First copy struck
     - ``(t + r) mod 3``, then the next copy
   * - Parker
     - agent ``2t + (t + r div 3) mod 2``
   * - Walk ``w``, head slot and length
     - ``s = (r mod 3) * 7 + w``, slot ``(s + t) mod 5``, length ``1 + (s div 5) mod 4``

Every copy of every tile is struck in every round, and over three rounds
every parker's FIFO sees each length from each slot. The draw of the mutants
plays no part in the rule.

Not every upset kind of the tile's testbench (``tb/xbar_upset_tb.sv``) can be
forced this way. A credit count and a held ring request have no clock gate,
so they are still tested only at tile level.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All (at least 85%)
     - Control (at least 70%)
   * - Third whole sign-off on top-route-10 (``build/signoff/xbar_top``)
     - 25 of 30 (83.3%)
     - 20 of 20 (100%)
   * - Coverage and mutants with the fabric bench
       (``--only coverage,mutants -j 4``, ``build/signoff/fabric_mutants``, 23 minutes)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)

The draw is the same in both runs. The fabric bench catches three survivors
of the third whole run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - How
   * - 15, ``~flag_last`` stuck at 1 in ``u_tile0.u_mismatch1``
     - ``fabric_round2``
     - A struck head holds the flag high for many cycles, and the counter
       counts each of them.
   * - 23, ``occupied[4]`` stuck at 1 in ``u_tile5.u_copy2.u_scrub2``
     - ``fabric_round2``
     - Copy 2 does not restore a single struck flit, so the next strike
       leaves two wrong heads and the packet never arrives.
   * - 35, ``passed_empty`` term stuck at 0 in ``u_tile0.u_copy1.u_scrub1``
     - ``fabric_round0``
     - As for 23, in copy 1.

It also catches control mutant 99 (``flag_last`` inverted in
``u_tile3.u_mismatch1``), which the third run had proved to change no output
from its inputs. It changes the count only after a disagreement of two
cycles or more, which takes an upset. The draw then takes it in place of 116.
With no mutant on, all six cases passed twice in the mutant build.

Coverage with both benches is 98.6% of lines (365 of 370) and 98.7% of
branches (157 of 159), the same as the design's own bench reaches alone. At a
release only the design's own bench counts, so the mutants check would read
83.3% (all, below the bar) and 95.0% (control) there.

What is open
------------

Two survivors remain, and no test in the bench's reach can show them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it needs
   * - 29, ``count_up[2]`` stuck at 1 in ``u_tile0.u_copy1.u_output3``
     - A voted credit count of 7 and one more credit. The partner (tile 1's
       input 0) grants five, and its credit reaches the three copies through
       one voted spine stage, so one upset in one copy cannot raise the vote.
   * - 32, ``parity_good`` stuck at 1 in ``u_tile1.u_ring_core.u_copy0``
     - A held request with bad parity in at least two copies. All three
       copies capture the ring node's one frame register, which takes only
       frames with good parity and resets to zero. Only an upset of that
       register, which has no clock gate, gives it (the tile testbench's
       ``ring_held_request`` case).

With the check passing, the row ``xbar_top:mutants`` was taken out of
``signoff/pending``. Each remaining survivor is listed here with its cause.
No further test was written for either of them, because neither can be
reached by a port sequence or by a strike at a clock gate.

The six cases take 20.5 s in all in the sign-off's mutant build and 34 s on
the simulator (``make upset``). The probe depends on the name and pins of the
kit's clock gate cell (``ICGx2_ASAP7_75t_L``), so another gate cell would
need its own bind line.
