numbat_bf 25: release 1.1 from an empty build folder
====================================================

Run 25 is ``make signoff`` (release 1.1, the default) on a clean clone with ``build/`` linked to
an empty folder, an empty ``HOME``, no other variable than ``PATH`` in the environment (the
Makefile's defaults for ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``) and 13 threads
(``NUM_CORES``, its default). It checks that ``make`` builds both levels from the committed files
and that the default top's flow rebuilds release 1.1's layout, run numbat_bf 20, whose figures
``runs/signoff.csv`` holds.

* Commit a6ea4e6 built the tile and the top up to the ECO's first session, started at
  05:57 UTC.
* Its ECO's first session split 4 clock nets that release 1.1's run 15 did not split (see
  below), and the run was stopped in the ECO's detailed route at 08:50.
* The clone was brought to the tree of commit 363c0d4, which makes that split release 1.2's
  alone, and ``make signoff`` went on in the same build folder at 08:50. ``make`` took every stage up to
  the detailed route from it, since their inputs hashed as before, and ran the ECO stages again.

Tile
----

The tile's stages ran in the first step of ``make`` (``make nbf_tile-abstract nbf_tile-gds``):
its abstract, its three timing views and its GDS were written before the top's synthesis began.
Stage times at 13 threads, with CI running beside it for the first 9 minutes:

=================  ========  =================  ========
stage              time (s)  stage              time (s)
=================  ========  =================  ========
synthesis          10.2      detailed route     384.9
floorplan          0.7       final              4.5
placement          19.1      abstract           1.9
detailed place     9.6       timing views       15.6
clock tree         20.7      GDS                3.6
global route       17.3
=================  ========  =================  ========

``signoff run signoff/nbf_tile.toml --out build/signoff/nbf_tile_clean -j 3`` on this tile
(the clone has no locked limits beside it, so the lock check is not applicable):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=19 bench_beam_interval_cycles=8 synth_cells=14390
     die_area_um2=4.037e+05 core_area_um2=3.8833e+05 cell_area_um2=2.3657e+05
     wire_length_um=5.5269e+05 power_mw=18.964 period_ns=8.333 setup_slack_ns=0.47277
     hold_slack_ns=0.040271 timed_endpoints=5042 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS nbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

Setup (+0.473 ns at slow) and hold (+0.040 ns at fast) are run nbf_tile 05's to the picosecond.

Top, up to the detailed route
-----------------------------

Each figure below is the one recorded for runs 12 and 15 (``runs/numbat_bf_11_tile_row.rst``,
``runs/numbat_bf_15_eco.rst``), which made release 1.1's routed layout before its ECO rounds.

=========================================================  ===================  ========
figure                                                     run 25               time (s)
=========================================================  ===================  ========
synthesis: cells, with the 4 tiles and 17 memories         20,514               26
global route repaired on its estimate: setup / hold        -0.001 / +0.040 ns   145
  (slow / fast)
new global route of the repaired netlist: setup at slow    -5.477 ns            1,059
detailed route: violations after passes 1 and 2, at end    40,867, 12,653, 0    6,502
ECO first session, extraction before repair: setup at      -4.371 / -0.250 ns   311
  slow, hold at fast
ECO first session: diodes, clock nets split, new or        889, 44, 343,
  resized cells, own cells                                 37,103
ECO detailed route: violations after pass 1                20,391
=========================================================  ===================  ========

The other stage times: floorplan 3 s, placement 164 s, scan 1 s, detailed placement 42 s,
clock tree 98 s, global route 970 s, antenna report on the global route 47 s.

The detailed route took 108 minutes (33 passes) for run 15's 53. The machine's load average,
read once in its ninth pass, was 2.9: most of that pass ran on far fewer than its 13 threads.

ECO's first session at commit a6ea4e6
-------------------------------------

At commit a6ea4e6 the first session read the same extraction (-4.371 ns, 889 diodes) and then
split 4 clock nets that the diodes had taken to 9 loads (``cts_clock_split_9020921``,
``cts_clock_split_9620927``, ``cts_clock_split_2020851``,
``u_sequencer/cts_clock_split_1120842``). The split is release 1.2's (commit b97b167), but
``eco.tcl`` and ``eco_route.tcl`` called it for both releases. The ECO's detailed route then read
21,989 violations after its first pass, where run 15 read 20,391, so the default build was no
longer release 1.1's layout. Commit 363c0d4 calls the split for release 1.2 only; with it the
first session's figures above are run 15's again.

The ECO stage in the first session
----------------------------------

The ECO stage (``eco_route.tcl``, one OpenROAD session: the detailed route of the ECO, then up
to three antenna rounds) started at 08:56 UTC. Its log, read once the session had ended, gives
each of run 15's recorded figures (``runs/numbat_bf_15_eco.rst``):

==============================================  ======================  ======================
figure                                          run 25 (13 threads)     run 15 (14 threads)
==============================================  ======================  ======================
detailed route: violations after pass 1 and 9   20,391 and 703          20,391 and 703
detailed route: pass that reaches none          36th                    36th
detailed route: time                            2 h 15 min              78 min
antenna round 1: nets over the rule             29                      29
antenna round 1: nets to route, first pass      484, 5,318 violations   484, 5,318 violations
antenna round 1: route to no violation          1 h 10 min              48 min
antenna round 2: nets over the rule             4                       4
antenna round 2: nets to route                  136                     136
==============================================  ======================  ======================

The detailed route's violations after each pass were 20,391, 3,463, 3,026, 1,673, 1,182, 964,
879, 802, 703, 483, 326, 164, 118, 83, 63, 39, 38, 77, 73, 66, 60, 58, 58, 58, 58, 75, 53, 53,
17, 15, 15, 15, 2, 1, 1 and 0. Most passes ran far below 13 threads: the ninth took 21 min 27 s
of wall time for 43 min 7 s of processor time. Antenna round 2's route began at 2,675
violations, and its eighth pass took 1 h 10 min for 1 h 14 min of processor time (run 15
records one pass of that route that spent about 40 minutes on one thread); the log was last
written at 14:17 UTC, at 47 violations after that pass, and the run was ended by the end of the session at 14:25 UTC, in antenna round 2, with
the stage's database not written.

Not reached in the first session: the rest of the ECO stage, ECO rounds 2, 3, 5 and 6, the final stage,
the top's GDS stream with the tile's GDS, the hand-off views, both levels' sign-off in ``make
signoff`` and the project's own checks. The build folder holds every stage up to the ECO's
first session (``5_eco_grt.odb``), so ``make signoff`` on the same folder starts again at the
ECO stage.

The ECO stage in a second session
---------------------------------

``make signoff`` ran again on the same build folder, in a clean environment (``PATH`` alone, an
empty ``HOME``, 13 threads), from the tree of commit 5f02e94, whose flow files are those of
363c0d4. ``make`` rebuilt nothing of the tile and nothing of the top up to the ECO's first
session, and started the ECO stage at 15:27 UTC.

* Every pass of the stage read the same violations as in the first session, to the last one
  reached there: the ECO route's 36 passes, antenna round 1 (29 nets over the rule, 484 nets to
  route, 5,318 violations after its first pass and none after its 45th) and antenna round 2 (4
  nets, 136 nets to route, 2,675, 492, 440, 295, 170, 141, 98 and 47 violations after its first
  eight passes).
