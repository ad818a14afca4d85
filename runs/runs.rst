Runs
====

Each row is one run of the flow that decided something, and the record beside this table
gives its cause and fix. Slack is in ns, setup at the slow corner and hold at the fast one.
Slack after routing is sign-off's, from extracted parasitics, and slack of a stopped run is
the stage's own estimate. Area is the cell area without fill, in um2. The commit is the one
whose flow made the run, or for a stopped run the one that carries its fix.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - commit
   * - nbf_tile 01
     - global route, stopped
     - +0.873 (tree)
     - 0
     - +0.031 (tree)
     - 917
     - not run
     - 299,728
     - 4982a49
   * - nbf_tile 02
     - sign-off, FAIL (structure)
     - +0.734
     - 0
     - +0.056
     - 0
     - 0
     - 295,255
     - 88dc17d
   * - nbf_tile 03
     - sign-off, PASS
     - +0.676
     - 0
     - +0.054
     - 0
     - 0
     - 295,217
     - 4157b66
   * - nbf_tile 04
     - sign-off, PASS
     - +0.777
     - 0
     - +0.046
     - 0
     - 0
     - 296,172
     - d764b60
   * - nbf_tile 05
     - sign-off, PASS
     - +0.473
     - 0
     - +0.040
     - 0
     - 0
     - 236,572
     - 4dde617
   * - numbat_bf 01
     - clock tree, repaired
     - +0.767
     - 0
     - +0.018
     - not routed
     - not run
     - 676,849
     - 580aad2
   * - numbat_bf 02
     - global route, stopped
     - +0.404 (grt estimate)
     - 0
     - not read
     - 8,798 before, 590 after
     - not run
     - 581,551 (placed)
     - 53ebb14
   * - numbat_bf 03
     - global route, 0 overflow, stopped in repair
     - -0.897 (grt estimate)
     - -4.694
     - -0.403 (slow)
     - 191, 70, 94, 51, 0
     - not run
     - 663,619 (tree)
     - 549903e
   * - numbat_bf 04
     - placement, four lags
     - +0.993
     - 0
     - not read
     - 64 (3 iterations)
     - not run
     - 578,344
     - 549903e
   * - numbat_bf 05
     - global route, 0 overflow, kept
     - +0.072 (grt estimate)
     - 0
     - -0.100 (slow)
     - 0
     - not run
     - 686,097
     - 32cfb7f
   * - numbat_bf 06
     - sign-off, FAIL
     - -1.954 (extracted)
     - 26 endpoints, -12.73
     - -0.326 (extracted)
     - 0
     - 0
     - 686,810
     - 3da8ab7
   * - numbat_bf 07a
     - global route, 189 overflow, stopped
     - not read
     - not read
     - not read
     - 189 (Metal3 at 75%, Metal5 at 95%)
     - not run
     - 713,348 (tree)
     - 527f5c7
   * - numbat_bf 07b
     - global route, 71 overflow, stopped
     - not read
     - not read
     - not read
     - 71 (Metal3 at 80%, Metal5 at 100%)
     - not run
     - 713,348 (tree)
     - 527f5c7
   * - numbat_bf 07c
     - global route, 47 overflow, stopped
     - -4.279 (grt, before repair)
     - -58.249
     - -1.605 (fast)
     - 47 (Metal3 85%, Metal4 90%)
     - not run
     - 713,348 (tree)
     - 527f5c7
   * - numbat_bf 07d
     - global route with routability-driven placement, stopped
     - -3.533 (grt, before repair)
     - -92.394
     - -0.703 (fast)
     - 85
     - not run
     - not read
     - 527f5c7 with -routability_driven, not committed
   * - numbat_bf 07e
     - global route, 45 overflow, repair stopped
     - -3.646 (grt, before repair)
     - -68.216
     - -1.521 (fast)
     - 45
     - not run
     - 713,348 (tree)
     - 5917d36
   * - numbat_bf 08
     - global route without repair, antenna repair stopped
     - -3.646 (grt, unrepaired)
     - -68.216
     - -1.521 (fast)
     - 45
     - not run
     - not read
     - 5917d36
   * - numbat_bf 09
     - global route, 3 overflow; detailed route refused (DRT-0352)
     - -7.797 (grt, unrepaired)
     - -158.123
     - -1.235 (fast)
     - 3
     - not run
     - 736,697 (grt)
     - bef1e09
   * - numbat_bf 10
     - detailed route stopped at its 8th iteration (1,601 violations after 40 minutes)
     - -4.857 (grt, unrepaired)
     - -59.188
     - -1.205 (fast)
     - 0
     - not read
     - not read
     - 49bd47a
   * - numbat_bf 11a to 11f
     - global route tries with the tile row closed (runs/numbat_bf_11_tile_row.rst)
     - -3.323 to -6.386 (grt, unrepaired)
     - -60.602 to -158.733
     - -0.625 to -0.755 (fast)
     - 2 to 45
     - not run
     - not read
     - 737d6e9
   * - numbat_bf 11
     - detailed route stopped in its 4th iteration (95,117 violations after 38 minutes)
     - -4.117 (grt, unrepaired)
     - -143.329
     - -0.719 (fast)
     - 0
     - not read
     - 733,927 (grt)
     - 737d6e9
   * - numbat_bf 12
     - repair on the routed estimate (-0.001 setup), new global route
     - -5.477 (grt, after the new route)
     - -102.722
     - -0.703 (fast)
     - 95
     - see the record
     - 753,883 (grt)
     - 659376c
   * - numbat_bf 13
     - antenna repair with jumpers on the global route; detailed route stopped at 54,560
       violations after two passes
     - -5.477 (grt, as run 12)
     - -102.722
     - -0.703 (fast)
     - 95
     - see the record
     - 755,957 (grt)
     - 3bc914f
   * - numbat_bf 14
     - antenna repair with diodes only on the global route, then one detailed route
     - -5.477 (grt, as run 12)
     - -102.722
     - -0.703 (fast)
     - 95
     - see the record
     - 761,879 (grt)
     - e762f8a
   * - numbat_bf 15
     - one detailed route without antenna repair (0 violations, 53 minutes), then the ECO on the
       routed layout with three antenna rounds; sign-off FAIL (runs/numbat_bf_15_eco.rst)
     - +0.233
     - 0
     - -0.097 (slow), -0.075 (fast)
     - 95 (grt), 0 (route)
     - 0
     - 764,196
     - 1e42668
   * - numbat_bf 16
     - second ECO round (detours buffered, nets renamed apart from their instances for the
       extraction); sign-off FAIL on a stale pending row (runs/numbat_bf_16_eco2.rst)
     - +0.109
     - 0
     - -0.066 (fast)
     - 0 (route)
     - 0
     - 771,751
     - 9de6527
   * - numbat_bf 17
     - third ECO round, the same script on run 16; sign-off OPEN, every failure pending
       (runs/numbat_bf_16_eco2.rst)
     - +0.021
     - 0
     - -0.039 (fast)
     - 0 (route)
     - 0
     - 773,426
     - a22d59f
   * - numbat_bf 18
     - fourth ECO round; its antenna session's route held two shorts and was stopped, no
       database written; its route, extracted, read -8.169 ns, since the legalizer put its
       cells up to 275 um from their pins (runs/numbat_bf_16_eco2.rst,
       runs/numbat_bf_19_eco5.rst)
     - -8.169 (route, extracted)
     - -8.630
     - -0.311 (route, extracted)
     - 0 (route)
     - 2 (stopped)
     - 776,788 (estimate)
     - a22d59f
   * - numbat_bf 19
     - fifth ECO round on run 17's layout, cells placed next to their pins; sign-off FAIL
       on one antenna net only, 29 checks pass (runs/numbat_bf_19_eco5.rst)
     - +0.064
     - 0
     - +0.022 (fast)
     - 0 (route)
     - 0
     - 774,589
     - f2620da
   * - numbat_bf 20
     - sixth ECO round, antennas only; sign-off PASS, 30 checks (runs/numbat_bf_19_eco5.rst)
     - +0.066
     - 0
     - +0.022 (fast)
     - 0 (route)
     - 0
     - 774,595
     - 40a2992
   * - numbat_bf 21
     - release 1.2, global route, stopped: the repaired netlist routed again from the start ended
       103 tracks short with a 1.3 pF detour (runs/numbat_bf_21_release_1_2.rst)
     - -3.629 (global route)
     - -49.712
     - -0.489 (fast, global route)
     - 103
     - not run
     - 687,696
     - 5827e97
   * - numbat_bf 22
     - release 1.2, detailed route, stopped in its seventh pass at 21,171 violations (release
       1.1: 1,718), because the global route's repair legalized 1,888 unchanged cells off their
       nets' guides (runs/numbat_bf_21_release_1_2.rst)
     - -0.727 (global route)
     - -3.296
     - -0.341 (fast, global route)
     - 0
     - 21,171 (pass 6)
     - 671,582
     - dc630de
   * - numbat_bf 23
     - release 1.2, detailed route clean in 58 minutes; repair round done, antenna stage stopped
       by the end of the session (runs/numbat_bf_21_release_1_2.rst)
     - -0.294 (extracted, before repair); +0.153 (repair estimate)
     - 0 (repair estimate)
     - -0.089 (fast, extracted); +0.100 (repair estimate)
     - 0
     - 0 (route)
     - 694,242
     - bea083f
   * - numbat_bf 24
     - release 1.2, make signoff on a clean checkout: detailed route clean in 62 minutes, repair
       round, antenna stage's first route clean in about 105 minutes and its first antenna pass
       in about 95; stopped in the second antenna pass at the end of the session
       (runs/numbat_bf_24_release_1_2.rst)
     - +0.124 (extracted, before repair); +0.316 (repair estimate)
     - 0 (repair estimate)
     - -0.070 (fast, extracted); +0.100 (repair estimate)
     - 0
     - 0 (route)
     - 708,115
     - 06a3136
   * - numbat_bf 25
     - release 1.1, make signoff from an empty build folder: tile signed off with run nbf_tile
       05's figures; top as runs 12 and 15 up to the ECO's first session, the ECO's detailed
       route (no violation after its 36th pass) and its first antenna round; ended with the
       session in the second antenna round, and stopped there again after 5 h 36 min when its ECO
       stage was run a second time on the same folder (runs/numbat_bf_25_empty_build.rst)
     - -4.371 (extracted, before the ECO)
     - -34.213
     - -0.250 (fast, extracted, before the ECO)
     - 0
     - 0 (ECO route); 3 (antenna round 2, pass 11)
     - 763,853
     - 363c0d4
