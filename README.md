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

The current release is release 1.4 at commit b4c3747, whose clean build signed off the tile in run tile-eco1-3 and the top in run top-trim-5.

| Target | Limit | Tile (tile-eco1-3) | Top (top-trim-5) |
|---|---|---|---|
| Payload rate of the slowest port, power-virus workload | at least 70 Gb/s | 70.4 Gb/s | 70.4 Gb/s |
| Flit latency without contention, port register to port register | at most 5 cycles | 1 cycle | 1 cycle per tile crossed |
| Setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | no negative slack | +31.9 ps | +154.2 ps, flat +41.4 ps |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +7.2 ps (FF) | +7.6 ps (FF, both modes), flat +7.4 ps (FF) |
| Link port input and output delay | 360 ps | met | met |
| Ring port delay | 2.2 ns | met | met |
| Clock skew within a tile and among the top's own flops | 80 ps | 23.1 ps | 20.4 ps, flat 24.0 to 24.1 ps in each tile |
| Skew from a tile's port registers to the spine flops | 100 ps, and the 50 ps budget of the tile's link minimums | | flat 28.1 ps at SS, 25.4 ps at FF |
| SLVT share of cells | at most 32% | 0% (0 of 30,872) | 0.8% (198 of 24,517) |
| Static IR drop per rail at 1.25 times power-virus power (3% shared out) | 1.0% tile, 2.0% top | 0.72% VDD, 0.66% VSS | 1.76% VDD, 1.78% VSS |
| Cells after synthesis | 54,000 tile, 28,000 top's own | 27,529 (patched RTL) | 18,100 |
| Tile outline | 7,490 to 7,645 um2 | 7,566 um2 (137.54 x 55.01 um) | |
| Lines and branches covered | 90% | 100%, 100% | 98.7%, 98.8% |
| Mutants caught (failed or hung), all and control | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 28 of 30 (93.3%), 20 of 20 |
| Worst paths with the grid against the grid before its changes | no slack lost | +35.7 against +29.9 ps setup, +7.2 against +8.4 ps hold (FF), inside the 2.2 ps spread of three draws (tile-route-12, tile-grid-before-2, tile-spread-2) | +154.0 against +119.0 ps setup, +7.6 against +4.9 ps hold (top-route-17, top-grid-before-4) |
| Power over the workload's 2,000 streaming cycles at TT | none, plan 16 mW tile and 195 mW die | 30.33 mW | 299.9 mW, of which the tiles 242.6 mW |
| Cells after layout | none, plan about 24,000 tile | 30,872, of which 278 hold buffers | 24,517 own, of which 2,363 hold buffers and 1,074 repair cells |
| Die | none, plan about 590 x 144 um | | 599.62 x 146.88 um |

