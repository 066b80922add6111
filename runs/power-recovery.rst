Power recovery, release 1.2
===========================

Release 1.1 drew 32.49 mW in each tile and 335.9 mW in the die over the
streaming cycles of the power virus (tile-route-9, top-route-14). The top's
drop at 1.25 times that power was 1.92% on VDD and 1.95% on VSS, against its
2.0%. This record traces the buffers behind that power to their causes, the
fix at each cause and the figures before and after. Release 1.2 is commit
04002cd, built as tile-route-12 and top-route-17.

Targets of this work, against release 1.1 and with every target of the
specification held:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
   * - Die power over the streaming cycles at TT, at least 5% lower
     - 335.9 mW
     - 300.2 mW (-10.6%)
   * - Tile hold buffers, at least halved
     - 2,360
     - 278 (-88%)
   * - Top drop at 1.25 times power, at least 0.1 points below 2.0% on each
       rail
     - 1.92% VDD, 1.95% VSS
     - 1.76% VDD, 1.78% VSS

The tile's link budgets
-----------------------

The minimum input and output delays of the tile's links (-50 ps and -100 ps)
allowed for the specification's full 100 ps of skew from a tile's port
registers to the spine flops. The top's tree holds far less: 39.8 ps at SS
and 32.3 ps at FF in flat timing of top-route-14. The budgets now derive from
a skew budget of 50 ps (da90ef7): input 0 ps (the spine stage's 50 ps of
clock-to-output and vote at FF, less 50 ps) and output -50 ps. The flat skew
check at the top (``make clock-skew-xbar_top``) holds that 50 ps, so a tile
placed in the fabric cannot see more skew than its constraints assume. The
specification's 100 ps limit is unchanged.

The agent and host inputs of the top keep a minimum input delay of 0 from the
mean clock arrival. An agent's flop gives at least 31 ps of clock-to-output
at FF (``SDFHx1``, the top's own flops in release 1.1's FF hold report) and
its output buffer about 8 ps more. The locked limits give these ports
``input_ns = [0.0, 0.36]``, and sign-off's port check requires the SDC's
minimum to be at most the first figure, so a positive minimum would fail
sign-off. This item stays open.

Delay cells and scan hops
-------------------------

The platform bars every cell whose name holds ``xp``, and with them the
kit's delay cells ``HB1xp67`` to ``HB4xp67``. Hold repair padded with chains
of ``BUFx2``. Both levels now free the delay cells for the repairs behind the
tree, on the global routes and on the routed tile (``delay_cells.tcl``), so a
short path takes one delay cell.

The chains were stitched by location before the clock tree, and only 1,850 of
the tile's 5,764 hops joined two flops on one leaf of the tree. After the
tree, ``flow/scan_regroup.tcl`` reorders each run of directly linked scan
flops so that the flops of one leaf follow each other. It keeps every run's
flops, its first scan input and its last flop, so chain ends, lengths and the
rule that no chain ends on a synchronizer's first stage stay as stitched. The
top's order file is rewritten to match.

.. list-table:: Scan hops on one leaf, and hold buffers on scan hops
   :header-rows: 1

   * - Level
     - Hops on one leaf, before
     - After
     - Scan-hop hold buffers, release 1.1
     - Release 1.2
   * - Tile
     - 1,850 of 5,764
     - 5,289
     - 526
     - 197
   * - Top
     - 7,671 of 10,185
     - 9,795
     - 466
     - 113

The scan shift simulation passes through every chain at both levels on the
regrouped netlists (``make scan-shift-xbar_tile scan-shift-xbar_top``).

.. list-table:: Tile, flow figures after the repair on the extracted routes
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Cells
     - Hold buffers
     - Setup SS (ps)
     - Hold FF (ps)
   * - tile-route-9
     - d99d756
     - release 1.1
     - 32,932
     - 2,360
     - +31.9 (sign-off)
     - +6.6 (sign-off)
   * - tile-route-10
     - da90ef7 with the delay cells of 8aa7115
     - budgets and delay cells
     - 31,652
     - 1,062, of which 1,004 on scan hops
     - +31.7
     - +7.8
   * - tile-route-11
     - 8aa7115
     - and the scan regrouping
     - 30,751
     - 262, of which 184 on scan hops
     - +30.4 (sign-off +35.7)
     - +7.5 (sign-off +7.2)

The delay cells alone moved the tile's padding onto the scan hops: the port
paths lost nearly all their buffers, and 950 hops took one ``HB1xp67`` each.
The regrouping then took most of those away. On tile-route-11 sign-off's
power check gave 30.32 mW and its drop 0.57% and 0.53% at power-virus power.

The top's repair buffers
------------------------

Of the top's 34,015 own cells in release 1.1, 11,432 were repair cells. The
power breakdown (``make power-breakdown``) follows each chain of them to the
ports and pins that it serves:

