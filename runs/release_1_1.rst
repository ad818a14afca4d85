Release 1.1
===========

Release 1.1 is commit 40a2992, the commit from which ``make signoff`` was run on a clean
checkout, with ``build/`` a link to the build cache so that every stage whose inputs were
unchanged was taken from it. Its top is the routed layout of run numbat_bf 20 (flow of commit
40a2992: the fifth and sixth ECO rounds on run 17's layout, runs/numbat_bf_19_eco5.rst) and its
tile the layout of run nbf_tile 05 (commit 4dde617). Both layouts give SIGNOFF PASS under the
release bars, ``signoff/pending`` was empty at that commit, and ``make signoff`` passed
all of its nine checks. It replaces release 1.0 (commit 4e8da81), which was not signed off.

That ``make signoff`` rebuilt nothing, and the top's layout of run 20 was built round by round
over runs 12 to 20. A design is signed off by a ``make signoff`` that rebuilds every level from
a clean checkout with an empty ``build/``, and none has yet finished (run 25,
runs/numbat_bf_25_empty_build.rst; ``signoff/pending``, row ``make-signoff-clean``). So the
verdicts below are those of the layouts of runs nbf_tile 05 and numbat_bf 20, and the design as
a whole is not yet signed off.

Release runs
------------

``signoff run signoff/nbf_tile.toml --release -j 4`` and ``signoff run signoff/numbat_bf.toml
--release -j 4`` ran on a clean clone of commit 40a2992 with the locked limits beside it, so
that the lock was compared. (A first tile run, made before the locked limits were put beside
the clone, gave the same verdict with the lock not applicable.)

nbf_tile:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    7 of 7 items passed, 5 s
   N/A   macros       the layout holds no macro
   PASS  crossings    2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 13 s
   PASS  equiv        5 of 5 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  routing      6 of 6 items passed, 87 s
   PASS  lvs          8 of 8 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  rtl          5 of 5 items passed, 118 s
   PASS  bench        12 of 12 items passed, 118 s
   PASS  drc          3 of 3 items passed, 119 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  power        3 of 3 items passed, 125 s
   PASS  gatesim      18 of 18 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  corners      12 of 12 items passed, 128 s
   PASS  slack        30 of 30 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 128 s
   PASS  ir           2 of 2 items passed, 142 s
   PASS  clocks       10 of 10 items passed, 148 s
   PASS  constrained  19 of 19 items passed, 148 s
   PASS  exceptions   3 of 3 items passed, 148 s
   PASS  sdc          20 of 20 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 164 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=19 bench_beam_interval_cycles=8 synth_cells=14390
   die_area_um2=4.037e+05 core_area_um2=3.8833e+05 cell_area_um2=2.3657e+05 wire_length_um=5.5269e+05
   power_mw=18.964 period_ns=8.333 setup_slack_ns=0.47277 hold_slack_ns=0.040271 timed_endpoints=5042
   exceptions=4 excepted_endpoints=0
   SIGNOFF PASS nbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

numbat_bf:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 155 s
   PASS  crossings    8 of 8 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 352 s
   PASS  electrical   19 of 19 items passed, 352 s
   PASS  corners      12 of 12 items passed, 352 s
   PASS  slack        42 of 42 items passed, 352 s
   PASS  placement    3 of 3 items passed, 362 s
   PASS  routing      6 of 6 items passed, 421 s
   PASS  lvs          12 of 12 items passed, 578 s
   PASS  grid         7 of 7 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 676 s
   PASS  bench        16 of 16 items passed, 684 s
   PASS  power        4 of 4 items passed, 691 s
   PASS  clocks       16 of 16 items passed, 772 s
   PASS  constrained  19 of 19 items passed, 772 s
   PASS  exceptions   3 of 3 items passed, 773 s
   PASS  macros       15 of 15 items passed, 773 s
   PASS  sdc          21 of 21 items passed, 773 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  rtl          6 of 6 items passed, 833 s
   PASS  gatesim      24 of 24 items passed, 849 s
   PASS  mutants      2 of 2 items passed, 933 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_beam_interval_cycles=8 bench_table_read_wait_hclk=9 bench_zone0_read_wait_hclk=13
   synth_cells=20493 die_area_um2=4.0861e+06 core_area_um2=3.9979e+06 cell_area_um2=7.7459e+05
   wire_length_um=4.7911e+06 power_mw=98.249 period_ns=8.333 setup_slack_ns=0.066161
   hold_slack_ns=0.022085 timed_endpoints=31663 exceptions=16 excepted_endpoints=1100
   max_delays_ns=48.333
   SIGNOFF PASS numbat_bf: 31 passed; not applicable: frozen, rebuilt, faults

make signoff
------------

``make signoff`` on a clean clone of commit 40a2992 (``git clone``, ``build/`` linked to the
build cache, ``NUM_CORES`` at its default of 13). ``make`` rebuilt no stage of either level up to
GDS, since every stage's inputs hashed as before, and built the top's hand-off views from the
new final layout into ``build/handoff/`` and read each of them back (the tile's were unchanged).
The clone had no locked limits beside it while the sign-off runs started, so the lock check is
not applicable there; the release runs above compared the lock and passed. Its verdict lines and
the project's own checks:

.. code-block:: text

   SIGNOFF PASS nbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS numbat_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults

   === nbf_tile signoff
   --- nbf_tile signoff: pass
   === numbat_bf signoff
   --- numbat_bf signoff: pass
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
   flat_timing: RESULT func  slow setup WNS    0.066 TNS     0.000  hold WNS    0.194 TNS     0.000 ns
   flat_timing: RESULT func  fast setup WNS    2.963 TNS     0.000  hold WNS    0.022 TNS     0.000 ns
   flat_timing: RESULT shift slow setup WNS    7.453 TNS     0.000  hold WNS    0.194 TNS     0.000 ns
   flat_timing: RESULT shift fast setup WNS    7.994 TNS     0.000  hold WNS    0.022 TNS     0.000 ns
   --- flat timing: pass
   9 passed, 0 failed

Figures of the release
----------------------

From the top's release run (run numbat_bf 20's layout) and the tile's (run nbf_tile 05):

* top: setup +0.066 ns at slow, +2.417 at typical, +3.002 at fast (func); hold +0.194 /
  +0.112 / +0.022 ns at slow / typical / fast, the same in shift; shift setup +7.453 ns at slow;
  no slew, capacitance or fanout pin over (worst 0.579 ns against 0.595 and 297.5 fF against 300
  at slow); clock pin slew 149.31 ps against 150 at typical; port skew of clk 0.463 ns against
  0.5 at slow; IR drop 0.20%; 98.25 mW with its tiles; 37,859 placed cells, 774,595 um2.
* tile: setup +0.473 ns, hold +0.040 ns; 18.96 mW; IR drop 0.11%.
* flat timing of the top with its tiles as netlists: setup +0.066 ns, hold +0.194 / +0.022 ns at
  slow / fast, func and shift.

Thin margins at release: the top's clock pin slew (0.7 ps under its limit), its worst
capacitance (2.5 fF under) and hold at fast (0.022 ns). A change to the layout needs a new
sign-off.
