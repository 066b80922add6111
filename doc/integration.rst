Sarmiento-XBAR integration notes
================================

The fabric is delivered as one block, ``xbar_top``, which contains eight
placements of the hardened switch tile ``xbar_tile`` along a central spine. It
joins sixteen agents on a 1.1 GHz core clock and is configured over a register
ring on a 200 MHz clock. The block is about 590 by 144 um, routes signals up to
M7 and carries its own M8 and M9 power mesh. Figures on this page that runs/
does not yet record are estimates from ``doc/specification.rst``.

Views
-----

The Makefile builds these views for both levels:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout, with the tiles merged into the top
   * - LEF
     - Abstract with outline, pins and blockages. The tile abstract is used
       inside the top, and the top abstract by the chip.
   * - Liberty
     - Timing model, one for each sign-off corner (SS for setup, SS and FF for
       hold)
   * - Netlist
     - Verilog netlist of the routed design, with scan
   * - SPEF
     - Extracted parasitics of the routed database
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes

Tile abstract
-------------

The tile is about 135 by 54 um and is placed only at R0 (tiles 0 to 3, below
the spine) or R180 (tiles 4 to 7, above it). All link pins and ``scrub_step``
lie on the long edge that faces the spine, in the order port 0, 1, 2, 3 from
the west end in the R0 view. Ring, clock, reset, test and ``tile_id`` pins lie
on the opposite edge. The pins are on M5. The tile uses M1 to M6 for signals
and its grid, with its supply pins on M6, and leaves M7 free for the top.

Top pins
--------

Each agent's pins lie on the die edge behind the agent's tile, so agents 0 to
7 are on the south edge and agents 8 to 15 on the north edge. Clock, reset,
host and test pins enter at the west end, where the ring master sits. The
agents' link flops must be placed next to their pins, because the agent ports
are budgeted with the agent's flop adjacent (see Timing budgets in the
specification).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - What you must supply
   * - ``clk_core``
     - 1.1 GHz in function. The same pin carries the 100 MHz scan shift
       clock.
   * - ``clk_ring``
     - 200 MHz, with no phase relation to ``clk_core``
   * - ``rst_core_n``
     - Active low, may be asserted and released asynchronously. Held low for
       at least 16 core cycles.
   * - ``rst_ring_n``
     - Active low, may be asserted and released asynchronously. Held low for
       at least four ring cycles.

Both resets are synchronized inside each level. Every agent must be reset
together with the fabric by ``rst_core_n``, entering reset within 8 core
cycles after the fabric and leaving it within 8 core cycles after the fabric.
If you distribute the reset to the agents through your own synchronizers or
buffers, their delay must stay inside this window. A ring reset alone does not
disturb traffic, and a core reset alone loses every flit in flight.

Agent obligations
-----------------

Each agent must:

- spend a credit in the cycle in which ``ag{a}_rx_credit`` delivers it, write
  an arriving flit into its buffer at that edge, and hold at least five slots,
  or its link runs below full rate,
- fit its path from the ``ag{a}_rx_credit`` pin to its next flop in 549 ps,
  the output delay that the top is signed off against,
- be reset by ``rst_core_n`` within the window above,
- accept every flit addressed to it, whatever it can send itself,
- reserve buffer space for the responses it has requested.

You may rewrite the route tables under traffic only where the union of the
old and new tables is free of deadlock. Otherwise you must drain the fabric
first. The link protocol and route tables are in ``doc/interface.rst``.

Power
-----

Bumps of 16 um sit on a 50 um pitch over the die, alternating VDD and VSS. Each
rail is fed at the M9 points under its own pads, and no other feed is assumed.
The power virus draws about 195 mW at TT, about 15 mA for each VDD bump. Of the
3% static drop allowed on each rail, the top takes 2.0% and the tile 1.0% at
1.25 times the power-virus power. The drop in your package and bumps is not
part of this budget.

Scan
----

Every flop is a scan flop. The tile has 8 chains and the top 16, on
``scan_in`` and ``scan_out``. Raise ``test_mode`` to clock the ring domain from
``clk_core``, so that every chain shifts on the core clock pin, and raise
``scan_en`` to shift. ``scan_en`` also forces every clock gate open. The chain
lengths are set by scan insertion and are reported with the netlist.

What is measured where
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Where it is measured
     - Status
   * - Setup and hold in both modes, port budgets, skew
     - Sign-off timing of each level, on extracted parasitics with 5% OCV
     - Not measured yet
   * - Timing across the tile boundary, in both clocks
     - The project's flat timing script
     - Not measured yet
   * - Static IR drop
     - Sign-off IR check of each level, at the power-virus activity of the
       ``workload`` run
     - Not measured yet, 195 mW is an estimate
   * - Port rate
     - ``workload`` runs at both levels (``bench_port_gbps``)
     - Not measured yet
   * - Latency without contention
     - ``latency`` runs at both levels
     - Not measured yet
   * - SLVT share
     - The project's SLVT share script
     - Not measured yet
   * - Cell counts and area
     - Synthesis and placement of each level, recorded in runs/
     - Estimates: about 24,000 cells a tile and 17,000 of the top's own
   * - Upsets in the field
     - ``MISMATCH`` registers of each tile, read over the ring
     - In operation
