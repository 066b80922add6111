Design review
=============

Each row gives a case that failed in the plan, its severity, what the
specification now does about it and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Line routing sends nothing over the link between tiles 7 and 0, so the
       power virus leaves that link and its spine stages idle and the IR maps
       miss about 6% of the power.
     - serious
     - The reset table sends agents 0 and 1 from tile 7 to port 3 and agents
       14 and 15 from tile 0 to port 0. The virus streams agent 2i to 2i+2
       and 2i+1 to 2i-1, a permutation at every crossbar.
     - ``workload`` at both levels, which fails on an idle port, and the
       ``bench_port_gbps`` goal
   * - R2
     - An agent that registers ``ag{a}_rx_credit`` before spending it closes
       the loop in six cycles and gets 58.7 Gb/s.
     - serious
     - Agents must spend a credit in its arrival cycle, write a flit on the
       first edge and hold five slots. ``ag{a}_rx_credit`` gets 549 ps of
       output delay.
     - Top ``workload`` with agents that meet only this minimum, the
       ``bench_port_gbps`` goal, and sign-off ``timing``
   * - R3
     - A clock gate blocks the synchronous reset of a gated route table, and
       an upset in a gated bit is never reloaded, so a second upset in
       another copy changes the route.
     - serious
     - Voted state is never gated, and every gate's enable includes reset.
     - The four-state reset simulation, and the upset testbench with a
       route-table bit flipped
   * - R4
     - A partner that keeps its credits while the receiver resets counts 10
       credits against 5 slots. A short reset pulse is caught by some
       synchronizers only, and one upset in one synchronizer resets a tile
       alone.
     - serious
     - All link partners share ``rst_core_n`` with a minimum length and a
       window. The reset synchronizers are triplicated and voted. A link
       handshake is not needed, because the fabric and its agents are one
       reset domain.
     - ``core_reset`` and ``reset_pulse`` at both levels, the protocol models
       with skewed reset release, and the upset testbench on one synchronizer
       stage
   * - R5
     - An upset in the frame that a ring node holds, after its parity check,
       writes a wrong route into all three copies without an error.
     - serious
     - The parity travels with the request and is checked again before the
       core-side write. The core-side request registers are triplicated and
       voted.
     - The upset testbench on the held address and data, and tile
       ``parity_error``
   * - R6
     - A core reset during a ring read clears the acknowledge and the read
       data after the ring side has seen the acknowledge, and the read
       returns zero with done.
     - serious
     - The core side of the handshake is reset by the ring reset only. An
       access that meets a core reset ends with error.
     - ``core_reset`` at both levels, with a core reset at each core cycle of a
       ring read
   * - R7
     - The top's own cells need about 17,000, not the planned 14,000.
     - serious
     - The specification derives about 17,000. The ceiling of 28,000 stands,
       and the first synthesis sets the planned size.
     - The top's first synthesis, recorded in runs/
   * - R8
     - At 2.3 W/mm2 and 15 mA for each VDD bump, one feed point for each bump
       gives more than 2.5% of drop at the top alone.
     - serious
     - Each rail is fed at the M9 points under its own 16 um pads, the M8 and
       M9 mesh is at most 2.4 ohms a square for each net, and M7 straps run
       over the spine.
     - Sign-off ``ir`` of the top, and the IR maps before and after each grid
       change
   * - R9
     - The frame has no room for nodes 8 to 15, so a write to the top's
       registers reaches tile 0 and overwrites its route table.
     - moderate
     - A 2-bit status frees a fourth node bit. The master serves node 8, and
       nodes 9 to 15 end with an error at once.
     - Top ``host_access`` to nodes 8 and 9
   * - R10
     - A route table rewritten one tile at a time under traffic passes a mixed
       table with a cycle of four packets, and deadlocks.
     - moderate
     - A change under traffic is allowed only where the union of the old and
       new tables is free of deadlock. Otherwise the fabric is drained first.
     - The protocol models over every intermediate table, and
       ``route_change`` at both levels
   * - R11
     - Requests and responses of agents at opposite ends deadlock the fabric
       when each memory's responses wait behind the other cluster's requests.
     - moderate
     - Agents must accept every flit addressed to them, and requesters reserve
       space for their responses.
     - The protocol models with that rule, and top ``memory_agent``
   * - R12
     - A tile leaves ring reset a cycle after the master and clears the first
       frame, so a legal write times out.
     - moderate
     - After a ring reset the master holds ``host_req_ready`` low until a
       marker frame has returned.
     - ``ring_reset`` at both levels, with an access in the first cycle after
       the reset
   * - R13
     - The voted loop through read mux, route lookup, arbiter, grant fan-out
       and crossbar arrives at about 940 ps at SS in RVT, against 878 ps.
     - moderate
     - Both levels map to LVT first, and SLVT serves only repair.
     - Sign-off ``timing`` at SS, and the project's SLVT share script
   * - R14
     - With 2.2 ns in and out at each tile, the path from one tile's ring
       register to the next tile's exceeds 5 ns when timed flat.
     - moderate
     - ``ring_in`` and ``ring_out`` are registered at the pins, and
       ``clk_ring`` skew between tiles is held to 100 ps.
     - The project's flat timing script, in both clocks
   * - R15
     - An upset makes an idle ring stage carry a frame, the master takes it as
       the answer, and the real answer is taken for the next request.
     - minor
     - The master accepts an answer only if its node, address and write bit
       match the request.
     - The upset testbench, with an idle ring stage set
   * - R16
     - One upset in a waiting head's destination counts in every cycle until
       the flit leaves, thousands of counts for one upset.
     - minor
     - A counter counts the cycles in which its copy begins to disagree.
     - The upset testbench, which expects one count for each upset
   * - R17
     - A minimum input delay of -80 ps pads each tile input bit with about
       135 ps of hold delay, about 2,200 cells, where 57 ps would do.
     - minor
     - The minimum input delay is -50 ps, from the spine stage's own
       clock-to-output and vote at FF.
     - Sign-off ``timing`` (tile hold at FF), and the project's flat timing
       script for the top's hold
   * - S1
     - With a four-cycle reset and a window only on the exit, an agent whose
       reset comes seven cycles late sends headless body flits into the fresh
       FIFO and returns old credits, so the tile holds seven credits for five
       slots.
     - serious
     - The core reset lasts at least 16 core cycles, and every partner enters
       and leaves reset within 8 core cycles after the tile. A body or tail
       flit at an input without a lock is discarded and its credit returned.
     - ``reset_pulse`` at both levels, and tile ``headless``
   * - S2
     - An asynchronous edge reaches the three synchronizer copies up to 80 ps
       apart, so about 9% of edges are sampled a cycle apart, and every ring
       access counts as upsets.
     - moderate
     - The synchronizer voters of the core reset, the ring reset into the
       core domain and the handshake request vote but are left out of
       mismatch detection.
     - Upset cases ``request_sync_skew`` and ``reset_sync``, which sample an
       edge a cycle apart in one copy and expect no count, and the counter
       reads that end every bench run.
   * - S3
     - An upset in a waiting head's destination makes the copies' arbiters
       disagree anew at every arbitration boundary, so one upset counts many
       times.
     - minor
     - The head, tail and destination bits of each input's oldest flit are
       voted across copies before route lookup.
     - Upset case ``head_destination``, which expects one count while ten
       arbitration boundaries pass
   * - S4
     - An idle ring frame was all zeros, so an upset of its status bits made
       a done frame with good parity for node 0, address 0, write 0, which
       the master took as the answer to a read of ``ROUTE[0]`` of tile 0.
     - moderate
     - Idle frames carry odd parity, and the master drops a returning frame
       whose parity is wrong.
     - Upset cases ``ring_idle_status`` and ``ring_idle_status_zero``
