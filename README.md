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

## Release 1.4

Release 1.4 is release 1.3 with the top's agent-input hold padding trimmed on
its routed layout. The agent and host inputs keep the locked minimum input
delay of 0, and release 1.3's top carried 3,244 hold cells on the paths that
only these inputs reach, most of them padding past the need. The trim is a
scripted stage on the top's routed release database (`make trim-layout`,
`flow/trim.mk`, `runs/hold-trim.rst`). Four timing sessions of the router,
one mode at one corner each as sign-off times them, judge each removal or
resize to a smaller delay cell as it is made, against a hold margin of 14.5
to 24.5 ps that `doc/specification.rst` derives from the sessions' difference
to sign-off plus the 8 ps hold uncertainty. The changed nets are then routed
again, and the stage times the result on its new extraction and decides
again, keeping the cells of any load below the margin, until every load
keeps it. The tile is release 1.3's.

Release 1.4 is commit b4c3747, built by `make signoff FLOW_THREADS=8
TILE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record` in a clean clone and
followed there by `make handoff`. The clone rebuilt release 1.2's
tile and top, applied ECO 1 to the tile and the trim to the top, and signed
off what ships: the ECO'd tile in run tile-eco1-3 (**SIGNOFF PASS**, 28
checks, figures as recorded for tile-eco1-1) and the trimmed top in run
top-trim-5 (**SIGNOFF PASS**, 30 checks, `signoff/xbar_top_trim.toml`,
frozen and all nine goals included). Its trimmed DEF equals, byte for byte,
that of top-trim-4, built beside it in another clone. The commits after
b4c3747 change documents and records alone.