.. list-table:: Repair cells of the top by the nets they stand on
   :header-rows: 1

   * - Start
     - End
     - Release 1.1
     - Release 1.2
   * - Registers (voters)
     - Agent outputs
     - 3,376
     - 0
   * - Agent inputs (``agN_rx_flit``)
     - Stage flops
     - 2,853
     - 35
   * - Registers of another band
     - Tile input pins
     - 1,434
     - 50
   * - Registers of another band (tile outputs)
     - Stage flops
     - 1,349
     - 170
   * - Registers of the same band
     - Tile input pins
     - 1,023
     - 530
   * - Scan hops and ``scan_en``
     - SI, SE
     - 877
     - 116
   * - Other
     -
     - 520
     - 175
   * - Total
     -
     - 11,432
     - 1,074 (the rows are rounded shares of chains that end on several
       kinds of pin, and add to 1,076)

The names tell the step: 7,051 ``rebuffer`` cells from the timing-driven
global placement, 3,425 ``load_slew``, 828 ``max_length`` and 88 ``wire``
cells from the repair on the global routes. That repair counted 3,678 nets
into or over the tiles whose edges it would sharpen and 1,639 long wires,
against only 3 slew violations. These are the router's cures against switching
neighbours: it sharpens every edge into a tile and over one, and cuts long
wires, though no limit of the specification or of sign-off asks for it.

The cause was proved on release 1.1's clock-tree database: a repair of its
global routes with the cures inserted 3,557 buffers and without them 14, for
the 3 real slew violations, at the same worst setup slack (+79.8 ps). The
top's placement now sets them off before global placement, and the tool keeps
the setting in the database (``tools/xbar_top_repair.tcl``, 9e9bec6).

.. list-table:: Top, attempts at the repair buffers
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-grt-e1
     - Global placement without its repair (``GPL_KEEP_OVERFLOW = 0``),
       cures on
     - The repair behind the tree met a worst setup slack of -855 ps and
       inserted 6,368 buffers; 8,986 repair cells at global route. Not kept.
   * - top-grt-e2
     - Cures off, delay cells free
     - Global placement lowered the cell area by 1.7% instead of adding 80%;
       25,043 own cells at global route, setup +75.1 ps at SS, hold +8.8 ps
       at FF. Kept.
   * - top-route-15 (8aa7115)
     - As e2, with the scan regrouping, on tile-route-11
     - 26,966 own cells, 4,837 hold buffers
   * - top-route-16 (3ad6e44)
     - Port budgets counted from the mean arrival on the global routes
     - 25,707 own cells, 1,054 repair cells, 3,578 hold buffers; sign-off
       setup +154.0 ps, hold +7.6 ps

Hold at the top's agent inputs
------------------------------

Without the repair cells, whose delay had covered the agent inputs' hold, the
top's hold buffers rose. In top-route-15 the repair on the global routes
timed the ports against the register that stood at the mean clock arrival
behind the tree, on placement estimates. On the global routes that register
arrives 18 ps before the mean, and hold in shift at FF read -16.8 ps (TNS
-4,219 ps) before repair. Read again from the mean on the global routes
(3ad6e44), the worst is -7.1 ps (TNS -114 ps) in both modes, and that stage
inserts 2,291 hold buffers instead of 3,550.

Sign-off still finds the agent inputs padded past their need. Two attempts
to pad them on the extracted routes instead were not kept:

- top-route-e3: the repairs before routing aimed at -15 ps of hold and a
  repair on the extracted routes at +5 ps. The latter inserted 3,070 hold
  buffers.
- top-route-e4: the same, with the port budgets read again from the mean
  arrival on the router's extraction. It read hold at -64.4 ps (SS) and
  -43.2 ps (FF) before its repair and inserted 2,970 buffers.

Where the padding comes from was then traced on the databases of
top-route-17, with scratch timing sessions that are not part of the flow:
the flow's own timer on the database after each stage, with the flow's
constraints, and OpenSTA on sign-off's FF inputs (its netlist, extraction and
constraints). Each gives the hold slack at FF of the 3,264 endpoints that
the agent inputs reach:

.. list-table:: Hold slack at FF of the agent inputs, top-route-17 (ps)
   :header-rows: 1

   * - Where
     - Least
     - Tenth part
     - Median
     - Greatest
   * - Behind the tree, after its repair, placement estimates, both corners
       loaded
     - +4.3
     - +15.5
     - +23.4
     - +81.9
   * - Global routes, after their repair, both corners loaded
     - +2.9
     - +13.9
     - +35.6
     - +59.3
   * - Routed and extracted, both corners loaded
     - +5.1
     - +15.8
     - +42.0
     - +62.5
   * - Routed and extracted, FF alone
     - +13.8
     - +24.5
     - +50.7
     - +71.3
   * - Sign-off's FF inputs
     - +12.0
     - +20.7
     - +46.6
     - +69.4

