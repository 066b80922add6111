Switch tile: first placement
============================

The tile was taken from synthesis through placement, setup repair, the placed
checks and the equivalence check in one ``make xbar_tile`` on the RTL of
commit 728706d, with four threads. The whole run took 1 minute 53 seconds.
Timing is at SS (0.63 V, 100 C) in the functional mode, with scan flops,
clock gates, 5% derates, 27 ps of setup uncertainty and ideal clocks. No clock
tree, hold repair or routing was run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after synthesis
     - 27,436, of which 5,863 registers, 3,957 um2
   * - Outline
     - 137.51 x 55.00 um (2.500 to 1), core 7,535 um2 at 52% of the
       netlist's area
   * - Cells after placement and repair
     - 30,165 and 918 taps, 4,618 um2, 61.3% of the core
   * - Setup before repair, functional
     - WNS -75.3 ps, TNS -24,328 ps, 872 endpoints
   * - Setup after repair, functional
     - WNS +21.3 ps, TNS 0
   * - Setup after repair, scan shift
     - WNS +799.8 ps, TNS 0
   * - Hold, ideal clocks, not repaired
     - -59.8 ps functional, -9.1 ps shift
   * - Scan
     - 8 chains: one of 253 flops on ``clk_ring``, seven of 801 or 802 on
       ``clk_core``; 16 synchronizer first stages, none at a chain's end
   * - Scan enable tree
     - 269 leaves (at most 32 loads each, inside their loads' fence), 16
       branches and a root
   * - Closest corresponding registers of two copies
     - 4.37 um (5,757 pairs)
   * - Equivalence of the placed netlist with the RTL
     - equivalent, 9 s
   * - Early sign-off on the placed DEF
     - PARTIAL: lock, placement, exceptions, constrained and sdc pass

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 3 s
   * - Floorplan, scan swap, fences, grid and pins
     - 8 s
   * - Placement and chain stitching
     - 37 s
   * - Setup repair
     - 14 s
   * - Placed checks, both modes
     - 6 s
   * - Equivalence
     - 9 s

Floorplan
---------

From the spine edge up, the pin strip is 4.59 um high and holds no register.
Each copy band is 12.96 um high: its lower 5.40 um hold the four input FIFOs,
each under its port's quarter of the edge, and its upper 7.56 um hold the
rest of the copy. The bands are 3.24 um apart. The back strip is 4.05 um
high. Its top three rows hold the ring node and the other registers that are
not triplicated. The triplicated registers outside the copies (ring core
copies, reset and request synchronizers, mismatch counters, ring output
registers) sit in 6.3 um boxes below them that repeat copy 0, 1, 2 from west
to east, 3.02 um apart.

Cause and fix
-------------

The first placement put each input FIFO near the middle of the tile (centres
at x = 72 to 98 um for ports 0, 1 and 3), pulled there by the crossbar. Each
FIFO now has a fence of its own under its port's pins. That lengthens the
crossbar, and before repair the read pointer loop missed by 138 ps against 66
ps without the FIFO fences, on the RTL of that time. Repair closes the loop in
both cases.

The triplicated registers of the back strip first took its west, middle and
east thirds. Each copy votes the other two, so those votes crossed up to 90
um, and the ring core's parity check (``held`` to ``error``) stayed 59.8 ps
short after repair, with the full adder's sum output as its slowest stage.
Repeating boxes of about 6 um, and barring FAx1 in synthesis, met it.

Repair adds buffers outside every group. Legalization then left 37 cells of
the copies outside their fences and 121 other cells inside them. A hook now
gives each new cell the fence of the cell that drives it before detailed
placement, and the floorplan check finds none out of place.

Repair first ran on the flow's constraints with ``scan_en`` free, and left the
functional mode 15 ps short. It now repairs in the functional mode. With ``scan_en`` free, the placer also built
the enable as a chain of 12 buffers with a 267 ps slew. The flow now holds
``scan_en`` at 0 and builds its tree by location after the chains are
stitched.

Two causes lay in the RTL and were mended there. The test clock mux, written
as ``?:``, was mapped with a consensus term, which kept ``clk_core`` on the
ring domain under case analysis (on a trial netlist with the same wrapper, the
floorplan's repair saw -1,371 ps at ``ring_out``); the wrapper is now built
from kit gates. The mismatch flags
were computed from the copies' next state through the pin voters into the
counters, 20 cells, -204 ps before repair; they are now registered where they
arise.

Worst paths before repair
-------------------------

These paths of the RTL miss before repair and are closed by it. The loop
through the read pointer is the one that the plan expects at the limit.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells (buffers)
     - Slack
     - Endpoints
   * - ``u_copyK/u_inputN.read_pointer``
     - ``u_copyK/u_inputN.read_pointer``
     - 28 (9)
     - -75.3 ps
     - 38
   * - ``u_copyK/u_outputN.tx_flit``
     - ``port_flag``
     - 11 (3)
     - -74.1 ps
     - 1
   * - ``u_copyK/u_inputN.read_pointer``
     - ``u_copyK/u_outputN.tx_flit``
     - 28 (11)
     - -63.0 ps
     - 337
   * - ``u_copyK/u_scrubN.pending``
     - ``u_copyK/disagree``
     - 16 (2)
     - -55.5 ps
     - 1
   * - ``u_ring_core.u_copyK.held``
     - ``u_mismatchN.count``
     - 13 (4)
     - -53.7 ps
     - 1

The ``port_flag`` registers take the pin voters' flags, but as registers
outside the copies they sit in the back strip, about 50 um from the voters.

Not run or not checked
----------------------

No clock tree, hold repair, routing, IR drop or full sign-off was run. Hold of
the scan paths waits for the clock tree stage, which is to free ``scan_en``
in the flow's constraints. SLVT cells were not loaded. The outline follows the
netlist's area, so it moves with the RTL (137.62 x 55.05 um on an earlier
netlist).
