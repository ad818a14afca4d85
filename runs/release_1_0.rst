Release 1.0
===========

Release 1.0 is commit 4e8da81, the commit from which ``make signoff`` was run on a clean
checkout, with ``build/`` a link to the build cache so that every stage whose inputs were
unchanged was taken from it. Its top is the routed layout of run numbat_bf 17 (flow of commit
a22d59f) and its tile the layout of run nbf_tile 05 (commit 4dde617). **The design is not signed
off**: the tile passes sign-off with the release bars, and the top fails them on the three
classes that stand in ``signoff/pending``.

Release runs
------------

``signoff run signoff/nbf_tile.toml --release -j 5`` and ``signoff run signoff/numbat_bf.toml
--release -j 8`` ran at commit ff77d00, whose sign-off inputs (RTL, constraints, configuration,
pending list and built layouts) equal those of the release commit; the commits between them
change only the README, the integration notes and the run records.

nbf_tile:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 7 s
   PASS  placement    3 of 3 items passed, 8 s
   PASS  crossings    2 of 2 items passed, 16 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  equiv        5 of 5 items passed, 17 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  bench        12 of 12 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  corners      12 of 12 items passed, 73 s
   PASS  slack        30 of 30 items passed, 73 s
   PASS  electrical   19 of 19 items passed, 73 s
   PASS  routing      6 of 6 items passed, 92 s
   PASS  rtl          5 of 5 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  power        3 of 3 items passed, 99 s
   PASS  constrained  19 of 19 items passed, 112 s
   PASS  clocks       10 of 10 items passed, 112 s
   PASS  exceptions   3 of 3 items passed, 112 s
   PASS  sdc          20 of 20 items passed, 113 s
   PASS  gatesim      18 of 18 items passed, 121 s
   PASS  ir           2 of 2 items passed, 125 s
   PASS  lvs          8 of 8 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 149 s
   PASS  drc          3 of 3 items passed, 150 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=19 bench_beam_interval_cycles=8 synth_cells=14390
   die_area_um2=4.037e+05 core_area_um2=3.8833e+05 cell_area_um2=2.3657e+05
   wire_length_um=5.5269e+05 power_mw=18.964 period_ns=8.333 setup_slack_ns=0.47277
   hold_slack_ns=0.040271 timed_endpoints=5042 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS nbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