| Target of the trim | Bound | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Hold cells on the agent and host inputs' paths | at most 2,162, two thirds of 3,244 | 3,244 | 2,029 |
| Cells removed and resized | stated before the first run: 1,240 expected, at least 981 | | 1,401 (1,215 removed, 186 resized) |
| Start cells moved | none | | none |
| Worst hold at FF and SS, both modes, every path group | no group below zero | +7.6 ps (FF) | +7.6 ps (FF), +25.3 ps (SS) |
| Worst setup at SS | no lower than release 1.3's, at 0.1 ps | +154.0 ps func, +295.6 ps shift | +154.2 ps func, +295.58 ps shift (+295.6 at 0.1 ps) |
| Die power over the workload's streaming cycles at TT | below 300.3 mW | 300.3 mW (top's own 57.7 mW) | 299.9 mW (top's own 57.2 mW) |
| Drop per rail at 1.25 times power-virus power | not above 1.76% VDD, 1.78% VSS | 1.76%, 1.78% | 1.76%, 1.78% (1.7604% and 1.7768%, against 1.7609% and 1.7771%) |

## Release 1.3

Release 1.3 is release 1.2 with ECO 1 on the tile. A clear of a tile's
`MISMATCH[k]` counter no longer loses an onset of its own cycle, and
`TILE_INFO` bits 15:12 read the design revision, 1 (`doc/interface.rst`,
Revisions). The ECO is a scripted stage on release 1.2's routed tile
(`make eco1-layout`, `runs/eco1.rst`): it copies the next-state cones of the
six changed registers from the patched RTL's synthesis into the routed
database, sweeps the six gates left dead, places and sizes the new cells alone
and routes the changed nets again. The top keeps release 1.2's layout, and its
GDS is merged again around the ECO'd tile. The RTL and testbench changes are
patches in `eco/`, so that release 1.2 still builds from the same sources.

Release 1.3 is commit c1b7c0b, built by `make signoff FLOW_THREADS=8
TILE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record` in a clean clone and
followed there by `make handoff`. The clone rebuilt release 1.2's tile and
top, applied the ECO and signed off what ships: run tile-eco1-2 for the tile
and top-eco1-2 for the top. Recording left `runs/signoff.csv` unchanged, so
every sign-off figure equals that of the first release build (e459ddb, runs
tile-eco1-1 and top-eco1-1, on an earlier machine). The layouts of this build
equal, file for file, those of a clean clone of 2823f5a built beside it (the
GDS files but for their time stamps), whose sign-offs passed the record check
against tile-eco1-1 and top-eco1-1. The
ECO'd tile gave **SIGNOFF PASS** (28 checks, `signoff/xbar_tile_eco1.toml`).
ECO 1 leaves the top's layout exactly as released (`make eco1-top-frozen`
finds its DEF equal to release 1.2's, byte for byte), so the top's
configuration has no frozen table. Its whole sign-off on the layouts of the
same clean build (run top-eco1-3, `signoff/xbar_top_eco1.toml` as it now
stands) gave **SIGNOFF PASS** (29 checks), with the figures recorded for
top-eco1-1. Commit c1b7c0b differs from e459ddb in documents, in the ECO's
sign-off configurations, which now run the onset tests as an extra bench,
and in the skew trace (`make top-skew-trace`).

| Target of ECO 1 | Bound | Tile (tile-eco1-1) |
|---|---|---|
| Cells added | at most 188, twice the 94 cells of the copied cones | 127 |
| Start cells moved | none | none |
| Start cells removed | the gates of the old cones, each listed | 6 |
| Worst setup at SS and hold at FF by path group, both modes | losses explained | hold within 0.1 ps; setup -7.8 ps on input paths, -15.9 ps on core-to-ring crossings (`runs/eco1.rst`) |

## Release 1.2

Release 1.2 is the layout and sign-off of commit 04002cd, built by
`make signoff FLOW_THREADS=8` in a clean clone of the repository: the tile in
run tile-route-12 and the top in run top-route-17. Both levels gave **SIGNOFF
PASS** in their whole sign-off, recorded in `runs/signoff.csv`, and the
project's own checks (`make own-checks`) passed on those layouts. The RTL and
the testbench are those of release 1.1. The commits after 04002cd change
documents, records, pictures and IR maps alone.

Release 1.2 cut the hold and repair buffers at their causes
(`runs/power-recovery.rst`):

- The tile's minimum link budgets (input 0 ps, output -50 ps) derive from a
  50 ps skew budget from a tile's port registers to the spine flops, which
  the top's flat skew check now holds, instead of the 100 ps limit.
- Hold repair may use the kit's delay cells, and the flow reorders each run
  of linked scan flops after the clock tree so that a hop's two flops share
  a leaf of the tree where they can.
- The top's repair no longer buffers against switching neighbours, which no
  limit asks for, and it reads the port budgets again from the mean clock
  arrival on the global routes.

| Target of release 1.2, against release 1.1 | Release 1.1 | Release 1.2 |
|---|---|---|
| Die power over the streaming cycles at TT, at least 5% lower | 335.9 mW | 300.2 mW (-10.6%) |
| Tile hold buffers, at least halved | 2,360 | 278 (-88%) |
| Top drop at 1.25 times power, at least 0.1 points below 2.0% on each rail | 1.92% VDD, 1.95% VSS | 1.76% VDD, 1.78% VSS |

Release 1.1 (commit d99d756, tile-route-9 and top-route-14) had moved the
tile's rows one row up so that no shape of its GDS lies past the outline,
drawn both abstracts inside their outlines with every pin open, added
Liberty views of the shift mode, and given the top's repair behind the
clock tree a setup margin of 50 ps (`runs/grid-before-after.rst`,
`runs/xbar_tile-abstract.rst`, `runs/xbar_top-shift-views.rst`).

To build a release, clone the repository, check out the release's commit and
run `make signoff` with the thread count that it was built at, since every
stage's result depends on it:

| Release | Commit | Command |
|---|---|---|
| 1.4 | b4c3747 | `make signoff FLOW_THREADS=8` |
| 1.3 | c1b7c0b | `make signoff FLOW_THREADS=8` (`make signoff-1.3` from b4c3747 on) |
| 1.2 | 04002cd | `make signoff FLOW_THREADS=8` (`make signoff-1.2` from c1b7c0b on) |
| 1.1 | d99d756 | `make signoff FLOW_THREADS=8` (the default from 15028cd on) |
| 1.0 | 0948000 | `make signoff` |

`make handoff` then collects the hand-off files of release 1.4, `make
handoff-1.3` those of release 1.3 and `make handoff-1.2` those of release
1.2. They check only that the layouts
exist and never rebuild them.

## Targets and results

Release 1.4: the tile of run tile-eco1-1 (release 1.2's tile-route-12 with ECO
1), and the trimmed top of run top-trim-4 (release 1.2's top-route-17 with the
hold trim) around it, signed off as tile-eco1-3 and top-trim-5 in the clean
clone of b4c3747.

| Target | Limit | Tile (tile-eco1-1) | Top (top-trim-4) |
|---|---|---|---|
| Payload rate of the slowest port, power-virus workload | at least 70 Gb/s | 70.4 Gb/s | 70.4 Gb/s |
| Flit latency without contention, port register to port register | at most 5 cycles | 1 cycle | 1 cycle per tile crossed |
| Setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | no negative slack | +31.9 ps | +154.2 ps; flat +41.4 ps |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +7.2 ps (FF) | +7.6 ps (FF, both modes); flat +7.4 ps (FF) |
| Link ports, input and output delay | 360 ps | met in sign-off | met in sign-off |
| Ring ports | 2.2 ns | met in sign-off | met in sign-off |
| Clock skew within a tile, and among the top's own flops | 80 ps | 23.1 ps | 20.4 ps; 24.0 to 24.1 ps in each tile, flat |
| Skew from a tile's port registers to the spine flops | 100 ps; 50 ps budget of the tile's link minimums | | 28.1 ps at SS, 25.4 ps at FF, flat |
| SLVT share of cells | at most 32% | 0% (0 of 30,872) | 0.8% (198 of 24,517) |
| Static IR drop per rail at 1.25 times power-virus power (3% shared out) | 1.0% tile, 2.0% top | 0.72% VDD, 0.66% VSS | 1.76% VDD, 1.78% VSS |
| Cells, synthesis | 54,000 tile, 28,000 top's own | 27,529 (patched RTL) | 18,100 |
| Tile outline, die area | 7,490 to 7,645 um2 | 7,566 um2 (137.54 x 55.01 um) | |
| Lines and branches covered | 90% | 100%, 100% | 98.7%, 98.8% |
| Mutants caught (failed or hung), all and control | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 28 of 30 (93.3%), 20 of 20 |
| Worst paths with the grid against the grid before its changes (release 1.2, not run again) | no slack lost | +35.7 against +29.9 ps setup; +7.2 against +8.4 ps hold (FF), inside the 2.2 ps spread of three draws of the grid | +154.0 against +119.0 ps setup, +7.6 against +4.9 ps hold |

| Figure, no limit | Plan | Tile (tile-eco1-1) | Top (top-trim-4) |
|---|---|---|---|
| Power over the workload's 2,000 streaming cycles at TT | 16 mW tile, 195 mW die | 30.33 mW | 299.9 mW, of which the tiles 242.6 mW |
| Cells after layout | about 24,000 tile | 30,872, of which 278 hold buffers | 24,517 own cells, of which 2,363 hold buffers and 1,074 repair cells |
| Die | about 590 x 144 um | | 599.62 x 146.88 um |

Tile figures are from the tile's whole sign-off of run tile-eco1-3, and top
figures from the top's whole sign-off of top-trim-5, both in the clean clone
of release 1.4. The mutant figures count the ECO's onset tests, which run as
an extra bench; the design's own bench alone catches 29 of 30 and 15 of 20
at the tile. Flat figures come from the project's own checks (`make
trim-own-checks`) on those layouts. The RTL is the one frozen at commit
cfb8e29 with `eco/eco1_rtl.patch`. Each tile is counted in the top at its own
run's 30.33 mW. Power and drop are taken over the 2,000 cycles of the
workload run in which every port streams (`make activity-toggles` shows every
link flit bit toggling once a cycle there). The IR figures are sign-off's at
power-virus power times 1.25, since the drop of a resistive grid scales with
its current, and `make trim-ir-maps` draws them (`doc/images/xbar_tile_ir.png`,
`doc/images/xbar_top_ir.png`). `doc/specification.rst` (Power and cells as
built) breaks release 1.2's power and cells down by group and traces the hold
buffers to the ports and scan hops that need them (`make power-breakdown`).

The grid row comes from `make grid-before` and `make grid-before-tile` in the
clean clone of the release, which rebuild each level with the grid before its
changes and give sign-off's slack, power and ir checks. The old top grid
fails the top's drop (2.05% on VDD in release 1.2). `make grid-spread` and `make
grid-spread-tile` build each level on its grid, on the same grid with its M5 straps moved one
and two sites, and on the grid before its changes. In release 1.1, with the
top's setup margin, the old grid's worst setup and hold lay inside the spread
of the three draws in both modes at both corners, and the tile's inside it
or above it. On release 1.2's commit every group of the tile's stock M6 lies
inside the spread of its three draws (`make grid-spread-tile`); the top's
spread was not run again. In release 1.1, on
one placement, routed on both grids (`make grid-cost-tile`, `make
grid-cost-top`), the worst paths move by at most 0.3 ps, but the straps cost
two groups of paths: the tile's link paths lose 9 to 15 ps of setup under its
dense M6 strip, with 32 ps or more left, and the top's agent inputs lose 7 ps
of hold under the denser M7 (`runs/grid-before-after.rst`).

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

Release 1.4 is signed off at both levels. `signoff run signoff/xbar_tile_eco1.toml` gave SIGNOFF
PASS (28 checks) on the ECO'd tile (tile-eco1-3), and `signoff run
signoff/xbar_top_trim.toml` gave SIGNOFF PASS (30 checks) on the trimmed top
around it (top-trim-5), both in the clean clone of b4c3747.

Release 1.3 is signed off at both levels: `signoff run
signoff/xbar_tile_eco1.toml` gave SIGNOFF PASS (28 checks) on tile-eco1-2,
and `signoff run signoff/xbar_top_eco1.toml` gave SIGNOFF PASS (29 checks) on
the released top around it (top-eco1-3). Release 1.2 is signed off at both
levels: `signoff run signoff/xbar_tile.toml` gave SIGNOFF PASS (27 checks) on
tile-route-12, and `signoff run signoff/xbar_top.toml` gave SIGNOFF PASS (29
checks) on top-route-17.

The RTL is frozen at commit cfb8e29, and ECO 1 changes it only through
`eco/eco1_rtl.patch`. After it, an RTL change needs a reason from a report, a
review or a failing test.

`signoff/pending` is empty.

These items of the hold trim are known and open:

- The trim's setup goals compare with release 1.3's figures at the 0.1 ps to
  which the records give them (+154.0 ps func, +295.6 ps shift). A partial
  sign-off of the trimmed top read +295.58 ps in shift against +295.60 ps, on
  a ring path from tile 7 that the trim does not touch: the router reworks a
  few wires beside the changed nets (29 untouched nets and one clock leaf net
  moved by up to 36 nm), and their coupling moves such paths by a few fs.
- The router's estimate of a changed net read up to 16.6 ps more hold slack
  than its routed extraction in the first trial, so the stage decides 3 ps
  above the margin and verifies every load on the new extraction in rounds.
  Each round repeats the whole decision (about 5 minutes).
- The stated count (1,240 expected, floor 981) came from a model that
  charges every removal a hold-time allowance of 4.1 ps. The stage removed
  and resized 1,401 cells, since a removal inside a chain does not sharpen
  the flop's edge.
- The die's power fell by only 0.43 mW, to 299.9 mW (the top's own cells 57.7 to 57.2 mW): the hold cells are small and
  switch with the agent inputs alone. The padding that stays (2,029 cells)
  comes from the locked minimum input delay of 0, which the trim does not
  change.

These items of ECO 1 are known and open:

- The ECO's sizing step held every start cell but not the start's nets, and
  some of its 33 buffers split start nets that feed the copied cones. That
  costs 7.8 ps of setup on the tile's input paths, with 76.8 ps left, and
  the cones' load costs the core-to-ring crossings 15.9 ps, with 354.6 ps
  left. A scratch run that held the start's nets too added only the 94
  copied cells and routed with +25.0 ps of setup at SS in the flow's own
  check; it was not signed off (`runs/eco1.rst`).
- The ceiling on added cells (188) was derived from the cone search and
  written down after two trial runs of the stage, not before the first.
- The onset tests (`mismatch_onset`) need a probe in the kit's clock gates,
  which sign-off's design check refuses in the design's own bench. Both ECO
  configurations run them as an extra bench, which counts for coverage and
  mutants but not for the bench check or at a release. They also run in
  `make eco1-tests` and in CI (`runs/eco1-tests.rst`). The tile's onset test
  ran once on the ECO'd tile's routed netlist at zero delay and passed, and
  failed on release 1.2's netlist as it must (`make eco1-gate-onset`); the
  top's onset test has not run on a netlist.
- The review's finding of a 908.996 ps minimum period of `clk_core` in the
  tile's Liberty was not found in release 1.2's views or reports: the slow
  view gives 878.624 ps, from the tile's own register paths, and the top's
  check passed by 30.4 ps. The ECO's views check that figure as they are
  written (`runs/eco1-views.rst`).
- The skew among the top's own flops (20.2 ps in release 1.2, against 80 ps)
  is set in shift at SS by the ring-domain flops behind the test clock mux,
  whose far leaf drives the `ring_out` flops under tile 0. Release 1.1,
  rebuilt beside release 1.2 (`make top-skew-trace`), shows that the rise
  from its 9.2 ps follows the placement, which changed with the tile views
  that the top's synthesis reads. Neither the tile views at the tree stage
  nor the new repair setting moves it (`runs/eco1-views.rst`). The top stays
  as released, so the figure stays.

These items of release 1.2 stay open:

- On one placement of release 1.1 the grids cost two groups of paths some slack, though not
  the worst paths: the tile's link paths 9 to 15 ps of setup and the top's
  agent inputs 7 ps of hold. Two strips that give the tile's tracks back were
  tried. One failed the top's IR drop, since the strip's straps are the
  tile's supply pins, and the other lost more on its own placement
  (`runs/grid-before-after.rst`).
- Each tile draws 30.32 mW against the plan's 16 mW, and the die 300.2 mW
  against 195 mW. No limit caps power, and the IR drop stays within its
  limits at that power, the top's by 0.22 points (1.78% against 2.0% at
  1.25 times power).
- The agent and host inputs of the top keep a minimum input delay of 0 from
  the mean clock arrival, which the locked port limits name as the least
  minimum, so the top pads them with 3,244 hold buffers. Without the
  repair cells that had padded them before, the top's hold buffers rose from
  1,886 to 3,578. Timed on sign-off's FF inputs, these paths have a median
  hold slack of +46.6 ps, so the padding goes past the need. Its causes are
  traced in `runs/power-recovery.rst` and `runs/hold-trim.rst`. Release 1.4
  trims it on the routed top to 2,029 cells; the minimum input delay stays
  as locked.
- Sign-off takes one Liberty view per corner for the tile, so the top's
  sign-off times its shift mode on the tile's functional views. The shift
  views and the flat timing time those paths (`make shift-views-timing`,
  `make flat-timing`).
- The open keep-outs of the tile's abstract reach 0.204 um into its outline
  at the M5 pins, where the tile's own wires are not drawn, so only a DRC of
  the merged GDS can show a fault there. Sign-off's drc of the top passes.

`runs/README.rst` lists every run with its figures, and each record beside it
gives the paths, the diagnosis and the fix.

## Hand-off files

`make handoff` collects both levels' files of release 1.4 into `build/handoff`, one folder a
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

On release 1.4 `make handoff` wrote 38 files (759.3 MB) from the tree of
release 1.4's levels: the ECO'd tile's files and views, and the trimmed top's
files, abstract and Liberty views. It found both sign-offs (PASS) on the very
DEF and GDS it hands off, with no source changed since, and every link flit
bit of the power-virus activity toggling once a cycle (528 in the tile,
6,336 in the top). The manifest names the clone's commit as b4c3747-dirty,
since the release run had written `runs/signoff.csv` and redrawn the top's IR
map there.

On release 1.3 `make handoff` wrote 38 files (762.4 MB) from the tree of
release 1.3's levels: the ECO'd tile's files and views, and the released
top's files with its GDS merged and its Liberty views written again around the
new tile. It found the tile's sign-off (PASS) and the top's (then OPEN, on the
frozen item that has since gone) on the very DEF and GDS it hands off, with no source
changed since, and every link flit bit of the power-virus activity toggling
once a cycle (528 in the tile, 6,336 in the top). The manifest names commit
c1b7c0b, since the release run changed no committed file. `make
handoff-1.3` now collects release 1.3 into `build/handoff-1.3`, and `make
handoff-1.2` release 1.2 into `build/handoff-1.2`.

On release 1.2 `make handoff` wrote 38 files (760.2 MB), both modes' Liberty
views included, and found both sign-offs on the very DEF and GDS it hands
off, with no source changed since. Every link flit bit of the power-virus
activity toggles once a cycle (528 in the tile, 6,336 in the top). The
manifest names the clone's commit as 04002cd-dirty, since the release run
had redrawn doc/images and written runs/signoff.csv there.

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
| `make handoff` | Release 1.4's hand-off files of both levels and their manifest in `build/handoff` |
| `make own-checks` | The project's own checks: scan shift through every chain, SLVT share, clock skew, flat timing, the abstract check and the top's shift timing on the tile's shift views |
| `make ir-maps` | Maps of the static IR drop of both levels at 1.25 times power-virus power, from the last whole sign-off |
| `make power-breakdown` | Power, cells and hold buffers of both levels by group, from the last whole sign-off and the routed netlists |
| `make tile-pictures` | The routed tile's bands and clock tree, drawn into `doc/images` |
| `make grid-before` | The top rebuilt with its grid before its changes, with its slack, power and IR drop and its map |
| `make grid-before-tile` | The tile rebuilt with stock M6 straps over its pin strip, with its slack, power and IR drop and its map |
| `make grid-cost-tile`, `make grid-cost-top` | One repaired placement of a level routed on the grid now and on the grid before its changes, timed by group in both modes |
| `make grid-spread`, `make grid-spread-tile` | A level built on three draws of its grid and on the grid before its changes, with the spread of the worst paths |
| `make abstract-check` | Every shape of both abstracts inside the outline and no pin covered |
| `make shift-views-timing` | The top's shift mode timed on the tile's shift views; `make shift-views-flat` gives the same figures flat |
| `make path-groups` | The tile's worst setup and hold by path group, `tile_id` on its own |
| `make activity-toggles` | The toggle rate of every link flit bit in sign-off's power-virus activity |
| `make signoff` | Release 1.4 from a clean checkout: release 1.2's layouts, ECO 1, the hold trim, the whole sign-off of the ECO'd tile and the trimmed top, the IR maps and the own checks |
| `make signoff-1.3` | Release 1.3: release 1.2's layouts, ECO 1, the whole sign-off of the ECO'd tile and the released top around it, IR maps and own checks |
| `make signoff-1.2` | Release 1.2's layouts, their whole sign-off, IR maps and own checks |
| `make eco1-sources` | The patched copies of the RTL and the testbench in `build/eco1/src` |
| `make eco1-layout` | ECO 1 on the routed tile, its views and equivalence proof, and the top's GDS and views around it |
| `make eco1-tests`, `make eco1-xstate` | The onset tests at both levels, and the four-state reset simulation, on the patched RTL; `make eco1-tests-release12` runs the onset tests on release 1.2's RTL, where they fail |
| `make eco1-own-checks` | The own checks on release 1.3's layouts, the four-state run and the top's DEF against release 1.2's |
| `make handoff-1.3`, `make handoff-1.2` | Release 1.3's and release 1.2's hand-off files in `build/handoff-1.3` and `build/handoff-1.2` |
| `make eco1-gate-onset` | The tile's onset test on a routed netlist at zero delay (`ECO1_GATE_NETLIST` names another) |
| `make trim-layout` | The hold trim on release 1.3's routed top, in rounds, with its verification and views |
| `make trim-margin`, `make trim-expect` | The router's sessions against sign-off on release 1.3's top, and the model of the stated count |
| `make trim-except`, `make trim-except-check` | The removed cells for the trim's frozen check, written into `signoff/xbar_top_trim.except.toml`, and its comparison with the build |
| `make trim-own-checks`, `make trim-ir-maps` | The own checks and the IR maps on release 1.4's layouts |
| `make top-skew-trace` | Releases 1.1 and 1.2 rebuilt side by side, with the top's tree run again on swapped placements and tile views, and its own-flop arrivals in shift at SS |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, sign-off's bench of ECO 1 at both levels with the ECO's onset
tests and four-state run on the patched RTL, the upset testbench (the fabric
cases included), the four-state simulation, the rejection cases of the project's own checks, the tile's flow
through global placement with its equivalence proof, floorplan check and
early sign-off, the tile's route to its views, and the top's placement and
early sign-off on those views, and the hold trim's model on a small case and
its sign-off configuration. CI ends with a line that counts the passed and
failed steps. A clean clone of b4c3747, release 1.4's commit, with an empty
HOME passed all 22 steps in 22 minutes (1,310 s) on the present machine,
beside release 1.4's own build; the top's function checks took 1,081 s of
them. A clean clone of f345172, with release 1.4's records, passed all 22 in
22 minutes (1,314 s) on its own. A clean clone of c1b7c0b, release 1.3's commit, with an empty
HOME passed all 20 steps in 20 minutes (1,186 s) on the present machine,
beside release 1.3's own build; the top's function checks took 985 s of
them. A clean clone of e459ddb, the first build of release 1.3, passed all 20
in 32 minutes (1,921 s) on the machine before, beside release 1.3's own
checks. Clean clones of commits caa425f and 15028cd with an empty HOME
passed all 15 steps in 37 minutes each on an earlier machine, beside release 1.1's
sign-off and own checks. Clean clones of 04002cd, the release 1.2 commit,
and of 68c19b0, after its records, passed all 15 in 32 and 30 minutes,
beside release 1.2's build and its comparison runs. The top's coverage and
mutants took 1,755 s, 1,667 s, 1,546 s and 1,386 s of those runs, because each of the 30 drawn mutants and 20 control mutants reruns the
top's bench and the fabric upset bench, and the tile's function checks and
layout steps ran alongside.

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