The tile is release 1.2's tile-route-12 with ECO 1, and the top is release
1.2's top-route-17 with the hold trim (`doc/releases.rst`, Release 1.4). Flat
figures come from the project's own checks on the same layouts (`make
trim-own-checks`). The grid row is release 1.2's and was not run again.
Power and drop are taken over the 2,000 cycles of the workload run in which
every port streams, where every link flit bit toggles once a cycle (`make
activity-toggles`), and each tile counts in the top at its own 30.33 mW. The
drop is sign-off's at 1.25 times power-virus power, since the drop of a
resistive grid scales with its current, and `make trim-ir-maps` draws it
(`doc/images/xbar_tile_ir.png`, `doc/images/xbar_top_ir.png`).
`doc/specification.rst` (Power and cells as built) breaks release 1.2's power
and cells down by group and traces the hold buffers to the ports and scan
hops that need them (`make power-breakdown`).

The mutant figures count the extra benches that sign-off runs. At the tile
these are the ECO's onset tests, and the design's own bench alone catches 29
of 30 and 15 of 20. At the top it is the fabric upset testbench
(`tb/xbar_upset_fabric_tb.sv`), which strikes one copy of every tile through
a FIFO slot's clock gate while traffic runs. An extra bench does not count
at a sign-off run with `--release`, where the top's own testbench alone
catches 25 of 30 (83.3%) and the top would fail mutants.

## Closed and open

These items are closed:

- `signoff run signoff/xbar_tile_eco1.toml` gave SIGNOFF PASS (28 checks) on the ECO'd tile (tile-eco1-3).
- `signoff run signoff/xbar_top_trim.toml` gave SIGNOFF PASS (30 checks) on the trimmed top around it (top-trim-5).
- `signoff/pending` is empty.
- The RTL is frozen at commit cfb8e29, and ECO 1 changes it only through `eco/eco1_rtl.patch`. After it, an RTL change needs a reason from a report, a review or a failing test.

These items are known and open. `doc/releases.rst` gives each in full under
the release that left it open, and the record in parentheses holds its
detail.

- The trim's setup goals are met only at the 0.1 ps of release 1.3's records, since shift read +295.58 ps against +295.60 ps (`runs/hold-trim.rst`).
- The router's estimate read up to 16.6 ps more hold slack than its extraction, so the trim decides 3 ps above the margin, in rounds (`runs/hold-trim.rst`).
- The trim removed and resized 1,401 cells against a stated 1,240, whose model charged every removal 4.1 ps (`runs/hold-trim.rst`).
- The trim saved only 0.43 mW, and 2,029 hold cells stay on the agent inputs for the locked minimum input delay of 0 (`runs/hold-trim.rst`).
- ECO 1's buffers split start nets and cost 7.8 ps of setup on the tile's inputs and 15.9 ps on core-to-ring crossings (`runs/eco1.rst`).
- ECO 1's ceiling of 188 added cells was written down after two trial runs of the stage, not before the first (`runs/eco1.rst`).
- The onset tests count only as an extra bench, and the top's onset test has not run on a netlist (`runs/eco1-tests.rst`).
- The review's 908.996 ps minimum period of `clk_core` was not found in release 1.2's views, whose slow view gives 878.624 ps (`runs/eco1-views.rst`).
- The top's own-flop skew rose from 9.2 ps in release 1.1 to 20.2 ps in 1.2 with the placement, and stays (`runs/eco1-views.rst`).
- The grids cost the tile's link paths 9 to 15 ps of setup and the top's agent inputs 7 ps of hold (`runs/grid-before-after.rst`).
- Each tile draws 30.33 mW against the plan's 16 mW, and the die 299.9 mW against 195 mW, with no limit on power (`doc/specification.rst`).
- The top's sign-off times shift on the tile's functional views, so `make shift-views-timing` times those paths (`runs/xbar_top-shift-views.rst`).
- The abstract's open keep-outs reach 0.204 um into the tile at the M5 pins, so only a DRC of the merged GDS shows a fault there (`runs/xbar_tile-abstract.rst`).
- Top mutants 29 and 32 survive both benches, since they need a credit count of 8 or bad ring parity in two copies (`runs/xbar_top-upset-bench.rst`).

## Build and test

The test command is `make ci`. CI runs it on every landing (`.ci/run`), and it
ends with a line that counts the passed and failed steps. It runs `signoff run
--only lock,design,bench,coverage,mutants` at both levels, sign-off's bench of
ECO 1 at both levels with the onset tests and four-state run on the patched
RTL, the upset testbench with its fabric cases, the four-state simulation, the
rejection cases of the project's own checks, the tile's flow to its views with
its equivalence proof, floorplan check and early sign-off, the top's placement
and early sign-off on those views, and the hold trim's model on a small case
with its sign-off configuration.

`make signoff` builds release 1.4 from a clean checkout at the default
`FLOW_THREADS=8`. `make signoff-1.3` and `make signoff-1.2` build the earlier
releases. `make handoff` collects release 2.0's hand-off files, and `make
handoff-1.4`, `make handoff-1.3` and `make handoff-1.2` collect those of the
earlier releases. `doc/releases.rst` gives each release's commit, its build
command and the commands of its own stages.

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing |
| `make signoff` | Release 1.4: release 1.2's layouts, ECO 1, the hold trim, the whole sign-off of both levels, the IR maps and the own checks |
| `make signoff-1.3`, `make signoff-1.2` | Release 1.3 (ECO 1 and the released top) and release 1.2, each with its sign-off, IR maps and own checks |
| `make handoff`, `make handoff-1.4`, `make handoff-1.3`, `make handoff-1.2` | A release's hand-off files and manifest in `build/handoff` (release 2.0), `build/handoff-1.4`, `build/handoff-1.3` or `build/handoff-1.2` |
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
