Base 2.0 with spare cells (tile-base2-1, top-base2-2)
=====================================================

Base 2.0 rebuilds both levels from release 1.4's RTL with ECO 1 and the
revision patch, with groups of 17 tied-off spare cells placed after global
placement (``doc/specification.rst``, Base 2.0 and release 2.0). The tile
was built at commit 0383165 (tile-base2-1). The top was built first at the
same commit (top-base2-1) and again at 4a020f6 (top-base2-2), and the hold
trim of release 1.4 then ran on top-base2-2. The figures below are from the
routed checks, the spare check, the hold survey and the sign-off runs of
these layouts with ``--record`` (``runs/signoff.csv``, rows
``xbar_tile-base2`` and ``xbar_top-base2``).

The top's first run failed
--------------------------

top-base2-1 failed its routed check with -577.5 ps of setup at SS in
function, on ``scan_in[9]`` into the scrub sequencer through about 1 ns of
hold cells:

.. code-block:: text

   Figures slow: setup WNS -577.5 TNS -161854.4, hold WNS 29.0 TNS 0.0 ps
   469.0  469.0   clock network delay (propagated)
   360.0  829.0 v input external delay
   ...
   -577.5   slack (VIOLATED)

The stage on the global routes reads the constraints again, so that the port
budgets count from the new mean clock arrival. The shift scenes were already
loaded at that point, and the mean-arrival search of the constraints ranks
every register over every scene. It took ``u_ring_master.local_wdata[3]``,
which is on ``clk_core`` in shift alone, as the reference of ``clk_core``'s
port budgets in function (``5_1_grt.sdc``). That register has no
``clk_core`` arrival in function, so every func port budget lost the tree's
latency. Setup read -396.9 ps and hold -397.0 ps before the repair, and the
hold repair added 4,857 cells. Release 1.4 ran the same re-read, and its
search happened to pick a ``clk_core`` register.

The fix (4a020f6) shows each read only the scenes of its own mode. A session
on the tree's database reads the same figures before and after the re-read
(+82.5 ps setup, +19.9 ps hold at SS). top-base2-2 reads +101.1 ps setup in
function and +26.1 ps in shift at SS, and +1.9 ps hold at FF.

Plan against build
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Tile (tile-base2-1)
     - Top (top-base2-2, trimmed)
   * - Spare groups
     - 33 tile, 18 top
     - 32
     - 17
   * - Spare cells (floor, ceiling 3%)
     - 561 (425), 306 (238)
     - 556, 1.77% of 31,399
     - 289, 1.17% of 24,623
   * - Worst register distance to a whole group
     - 20 um tile, 40 um top
     - 15.74 um
     - 35.31 um
   * - Hold cells on the agent and host inputs
     - near 2,500 from the flow, at most 2,029
     -
     - 2,500 from the flow, 1,890 after the trim

The spare check (``make spare-check`` on each final DEF) passed at both
levels. The flow alone left 2,500 hold cells on the agent and host inputs,
the stated expectation, so the trim stage ran as planned and left 1,890.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.4
     - Tile 2.0
     - Top 1.4
     - Top 2.0
   * - Cells after synthesis
     - 27,529
     - 27,547
     - 18,100
     - 18,100
   * - Cell area (um2)
     -
     - 4,785.7
     -
     - 4,939.5
   * - Power (mW)
     - 30.33
     - 30.27
     - 299.9
     - 299.44
   * - Setup at SS (ps)
     - +31.9
     - +38.5
     - +154.2
     - +26.6 (shift)
   * - Hold (ps)
     - +7.2
     - +7.0
     - +7.6
     - +3.5
   * - IR drop VDD, VSS
     - 0.72%, 0.66%
     - 0.59%, 0.63%
     - 1.76%, 1.78%
     - 1.76%, 1.77%
   * - Agent-input hold cells
     -
     -
     - 2,029
     - 1,890

Drop is the worst of the IR maps (``make base2-ir-images``) over 0.7 V.

Hand-off
--------

``make handoff`` at the clean commit 6261ea1 wrote 40 files (764.3 MB) with
both spare lists, and its manifest names that commit and the top's FAIL
verdict on the goal.

Gate level
----------

``make base2-gate-onset`` ran ``mismatch_onset`` at zero delay on the tile's
routed netlist (6 s) and on the top's routed netlist with the tile's (43 s).
Both ended with ``BENCH PASS``. It is the first run of this test on a top
netlist.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS xbar_tile-base2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL xbar_top-base2 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top missed one goal. Its worst setup is +26.6 ps in scan shift at SS,
from ``u_tile7``'s ring output to the ring master, against at least +149.2
ps. Release 1.4's top had about +295 ps on that path, so the loss is on the
new base, and its cause is not traced yet. The row stands in
``signoff/pending``.

Not checked
-----------

- The top's sign-off was not run again with the pending row, so its OPEN verdict is not on record.
- Of the own checks on the new layouts, scan shift and SLVT share passed at both levels and skew at the tile. The top's skew, flat timing, abstract and shift-view checks had not finished at this record.
- No layout picture with the spare groups marked was drawn.
