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

## Targets and results

The current release is release 2.1, the spare base of release 2.0 built again
after two repairs: a ring reset no longer ends an access as done with cleared
data, and synthesis keeps each copy's next-state logic apart
(`runs/release-2.1.rst`). The tile gave SIGNOFF PASS in run tile-base2-2 and
the top in run top-base2-6, the routed top of top-base2-4 with the hold trim,
the credit ports' buffer repair and the power recovery of the link-stage flops
(`doc/specification.rst`, Trim and power recovery of release 2.1). The
figures are from the sign-off runs of the tile at commit d93d85a and of the
top laid out at commit 734ffc5 and trimmed at commit 3bb3e48, recorded in
`runs/signoff.csv`, and the project's own checks on the same layouts. Earlier
releases are in `doc/releases.rst`.

| Target | Limit | Tile (tile-base2-2) | Top (top-base2-6) |
|---|---|---|---|
| Payload rate of the slowest port, power-virus workload | at least 70 Gb/s | 70.4 Gb/s | 70.4 Gb/s |
| Flit latency without contention, port register to port register | at most 5 cycles | 1 cycle | 1 cycle per tile crossed |
| Setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | no negative slack | +28.9 ps | +149.4 ps |
| Setup goal of release 2.0 | at most 5 ps below release 1.4 | met (+31.9 ps in 1.4, goal +26.9 ps) | met (+154.2 ps in 1.4, goal +149.2 ps) |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +6.7 ps (FF) | +1.2 ps (FF) |
| Clock skew within a tile | 80 ps | 24.7 ps (SS), 21.4 ps (FF) | |
| SLVT share of cells | at most 32% | 0% (0 of 31,710) | 1.07% (273 of 25,502) |
| Static IR drop per rail at 1.25 times power-virus power | 1.0% tile, 2.0% top | 0.63% VDD, 0.70% VSS | 1.76% VDD, 1.78% VSS |
| Spare cells (floor, at most 3%) | 425 tile, 238 top | 573, 1.81% | 306, 1.19% |
| Registers within reach of a whole spare group | 20 um tile, 40 um top | all, worst 17.19 um | all, worst 33.74 um |
| Hold cells on the agent and host inputs' paths | at most 2,029 | | 1,779 (3,164 before the trim) |
| Copies of a register triple sharing a next-state driver with feedback | none | none of 1,904 triples | none of 3,352 triples |
| Cells after synthesis | 54,000 tile, 28,000 top's own | 28,337 | 18,923 |
| Tile outline | 7,490 to 7,645 um2 | 7,566 um2 (137.54 x 55.01 um) | |
| Lines and branches covered | 90% | 100%, 100% | 98.7%, 98.1% |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 28 of 30 (93.3%), 20 of 20 |
| Power over the workload's 2,000 streaming cycles at TT | goal of release 2.0: at most 299.9 mW plus the spares' leakage | 30.41 mW | 299.61 mW, goal met |
| Die | none, plan about 590 x 144 um | | 599.62 x 146.88 um |

Coverage and mutants are those of the sign-off runs. Drop is the worst pin
of each IR map over 0.7 V (`make base2-ir-images`,
`doc/images/xbar_tile_ir.png`, `doc/images/xbar_top_ir.png`).

## Closed and open

These items are closed:

- `signoff run signoff/xbar_tile_base2.toml` gave SIGNOFF PASS (27 checks) on the tile of release 2.1.
- `signoff run signoff/xbar_top_base2.toml` gave SIGNOFF PASS (29 checks) on the top of release 2.1 (top-base2-6), with both goals of release 2.0 met: setup +149.4 ps against at least +149.2 ps, and 299.61 mW against at most 299.9 mW. `signoff/pending` is empty.
- `make handoff` at commit 4ee93a9 wrote release 2.1's 40 hand-off files (781.5 MB) in `build/handoff`; its manifest names both levels' SIGNOFF PASS and no source changed since either sign-off.
- A ring reset that cuts a node 8 access, or a tile access, gives the right answer, an error, or none. The test `ring_reset_answer` fails on release 2.0's RTL and passes on release 2.1's RTL and on both routed netlists.
- The copy check (`make copy-check`) passes on both levels' synthesized netlists and fails on release 2.0's.
- The spare check, scan shift, SLVT share, skew, flat timing, the abstract check and the top's shift timing on the tile's views passed at both levels, and the agent-input hold cells are within their goal.
- Pictures of both routed levels of release 2.1 mark their spare cells in red and ring each spare group (`make spare-pictures CHECK_BUILD=build/base2/layouts`, `doc/images/xbar_tile_spares.png`, `doc/images/xbar_top_spares.png`).
- The RTL is frozen at commit cfb8e29. ECO 1, the revision patch and the repair patch change it only through `eco/`.

These items are open:

- The top's setup goal is met by 0.2 ps, on `ag14_rx_credit`, whose output buffer stands at its pin and is driven across about 63 um of wire by a buffer beside the credit vote. The ten worst endpoints lie within 6.3 ps of it: five credit returns and the ring crossing into `u_top_registers.u_copy0/config_state` (`runs/release-2.1.rst`).
- The trim converged in six rounds at the top; each round of its verification that finds a chain short adds what the load lacked, plus 1 ps, so a chain that the router's estimate reads 8 ps or more too high takes several rounds.
- The tile draws 0.14 mW more than in release 2.0, most of it at its 320 output buffers (0.665 mW against 0.532 mW); the cause of their longer wires is not traced.
- The items that release 1.4 left open stand (`doc/releases.rst`).