* Times: the ECO route 1 h 59 min 44 s (first session: 2 h 15 min), antenna round 1's route
  1 h 9 min 55 s.
* Antenna round 2 went on past the first session's last reading: 47, 3 and 3 violations after
  its 9th to 11th passes.
* The stage was stopped by hand at 21:03 UTC, 5 h 36 min after it started, in antenna round
  2's 12th pass. Antenna round 3, if the repair finds nets for it (run 15's put 8 diodes on 3
  nets), was still ahead, and the stage's database was not written.

Probe of the stages after the ECO rounds
----------------------------------------

The ECO rounds did not finish, so the stages after them were run once on a stand-in, to see
that each runs from a clean checkout and that each check judges. This is a probe of the flow's
steps, not of the release's layout. On a clean clone of commit 5f02e94 with a fresh build
folder, an empty ``HOME``, ``PATH`` alone and 4 threads, the tile's folder was copied from run
25, and the top's folder held only run 25's synthesized netlist and its detailed route
(``5_route.odb``, before any ECO round) in place of the last round's database, which ``make``
was told not to rebuild (``-o build/numbat_bf/5_eco6.odb``, in ``MAKEFLAGS`` for the own
checks).

* ``make nbf_tile-abstract nbf_tile-gds`` rebuilt nothing.
* ``make numbat_bf-gds``: the final stage (66 s) and the top's GDS stream with the tile's GDS
  (7 s) ran with no error and no warning.
* ``make handoff`` wrote both levels' views and read them back; every check of it passed.
* ``scripts/signoff.sh`` (the second half of ``make signoff``) ran every step to its end in 44
  minutes:

  - nbf_tile: SIGNOFF PASS, 28 checks, run nbf_tile 05's figures.
  - numbat_bf: SIGNOFF FAIL in 30 minutes, on antenna, slack, clocks, electrical and record. Its
    figures are the stand-in's, not release 1.1's: setup -4.371 ns at slow (run 15's extraction
    before the ECO), hold -0.311 ns at fast, 474 nets over the antenna rule, 162 slew and 59
    capacitance pins over at slow. The record check failed on setup and hold slack, cell area,
    wire length and excepted endpoints against ``runs/signoff.csv``, so a rebuilt top that does not give
    run 20's figures fails there.
  - The own checks: the four-state reset check, both scan shifts, the bit-slice slots and
    TopMetal2 passed; flat timing failed on the stand-in's negative slack; the floorplan check
    failed because the probe's folder held no ``3_dpl.odb``, which a whole ``make`` builds.
  - The script ended "6 passed, 3 failed" with exit status 1.

Times: the tile took about 8 minutes from the run's start at 05:57 UTC, the top from its
synthesis to the end of its detailed route 2 h 31 min, and the ECO's first session 224 s (311 s
when run again after the change above). The first ECO stage ran 5 h 29 min in the first
session and 5 h 36 min in the second without finishing. With it and the later rounds of runs 16
to 20 still ahead, ``make signoff`` of release 1.1 from an empty folder takes more than 8
hours on this machine, and its first ECO stage alone more than 6 hours.
