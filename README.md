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

## Release 1.0

Release 1.0 is the layout and sign-off of commit 0948000, built by
`make signoff` in a clean clone of the repository: the tile from commit
50ff0a1 (run tile-route-8) and the top from commit 0948000 (run
top-route-13). The commits between them change only the top's grid script and the list of CI steps,
so the tile's inputs are the same at both. Both levels gave **SIGNOFF PASS**
in their whole sign-off, recorded in `runs/signoff.csv`, and the project's own
checks (`make own-checks`) passed on those layouts. One acceptance item stays
open: the grids cost a few picoseconds of slack against the grids before
their changes (below, and `signoff/pending`).

## Targets and results

| Target | Limit | Tile (tile-route-8) | Top (top-route-13) |
|---|---|---|---|
| Payload rate of the slowest port, power-virus workload | at least 70 Gb/s | 70.4 Gb/s | 70.4 Gb/s |
| Flit latency without contention, port register to port register | at most 5 cycles | 1 cycle | 1 cycle per tile crossed |
| Setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | no negative slack | +17.7 ps | +45.2 ps; flat +35.6 ps |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +5.9 ps (FF) | +5.4 ps (FF, shift), +7.0 ps (FF, func); flat +5.9 ps (FF) |
| Link ports, input and output delay | 360 ps | met in sign-off | met in sign-off |
| Ring ports | 2.2 ns | met in sign-off | met in sign-off |
| Clock skew within a tile, and among the top's own flops | 80 ps | 33.0 ps | 14.7 ps; 28.0 ps in each tile, flat |
| Skew from a tile's port registers to the spine flops | 100 ps | | 34.2 ps (SS), 26.7 ps (FF), flat |
| SLVT share of cells | at most 32% | 0% (0 of 34,086) | 5.2% (1,856 of 35,496) |
| Static IR drop per rail at 1.25 times power-virus power (3% shared out) | 1.0% tile, 2.0% top | 0.71% VDD, 0.63% VSS | 1.92% VDD, 1.96% VSS |
| Cells, synthesis | 54,000 tile, 28,000 top's own | 27,446 | 18,067 |
| Tile outline, die area | 7,490 to 7,645 um2 | 7,566 um2 (137.54 x 55.01 um) | |
| Lines and branches covered | 90% | 100%, 100% | 98.6%, 98.7% |
| Mutants caught (failed or hung), all and control | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 28 of 30 (93.3%), 20 of 20 |
| Setup and hold with the grid against the grid before its changes | no slack lost | +17.7 against +11.4 ps setup, +5.9 against +6.4 ps hold at FF (func) | **+45.2 against +49.8 ps setup, +5.4 against +7.1 ps hold at FF (shift)** |

| Figure, no limit | Plan | Tile (tile-route-8) | Top (top-route-13) |
|---|---|---|---|
| Power over the workload's 2,000 streaming cycles at TT | 16 mW tile, 195 mW die | 32.85 mW | 339.3 mW, of which the tiles 262.8 mW |
| Cells after layout | about 24,000 tile | 34,086, of which 3,464 hold buffers | 35,496 own cells, of which 3,676 hold buffers |
| Die | about 590 x 144 um | | 599.62 x 146.88 um |

Tile figures are from the tile's whole sign-off of run tile-route-8, and top
figures from the top's whole sign-off of run top-route-13. Flat figures come
from the project's own checks (`make own-checks`) on those layouts. The RTL is
the one frozen at commit cfb8e29. Each tile is counted in the top at its own
run's 32.85 mW. Power and drop are taken over the 2,000 cycles of the
workload run in which every port streams (`make activity-toggles` shows every
link flit bit toggling once a cycle there). The IR figures are sign-off's at
power-virus power times 1.25, since the drop of a resistive grid scales with
its current, and `make ir-maps` draws them (`doc/images/xbar_tile_ir.png`,
`doc/images/xbar_top_ir.png`). `doc/specification.rst` (Power and cells as
built) breaks the power and the cells down by group and traces the hold
buffers to the ports and scan hops that need them (`make power-breakdown`).

The top's mutants count the fabric upset testbench
(`tb/xbar_upset_fabric_tb.sv`), which sign-off runs as an extra bench. It
strikes one copy of every tile through a FIFO slot's clock gate while traffic
runs. An extra bench does not count at a sign-off run with `--release`, where
the top's own testbench alone catches 25 of 30 (83.3%) and the top would fail
mutants. The two survivors (29 and 32) need a credit count of 8 or a held ring
request with bad parity in two copies, which neither bench can give
(`runs/xbar_top-upset-bench.rst`).

`make tile-pictures` draws the routed tile with its cells coloured by band
(`doc/images/xbar_tile_bands.png`: pin strip red, copies 0, 1 and 2 yellow,
cyan and magenta with their FIFO fences olive, slate and blue, back strip
green)
and its clock tree (`doc/images/xbar_tile_clock.png`: sinks green, clock gates
yellow, buffers red, clock nets alone).

## What is closed and what is open

