Release 1.2 sign-off, excerpts
==============================

Lines copied from the output of ``make signoff FLOW_THREADS=8
TILE_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` in a clean clone of
commit 04002cd (runs tile-route-12 and top-route-17): each check's verdict,
the recorded figures and the final verdict of each level. The notes that
sign-off prints under the checks are left out, and the figures line, which
sign-off prints just before the verdict, follows it here, wrapped. The IR lines are from sign-off's ir logs of the same runs
(``build/signoff/LEVEL/ir/NET.log``), at power-virus power.

Tile
----

::

   signoff 1.6d: xbar_tile (block, asap7); logs in build/signoff/xbar_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  rtl          5 of 5 items passed, 192 s
   PASS  crossings    12 of 12 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 247 s
   PASS  equiv        5 of 5 items passed, 255 s
   PASS  electrical   13 of 13 items passed, 261 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  corners      11 of 11 items passed, 264 s
   PASS  slack        30 of 30 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 627 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  bench        16 of 16 items passed, 801 s
   PASS  gatesim      24 of 24 items passed, 1067 s
   PASS  power        4 of 4 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1190 s
   PASS  exceptions   3 of 3 items passed, 1849 s
   PASS  constrained  19 of 19 items passed, 1849 s
   PASS  clocks       13 of 13 items passed, 1850 s
   PASS  sdc          23 of 23 items passed, 1850 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   bench_virus_start_ns=95.34 bench_virus_end_ns=1911.3
   bench_port_gbps=70.4 bench_latency_cycles=1 synth_cells=27446
   die_area_um2=7566.4 core_area_um2=7498.4 cell_area_um2=4707.4
   wire_length_um=3.177e+05 power_mw=30.317 period_ns=0.909
   setup_slack_ns=0.035731 hold_slack_ns=0.007155 timed_endpoints=30180
   exceptions=11 excepted_endpoints=720 max_delays_ns=0.909

::

   VDD: Worstcase IR drop: 4.02e-03 V
   VDD: Percentage drop  : 0.57 %
   VSS: Worstcase IR drop: 3.69e-03 V
   VSS: Percentage drop  : 0.53 %

Top
---

::

   signoff 1.6d: xbar_top (block, asap7); logs in build/signoff/xbar_top
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 163 s
   PASS  corners      11 of 11 items passed, 165 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  grid         7 of 7 items passed, 360 s
   PASS  bench        15 of 15 items passed, 466 s
   PASS  crossings    14 of 14 items passed, 481 s
   PASS  macros       7 of 7 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 599 s
   PASS  coverage     3 of 3 items passed, 672 s
   PASS  power        4 of 4 items passed, 732 s
   PASS  gatesim      22 of 22 items passed, 734 s
   PASS  routing      5 of 5 items passed, 794 s
   PASS  lvs          7 of 7 items passed, 979 s
   PASS  ir           2 of 2 items passed, 1388 s
   PASS  exceptions   3 of 3 items passed, 1609 s
   PASS  clocks       13 of 13 items passed, 1611 s
   PASS  constrained  19 of 19 items passed, 1612 s
   PASS  sdc          23 of 23 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 3264 s
   PASS  mutants      2 of 2 items passed, 3392 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   bench_virus_start_ns=145.28 bench_virus_end_ns=1961.3
   bench_port_gbps=70.4 bench_latency_cycles=1 synth_cells=18100
   die_area_um2=88072 core_area_um2=87590 cell_area_um2=4988.9
   wire_length_um=4.5158e+05 power_mw=300.22 period_ns=0.909
   setup_slack_ns=0.15404 hold_slack_ns=0.007647 timed_endpoints=58807
   exceptions=17 excepted_endpoints=670 max_delays_ns=0.909

::

   VDD: Worstcase IR drop: 9.86e-03 V
   VDD: Percentage drop  : 1.41 %
   VSS: Worstcase IR drop: 9.95e-03 V
   VSS: Percentage drop  : 1.42 %
