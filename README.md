# Sarmiento-XBAR

Sarmiento-XBAR is the fabric switch of a radiation-tolerant satellite payload
processor, in ASAP7 at 1.1 GHz. A tile (`xbar_tile`) is a 4-port switch for
66-bit flits built three times in lockstep, with a majority voter on every
output and on the feedback of every state register, a scrub walker for its
flop FIFOs and per-copy mismatch counters. The tile is hardened once and placed
eight times under a spine top (`xbar_top`) that holds a triplicated pipeline
stage on every link, the register ring master and the scrub sequencer, and
joins sixteen agents.

![Spine top: eight tiles at R0 below the spine and R180 above it](doc/images/xbar_top_placed_small.png)

The tile is signed off: `signoff run signoff/xbar_tile.toml` gave SIGNOFF PASS
on the RTL of commit cfb8e29 (recorded in `runs/signoff.csv` at commit
bae10fc). **The top is not signed off.** It is routed to GDS on the tile's
views, and its open items stand in `signoff/pending` with their figures.

The RTL is frozen at commit cfb8e29. After it, an RTL change needs a reason
from a report, a review or a failing test. The tile's outline as built is
137.54 x 55.01 um (7,566 um2) at 52% starting utilization.

## Targets and results

| Target | Limit | Tile | Top |
|---|---|---|---|
| Payload rate of the slowest port, power-virus workload | at least 70 Gb/s | 70.4 Gb/s | 70.4 Gb/s (bench) |
| Flit latency without contention, port register to port register | at most 5 cycles | 1 cycle | 1 cycle per tile crossed |
| Setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | no negative slack | +25.9 ps | +58.8 ps; flat +29.9 ps |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +5.8 ps (FF) | +7.1 ps (FF); flat +7.0 ps (FF) |
| Link ports, input and output delay | 360 ps | met in sign-off | met in sign-off |
| Ring ports | 2.2 ns | met in sign-off | met in sign-off |
| Clock skew within a tile, and among the top's own flops | 80 ps | 34.8 ps | 18.5 ps; 28.7 ps in each tile, flat |
| Skew from a tile's port registers to the spine flops | 100 ps | | 26.6 ps, flat |
| SLVT share of cells | at most 32% | 0% (0 of 34,487) | 2.8% (1,017 of 36,059) |
| Static IR drop at power-virus power (1.25 times that power in brackets) | 0.8% tile, 1.6% top | 0.57% (0.71%) | 1.42% (1.78%) |
| Cells, synthesis | 54,000 tile, 28,000 top's own | 27,446 | 18,097 |
| Lines and branches covered | 90% | 100%, 100% | 98.6%, 98.7% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% | 86.7%, 100% (83.3% in other runs) |

Tile figures are from the tile's whole sign-off at commit bae10fc. Top
figures are from the top's second whole sign-off (run top-route-9, recorded
at commit d18541e), and the flat figures from the project's own scripts
(`make flat-timing`, `make clock-skew-xbar_top`, `make slvt-share-xbar_top`) on
that layout. That whole run failed equiv and rtl on the tiles' first scan
inputs, which the top's chain heads drive where the RTL wires the ports, and
record, for want of a row. The configuration now holds those pins at 0 in
functional mode, which passed equiv and rtl in a run of its own, but no whole
run has yet confirmed it, so the top is not signed off. The IR maps before
and after the change of the top's grid are in `runs/xbar_top-layout.rst`
(2.02% before, 1.42% after), and it has not been shown that no setup slack
was lost to the grid, because other changes came between the two runs. Power in
its workload is 31.0 mW, about twice the plan's 16 mW, and the top's IR drop
is computed with each tile at that power. `runs/README.rst` lists every run
with its figures, and each record beside it gives the paths, the diagnosis
and the fix.

## Using the repository

You need the installed `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`, with the ASAP7 platform), OpenROAD, Verilator, Rumur (for
`make model`) and the team's synthesis, layout, simulation and equivalence
tools. `tools/README.rst` names them, gives their versions and says which one
runs each step.

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing (`bash .ci/run` is the test command) |
| `make upset` | The upset testbench: forced upsets in one copy, masking, resynchronization and one count per upset |
| `make xstate` | The four-state reset simulation of both levels |
| `make model` | The protocol models, outside CI (about 13 minutes) |
| `make xbar_tile-layout` | The tile from RTL to GDS and its views |
| `make top-layout` | The top from RTL to GDS and its views, on the tile's views |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make own-checks` | The project's own checks: scan shift through every chain, SLVT share, clock skew, flat timing |
| `make signoff` | Every level from a clean checkout to GDS, its whole sign-off and the own checks |

`make ci` runs `signoff run --only lock,design,bench,coverage` at both
levels, with mutants at the tile, the upset testbench, the four-state
simulation, the tile's flow through global placement with its equivalence
proof, floorplan check and early sign-off, the tile's route to its views, and
the top's placement and early sign-off on those views. The top's mutants run
only in `make signoff`, because their score moved between 25 and 26 of 30 on
the same RTL with the load on the machine. CI ends with a line that counts the
passed and failed steps.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | The specification: pipeline, credit loop, scrub, ring, floorplan, power and timing budgets, known limitations, protocol model findings |
| `doc/interface.rst` | Ports, registers, formats, the link protocol and the outcome of every collision |
| `doc/design_review.rst` | The review of the plan: failing cases, fixes and the tests that cover them |
| `doc/integration.rst` | Notes for the team that integrates the fabric |
| `runs/` | The table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `tools/README.rst` | The tools, their versions and which one runs each step |