Both levels are signed off. `signoff run signoff/xbar_tile.toml` gave SIGNOFF
PASS (27 checks) on tile-route-8, and `signoff run signoff/xbar_top.toml`
gave SIGNOFF PASS (29 checks) on top-route-13, on the tile's views and GDS of
that run.

The RTL is frozen at commit cfb8e29. After it, an RTL change needs a reason
from a report, a review or a failing test.

These items are known and open:

- No slack lost to the grid is not shown. On commit 0948000, `make
  grid-before` and `make grid-before-tile` rebuild each level with the grid
  before its changes, with nothing else changed. The top loses 4.6 ps of
  setup at SS and 1.7 ps of hold at FF in shift with its grid, and the tile
  0.4 ps of hold at FF. The top's two builds share their placement and part
  in the repair behind the clock tree, and what in the denser grid moves that
  repair was not found (`runs/grid-before-after.rst`). The row `grid_timing`
  of `signoff/pending` holds it.
- Each tile draws 32.85 mW against the plan's 16 mW, and the die 339.3 mW
  against 195 mW. No limit caps power, and the IR drop stays within its
  limits at that power, the top's by 0.04 points.
- About 10% of the cells of each level are hold buffers. Most serve the
  minimum delays of the link and agent ports and the direct scan hops, and
  the specification lists the changes that would cut them. None has been
  tried.
- The tile's abstract draws its M5 blockage over the box of all its shapes,
  implants included, which reaches past the outline and covers the back-edge
  pins. The top's flow cuts the blockages back to the outline in its own copy
  (`doc/integration.rst`).

`runs/README.rst` lists every run with its figures, and each record beside it
gives the paths, the diagnosis and the fix.

## Hand-off files

`make handoff` collects both levels' files into `build/handoff`, one folder a
level, with `build/handoff/MANIFEST.txt` giving each level's sign-off verdict
and each file's size, SHA-256, commit, generator and source:

| File | Contents |
|---|---|
| GDS | Layout, with the tiles merged into the top |
| LEF | Abstract with outline, pins and blockages |
| Liberty | Timing model at SS, TT and FF |
| Netlist | Verilog netlist of the routed design, with scan |
| SPEF | Sign-off's extraction for each corner |
| SDC | Standalone constraints of the `func` and `shift` modes |
| Database | Final layout database after fill |
| Activity, IR maps | The power-virus activity of sign-off's power check, and the IR maps |

`doc/integration.rst` tells the team that integrates the fabric how to place
the tile, hook up its grid, clocks, resets and scan, and which figures were
measured where.

## Tools

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off (`signoff run signoff/xbar_tile.toml`, `make signoff` for
every level). You also need OpenROAD-flow-scripts (`$FLOW_HOME`, with the
ASAP7 platform), OpenROAD and OpenSTA, Verilator, Rumur (for `make model`),
matplotlib from PyPI (installed with its Pillow into `build/venv` by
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
| `make handoff` | The hand-off files of both levels and their manifest in `build/handoff` |
| `make own-checks` | The project's own checks: scan shift through every chain, SLVT share, clock skew, flat timing |
| `make ir-maps` | Maps of the static IR drop of both levels at 1.25 times power-virus power, from the last whole sign-off |
| `make power-breakdown` | Power, cells and hold buffers of both levels by group, from the last whole sign-off and the routed netlists |
| `make tile-pictures` | The routed tile's bands and clock tree, drawn into `doc/images` |
| `make grid-before` | The top rebuilt with its grid before its changes, with its slack, power and IR drop and its map |
| `make grid-before-tile` | The tile rebuilt with stock M6 straps over its pin strip, with its slack, power and IR drop and its map |
| `make path-groups` | The tile's worst setup and hold by path group, `tile_id` on its own |
| `make activity-toggles` | The toggle rate of every link flit bit in sign-off's power-virus activity |
| `make signoff` | Every level from a clean checkout to GDS, its whole sign-off and the own checks |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the upset testbench (the fabric cases included), the four-state
simulation, the rejection cases of the project's own checks, the tile's flow
through global placement with its equivalence proof, floorplan check and
early sign-off, the tile's route to its views, and the top's placement and
early sign-off on those views. CI ends with a line that counts the passed and
failed steps. A clean clone of commit 0948000 passed all 14 steps in 30
minutes 20 seconds on this machine while the top's whole sign-off ran beside
it. The top's coverage and mutants took 1,421 s of that, because each of the
30 drawn mutants and 20 control mutants reruns the top's bench and the fabric
upset bench, and the tile's function checks and layout steps ran alongside.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | The specification: pipeline, credit loop, scrub, ring, floorplan, power and timing budgets, power and cells as built, known limitations, protocol model findings |
| `doc/interface.rst` | Ports, registers, formats, the link protocol and the outcome of every collision |
| `doc/design_review.rst` | The review of the plan: failing cases, fixes and the tests that cover them |
| `doc/integration.rst` | Notes for the team that integrates the fabric: placement, grid, clocks, resets, scan, hand-off files and measured figures |
| `runs/` | The table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `tools/README.rst` | The tools, their versions and which one runs each step |
