# Sarmiento-XBAR

Sarmiento-XBAR is the fabric switch of a radiation-tolerant satellite payload
processor, in ASAP7 at 1.1 GHz. A tile (`xbar_tile`) is a 4-port switch for
66-bit flits built three times in lockstep, with a majority voter on every
output and on the feedback of every state register, a scrub walker for its
flop FIFOs and per-copy mismatch counters. The tile is hardened once and placed
eight times under a spine top (`xbar_top`) that holds a triplicated pipeline
stage on every link, the register ring master and the scrub sequencer, and
joins sixteen agents.

![Spine top after global placement](doc/images/xbar_top_placed_small.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans. Clock trees, routing, GDS and the full sign-off runs are not done
yet, and every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Payload rate of the slowest port, power-virus workload | at least 70 Gb/s | 70.4 Gb/s at both levels | sign-off `bench`, see below |
| Flit latency, port register to port register, no contention | at most 5 cycles | 1 cycle in a tile | sign-off `bench` |
| Setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | no negative slack | placed only, see runs/ | not signed off |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | not measured | needs the clock tree |
| Link port budgets | 360 ps in and out | in the SDC of both levels | sign-off `--early` |
| Ring port budgets | 2.2 ns | in the SDC of both levels | sign-off `--early` |
| Clock skew in a tile, and tile to spine | 80 ps, 100 ps | not measured | needs the clock tree |
| SLVT share of cells | at most 32% | 0% (synthesis maps LVT and RVT only) | synthesis netlists |
| Static IR drop at 1.25 times power-virus power | 1.0% tile, 2.0% top (0.8% and 1.6% at virus power) | not measured | needs routing |
| Cells | tile 54,000, top 28,000 ceilings | see runs/ | synthesis |

The figures in this table come from the runs named in `runs/README.rst`.

## Using the repository

You need the installed `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator and the team's synthesis, layout,
simulation and equivalence tools. `tools/README.rst` names them, gives their
versions and says which one runs each step.

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing (also `bash .ci/run`, the test command) |
| `make upset` | The upset testbench: forced upsets in one copy, masking and resynchronization |
| `make xstate` | The four-state reset simulation of both levels |
| `make model` | The protocol models (outside CI) |
| `make tile-place`, `make top-check` | Each level through global placement |
| `make signoff` | Every level from a clean checkout to GDS and sign-off (not complete yet) |

`make ci` runs `signoff run --only lock,design,bench` with mutants at both
levels, the upset testbench, the tile's flow through global placement with its
equivalence proof and floorplan check, and `signoff run --early` on both
levels. It ends with a line that counts the passed and failed steps.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | The specification: pipeline, credit loop, scrub, ring, floorplan, power and timing budgets |
| `doc/interface.rst` | Ports, registers, formats, the link protocol and the outcome of every collision |
| `doc/design_review.rst` | The review of the plan: failing cases, fixes and the tests that cover them |
| `doc/integration.rst` | Notes for the team that integrates the fabric |
| `runs/` | The table of runs and a record of each run that decided something |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