numbat_bf:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  crossings    8 of 8 items passed, 79 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 155 s
   FAIL  electrical   13 of 19 items passed, 155 s
   PASS  corners      12 of 12 items passed, 155 s
   FAIL  slack        40 of 42 items passed, 156 s
   PASS  macros       15 of 15 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  routing      6 of 6 items passed, 305 s
   PASS  power        4 of 4 items passed, 340 s
   FAIL  clocks       14 of 16 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 355 s
   PASS  sdc          21 of 21 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 406 s
   PASS  rtl          6 of 6 items passed, 449 s
   PASS  ir           2 of 2 items passed, 469 s
   PASS  lvs          12 of 12 items passed, 496 s
   PASS  drc          3 of 3 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 540 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_beam_interval_cycles=8 bench_table_read_wait_hclk=9 bench_zone0_read_wait_hclk=13
   synth_cells=20493 die_area_um2=4.0861e+06 core_area_um2=3.9979e+06 cell_area_um2=7.7343e+05
   wire_length_um=4.7945e+06 power_mw=98.245 period_ns=8.333 setup_slack_ns=0.020688
   hold_slack_ns=-0.039341 timed_endpoints=31663 exceptions=16 excepted_endpoints=1100
   max_delays_ns=48.333
   SIGNOFF FAIL numbat_bf (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, faults

The failing items of the top's release run, each on a row of ``signoff/pending``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bank[13]/u_macro/A_DIN[27] 0.7374 ns (at most 0.5952), [...]
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout25636/X 336.6 fF (at most 300), u_sequencer/table_wen$_SDFF_PP0_/Q [...]
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout25636/X 302.4 fF (at most 300)
   fail slew/shift/slow_1p08V_125C: 4 pins over; worst u_bank[13]/u_macro/A_DIN[27] 0.7374 ns (at most 0.5952), [...]
   fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst fanout25636/X 336.6 fF (at most 300), u_sequencer/table_wen$_SDFF_PP0_/Q [...]
   fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst fanout25636/X 302.4 fF (at most 300)
   fail hold/func/fast_1p32V_m40C: -0.039328 ns (at least 0), u_distrib/tile_tap[90]$_DFF_P_/Q to [...]
   fail hold/shift/fast_1p32V_m40C: -0.039341 ns (at least 0), u_distrib/tile_tap[90]$_DFF_P_/Q to [...]
   fail slew/func/typ_1p20V_25C: 158.58 ps (at most 150), u_sequencer/shadow[383]$_DFF_P_/CLK; 2 of 6473 pins over
   fail slew/shift/typ_1p20V_25C: 158.58 ps (at most 150), u_sequencer/shadow[383]$_DFF_P_/CLK; 2 of 6473 pins over

make signoff
------------

``make signoff`` on a clean clone of commit 4e8da81 (``git clone``, ``build/`` linked to the
build cache, ``NUM_CORES`` at its default of 13). ``make`` rebuilt no stage of either level up to
GDS, since every stage's inputs hashed as before, and built the hand-off views of both levels
into ``build/handoff/`` and read each of them back. The clone has no locked limits beside it, so
the lock check is not applicable there; the release runs above compared the lock and passed.
Its verdict lines and the project's own checks:

.. code-block:: text

   SIGNOFF PASS nbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN numbat_bf (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults

   === nbf_tile signoff
   --- nbf_tile signoff: pass
   === numbat_bf signoff
   --- numbat_bf signoff: FAIL
   === four-state reset check
   --- four-state reset check: pass
   === tile scan shift
   SCAN PASS nbf_tile: 4 chains
   --- tile scan shift: pass
   === top scan shift
   SCAN PASS numbat_bf: 17 chains
   --- top scan shift: pass
   === tile bit-slice slots
   check_slices: PASS
   --- tile bit-slice slots: pass
   === floorplans
   --- floorplans: pass
   === TopMetal2 spacing
   --- TopMetal2 spacing: pass
   === flat timing
   flat_timing: RESULT func  slow setup WNS    0.021 TNS     0.000  hold WNS    0.127 TNS     0.000 ns
   flat_timing: RESULT func  fast setup WNS    2.962 TNS     0.000  hold WNS   -0.039 TNS    -0.139 ns
   flat_timing: RESULT shift slow setup WNS    7.454 TNS     0.000  hold WNS    0.127 TNS     0.000 ns
   flat_timing: RESULT shift fast setup WNS    7.994 TNS     0.000  hold WNS   -0.039 TNS    -0.139 ns
   --- flat timing: FAIL
   failed: numbat_bf signoff flat timing
   7 passed, 2 failed

The top's sign-off inside ``make signoff`` gives the figures of the release run: SIGNOFF OPEN,
every failure on a pending row. Flat timing of the top with its tiles as netlists reads the same
hold miss at fast as sign-off (-0.039 ns, TNS -0.139 ns). All 17 scan chains of the top and the
4 of the tile shift clean, the four-state reset check, the bit-slice slots, both floorplan
checks and the TopMetal2 check pass.

Open at release
---------------

* ``numbat_bf:slack``: hold -0.039 ns at fast on 10 of 15,620 endpoints; setup and hold at slow
  and typical are met.
* ``numbat_bf:electrical``: 4 slew pins at SRAM inputs (worst 0.737 ns against 0.595) and 3
  capacitance pins (worst 336.6 fF against 300).
* ``numbat_bf:clocks``: clock slew 158.58 ps against 150 at typical on 2 register clock pins.
* ``flat-timing``: the same hold miss.

Each has had three ECO rounds against the extraction (runs numbat_bf 15 to 17, and an unfinished
fourth, run 18); their causes and figures are in runs/numbat_bf_15_eco.rst and
runs/numbat_bf_16_eco2.rst.