Three things add up:

- The repair behind the tree already leaves a median of +23.4 ps against
  its aim of a few ps. A delay cell gives 12 to 34 ps at FF, so a path
  padded past its need by part of a cell keeps that part.
- The median then grows by 12 ps on the global routes and by 6 ps more once
  routed, as the estimates of the agent wires and the clock leaves change.
  Each of these stages pads only what it reads short.
- The input delays count from a reference register that ``at_mean_arrival``
  chooses as the one nearest the mean at every corner loaded. With both
  corners loaded the flow chooses a register whose early arrival at FF is
  233.6 ps, and with FF alone one at 242.4 ps, so the two-corner sessions
  in which the flow repairs read every agent input 8.8 ps shorter than a
  session with FF alone. The session on sign-off's FF inputs, one corner as
  in sign-off, chose a register at 240.3 ps against a mean of 257.8 ps. The input delay starts at
  that register's early arrival (5% OCV off) and the stage flop's hold
  closes at its late one, with no common path credited between the two.

On ``ag05_rx_flit[30]``, for example, sign-off reads +52.0 ps behind four
delay cells (75 ps of delay), where one ``HB2xp67`` (34 ps) and an
``HB1xp67`` would have served. A repair of these paths once, on the routed
and extracted layout, with one corner a session, should need far fewer
cells. e3 and e4 repaired on the extracted routes, but in sessions with both
corners loaded; the single-corner repair was not tried. This stays open, with
3,244 hold buffers on agent and host inputs in release 1.2.

Release 1.2
-----------

Release 1.2 is commit 04002cd, built by ``make signoff FLOW_THREADS=8`` in a
clean clone and recorded with ``--record``. ``release-1.2-signoff.rst`` holds
the verdict of every check of both levels from that run. Its layouts are those of
tile-route-11 and top-route-16: the commits between change no input of a
layout stage, and the figures repeat to the last digit.

.. list-table:: Release 1.2 against release 1.1, whole sign-off
   :header-rows: 1

   * - Figure
     - Tile, tile-route-9
     - Tile, tile-route-12
     - Top, top-route-14
     - Top, top-route-17
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS
     - +31.9 ps
     - +35.7 ps
     - +105.7 ps
     - +154.0 ps
   * - Hold at FF
     - +6.6 ps
     - +7.2 ps
     - +7.9 ps
     - +7.6 ps
   * - Clock skew
     - 25.4 ps
     - 21.4 ps
     - 9.2 ps
     - 20.2 ps
   * - Power over the streaming cycles at TT
     - 32.49 mW
     - 30.32 mW
     - 335.9 mW (own cells 76.0 mW)
     - 300.2 mW (own cells 57.7 mW)
   * - Drop at power-virus power, VDD and VSS
     - 0.56%, 0.53%
     - 0.57%, 0.53%
     - 1.53%, 1.56%
     - 1.41%, 1.42%
   * - Drop at 1.25 times
     - 0.70%, 0.67%
     - 0.72%, 0.66%
     - 1.92%, 1.95%
     - 1.76%, 1.78%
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
   * - SLVT share
     - 0%
     - 0%
     - 7.6%
     - 0.8%

Cells, hold buffers and repair cells are counted by ``make power-breakdown``
and the SLVT check. The flow's own count of top-route-17 gives 25,707 cells
and 1,054 repair cells, leaving out the 20 ``remap`` cells among others.

The tile's drop rose by 0.01 points on VDD at 7% less power. Its grid is
unchanged, and the drop follows where the remaining current is drawn, not
its sum alone.

The skew among the top's own flops rose from 9.2 to 20.2 ps, against its
80 ps limit; its cause was not traced.

The top's hold buffers nearly doubled. Of its 3,578, 3,208 stand on agent
inputs (3,151 on ``agN_rx_flit``) and 36 on host inputs; 113 serve scan
hops, against 466. In release 1.1 the rebuffering cells on the agent
inputs had given those paths their delay. The hold buffers draw 2.04 mW,
where the repair cells drew 23.7 mW in release 1.0. The top's pin buffers,
which now drive the long agent wires themselves, rose from 1,908 cells and
3.06 mW (top-route-13) to 2,291 cells and 7.13 mW.

On these layouts the project's own checks passed (``make own-checks``):
scan shift through every chain of both levels, the SLVT share, the clock
skew (23.3 ps in each tile and at most 28.1 ps at SS and 25.3 ps at FF from
tile to spine, flat, against the 50 ps budget) and flat timing
(+41.0 ps setup at SS, +7.4 ps hold at FF).