## Build and test

The test command is `make ci`. CI runs it on every landing (`.ci/run`), and it
ends with a line that counts the passed and failed steps. It refreshes the
base tree, runs `signoff run --only lock,design,bench,coverage,mutants` on
both base configurations (the top's mutants in a group of their own), the
tree's onset and clear tests and four-state run, the upset testbench, the
rejection cases of the project's own checks, the ring reset test on release
2.0's RTL (where it must fail), the tree's tile to its views with its
equivalence proof, copy check, floorplan check and early sign-off, the top's
placement, copy check and early sign-off on those views, the hold trim's
model, and validates the earlier releases' configurations.

`make signoff` builds release 2.1 from a clean checkout at the default
`FLOW_THREADS=8`, and `make handoff` collects its hand-off files. Releases
1.2 to 2.0 build at commit eb7a0b4 (`make signoff` there for release 2.0,
`make signoff-1.4`, `make signoff-1.3` and `make signoff-1.2` for the
earlier ones, with their hand-offs), because the synthesis script now keeps
the copy blocks. `doc/releases.rst` gives each release's commit, its build
command and the commands of its own stages.

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing |
| `make signoff` | Release 2.1: the base tree, both levels with spare cells, the hold trim and power recovery, the whole sign-off of both levels, the IR maps and the own checks |
| `make handoff` | Release 2.1's hand-off files and manifest in `build/handoff` |
| `make spare-pictures` | Both levels' routed pictures with the spare cells red and each spare group ringed from the spare check's list, and the tile's sequential cells yellow (`CHECK_BUILD=build/base2/layouts` for release 2.1) |
| `make copy-check` | No two copies of a register triple in a synthesized netlist share a next-state driver that their own family's registers feed (`COPY_NETLIST`, `COPY_MACRO_LIBS`) |
| `make xbar_tile-layout`, `make top-layout` | The tile, then the top on the tile's views, from RTL to GDS and views |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make upset`, `make xstate` | The upset testbench (forced upsets in one copy, masking, resynchronization and one count per upset), and the four-state reset simulation |
| `make model` | The protocol models, outside CI (about 13 minutes) |
| `make own-checks` | Scan shift through every chain, SLVT share, clock skew, flat timing, the abstract check and the top's shift timing on the tile's shift views |
| `make ir-maps`, `make power-breakdown` | IR maps, and power, cells and hold buffers by group, from the last whole sign-off |
| `make abstract-check`, `make path-groups` | Both abstracts inside their outlines with no pin covered, and the tile's worst paths by group |
| `make shift-views-timing`, `make shift-views-flat` | The top's shift mode timed on the tile's shift views, and the same figures flat |
| `make flat-timing` | Timing across the hierarchy, the tiles included |
| `make activity-toggles` | The toggle rate of every link flit bit in sign-off's power-virus activity |
| `make tile-pictures` | The routed tile's bands (`doc/images/xbar_tile_bands.png`: pin strip red, copies 0, 1 and 2 yellow, cyan and magenta with their FIFO fences olive, slate and blue, back strip green) and its clock tree (`doc/images/xbar_tile_clock.png`: sinks green, clock gates yellow, buffers red, clock nets alone) |

## Tools

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off (`signoff run signoff/xbar_tile.toml` for one level,
`make signoff` for every level). Only a verdict of SIGNOFF PASS is signed
off. The flow also needs OpenROAD-flow-scripts (`$FLOW_HOME`, with the ASAP7
platform), OpenROAD and OpenSTA, Verilator, Rumur (for `make model`),
matplotlib from PyPI (installed with its Pillow into `build/venv` by `make
ir-maps`) and the team's synthesis, layout, simulation and equivalence tools.
`tools/README.rst` names them, gives their versions and says which one runs
each step.

## Hand-off

`make handoff` collects both levels' files into `build/handoff`, one folder a
level, and writes `build/handoff/MANIFEST.txt` with each level's sign-off
verdict and each file's size, SHA-256, commit, generator and source. It
holds the GDS with the tiles merged into the top, the LEF abstracts, Liberty
views of both modes at SS, TT and FF, the routed netlists with scan,
sign-off's SPEF for each corner, the standalone SDC of the `func` and
`shift` modes, the final databases, the power-virus activity and the IR
maps. `doc/integration.rst` (Hand-off files) tells you how to use each one.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | The specification: pipeline, credit loop, scrub, ring, floorplan, power and timing budgets, power and cells as built, known limitations, protocol model findings |
| `doc/interface.rst` | Ports, registers, formats, the link protocol and the outcome of every collision |
| `doc/design_review.rst` | The review of the plan: failing cases, fixes and the tests that cover them |
| `doc/integration.rst` | Notes for the team that integrates the fabric: placement, grid, clocks, resets, scan, hand-off files and measured figures |
| `doc/releases.rst` | Each release's changes, build, sign-off, own targets, hand-off and open items, and the CI trials |
| `runs/README.rst` | The table of runs, with a record beside it of each run that decided something, and the recorded sign-off figures in `runs/signoff.csv` |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `tools/README.rst` | The tools, their versions and which one runs each step |
| `model/README.rst` | The protocol models and what each run leaves out |
