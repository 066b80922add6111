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
on the RTL of commit cfb8e29, first at commit bae10fc and again from a clean
checkout of commit c888724 with every recorded figure equal
(`runs/signoff.csv`). **The top is not signed off.** It is routed to GDS on
the tile's views, and three whole sign-offs of it from a clean checkout of
commit c888724 passed every check but mutants, with its figures recorded in
`runs/signoff.csv`. The top's benches catch 25 of the 30 drawn mutants
(83.3%, at least 85% needed), and the miss stands in `signoff/pending`.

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
| Skew from a tile's port registers to the spine flops | 100 ps | | 26.6 ps (FF), flat |
| SLVT share of cells | at most 32% | 0% (0 of 34,487) | 2.8% (1,017 of 36,059) |
| Static IR drop per rail at 1.25 times power-virus power (3% shared out) | 1.0% tile, 2.0% top | 0.71% VDD, 0.64% VSS | 1.74% VDD, 1.77% VSS |
| Cells, synthesis | 54,000 tile, 28,000 top's own | 27,446 | 18,067 |
| Lines and branches covered | 90% | 100%, 100% | 98.6%, 98.7% |
| Mutants caught (failed or hung), all and control | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | **25 of 30 (83.3%)**, 20 of 20; 26 of 30 in a run of the mutants alone |

Tile figures are from the tile's whole sign-off (runs tile-route-6 and
tile-route-7). Top figures are from the top's whole sign-offs of run
top-route-10 (from a clean checkout of commit c888724), and the flat figures
from the project's own scripts (`make own-checks`) on that layout. Each tile
is counted at its own run's 31.0 mW, about twice the plan's 16 mW. The IR
figures are sign-off's at power-virus power times 1.25, since the drop of a
resistive grid scales with its current, and `make ir-maps` draws them
(`doc/images/xbar_tile_ir.png`, `doc/images/xbar_top_ir.png`).

The top's grid was changed once, to three M7 straps for each M9 strap
(commit fec5563). `make grid-before` rebuilds the top with the old grid and
draws its map (`doc/images/xbar_top_ir_grid_before.png`). At 1.25 times
power-virus power the drop was 2.58% on VDD and 2.23% on VSS before the
change, against 1.74% and 1.77% after it. Setup at SS was +67.1 ps before and
is +58.8 ps after. The paths that cross the tiles on M7 gained slack (tile
pins +67.1 to +68.6 ps, link stages +80.1 to +88.6 ps), and the 8.3 ps of
worst slack went to a compare path of the scrub sequencer whose data nets
stay on M1 to M4, placed and sized differently once the grid had changed
(`runs/xbar_top-layout.rst`). It has not been shown that the old placement
of that logic can be had with the new grid.

Four of the five surviving mutants of the top sit in one of a tile's three
copies and show only after an upset, which no sequence at the top's ports
gives and which only the upset testbench (`make upset`) forces. The fifth
changes only scan mode, and sign-off sets such a mutant aside when its
analysis finishes in a fixed CPU budget. That happened in a run of the
mutants alone (26 of 30, 86.7%), but in none of the three whole runs, where
the analysis shares the machine with the DRC windows. `runs/README.rst` lists every run with
its figures, and each record beside it gives the paths, the diagnosis and the
fix.

## Using the repository

You need the installed `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`, with the ASAP7 platform), OpenROAD, Verilator, Rumur (for
`make model`), matplotlib from PyPI (installed into `build/venv` by
`make ir-maps`) and the team's synthesis, layout, simulation and equivalence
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
| `make ir-maps` | Maps of the static IR drop of both levels at 1.25 times power-virus power, from the last whole sign-off |
| `make grid-before` | The top rebuilt with its grid before the M7 change, with its slack, power and IR drop and its map |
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
