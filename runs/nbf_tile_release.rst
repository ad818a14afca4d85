nbf_tile release run
====================

``signoff run signoff/nbf_tile.toml --release --out build/signoff/nbf_tile_release -j 2`` at commit
659376c, on the tile layout of run nbf_tile 05 (commit 4dde617), with the release bars, under
which nothing may be open. The verdict lines of its log:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 6 s
   PASS  equiv        5 of 5 items passed, 11 s
   PASS  crossings    2 of 2 items passed, 19 s
   N/A   macros       the layout holds no macro
   PASS  antenna      1 of 1 items passed, 26 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  lvs          8 of 8 items passed, 125 s
   PASS  rtl          5 of 5 items passed, 134 s
   PASS  power        3 of 3 items passed, 183 s
   PASS  routing      6 of 6 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  bench        12 of 12 items passed, 223 s
   PASS  drc          3 of 3 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  corners      12 of 12 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 237 s
   PASS  slack        30 of 30 items passed, 237 s
   PASS  ir           2 of 2 items passed, 241 s
   PASS  gatesim      18 of 18 items passed, 247 s
   PASS  clocks       10 of 10 items passed, 269 s
   PASS  constrained  19 of 19 items passed, 269 s
   PASS  exceptions   3 of 3 items passed, 269 s
   PASS  sdc          20 of 20 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 282 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its figures line:

.. code-block:: text

   figures: bench_latency_cycles=19 bench_beam_interval_cycles=8 synth_cells=14390 
   die_area_um2=4.037e+05 core_area_um2=3.8833e+05 cell_area_um2=2.3657e+05 
   wire_length_um=5.5269e+05 power_mw=18.964 period_ns=8.333 setup_slack_ns=0.47277 
   hold_slack_ns=0.040271 timed_endpoints=5042 exceptions=4 excepted_endpoints=0
