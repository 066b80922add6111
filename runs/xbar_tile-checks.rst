Switch tile: the checks after placement, seen to fail
=====================================================

The flow stops after placement on an unconstrained endpoint, a constraint
that names nothing, an illegal macro or an unconnected supply
(``flow/xbar_tile/check.tcl``, ``check_mode.tcl`` and the log check in
``tools/``), and ``scripts/check_floorplan.tcl`` holds the placed DEF and the
flow's settings to the floorplan and scan plan. The failures below were seen
before these checks passed on the run of ``xbar_tile-placement.rst``.

Unconstrained endpoints
-----------------------

The first placed check, on constraints that bounded the resets by
``set_max_delay`` alone, stopped the run::

    Warning: There are 2 input ports missing set_input_delay.
      rst_core_n
      rst_ring_n
    Warning: There are 9 unconstrained endpoints.
      u_core_reset_sync.u_sync0/stage1$_DFF_P_/D
      ...

The timer does not time a path from an input without a delay, so the bound
alone left the reset synchronizers' first stages untimed. Both resets now have
an input delay of 0 against their own clock, and the bound of one core period
applies to them. A copy of the constraints without those two lines
fails the same way again.

A name that matches nothing
---------------------------

A copy of the constraints with ``set_input_delay 100 -clock clk_core
[get_ports no_such_port]`` added was read by the placed check. The timer only
printed a warning that the port was not found.

The first log check looked for "Warning" in its own case and passed; it now
ignores case and fails with "the constraints left warnings".

Floorplan and scan check
------------------------

On a copy of the placed DEF in which one register of copy 1 was moved next to
its twin in copy 0, the check failed::

    FAIL: 0 netlist cells of a copy out of its group, 1 cells outside their copy's fence, 0 other cells inside a fence
    FAIL: 1 of 5757 pairs closer than 3 um, closest 1.08 um (u_copy#/u_input0/g_slot\[0\]/u_slot/data\[5\]$_SDFF_PP1_)
    FLOORPLAN CHECK FAILED: 2 findings

With ``MAX_ROUTING_LAYER`` set to M7 in a copy of the config, it failed with
"MAX_ROUTING_LAYER is M7, not M6", the layer of the specification's limits.
During the bring-up it also found FIFOs away from their ports' pins and
repair buffers outside their fences, which the flow then mended. Its first
tracing of the chains stopped at a buffer on a scan net; it now follows
buffers.

Equivalence
-----------

The first equivalence job named no reset. After eight minutes the
equivalence checker gave no answer, and the flow counts that as a failure. With both resets held low at the start the
proof takes 9 seconds.

Not checked
-----------

No macro exists in the tile, so the macro rule has been seen to pass only. An
unconnected supply pin was not planted as a fault.
