# Numbat-BF

Numbat-BF is the receive beamformer of a handheld ultrasound probe ASIC: 32 channels of 12-bit
samples at 30 MS/s, compressed to a signed square root, delayed in SRAM and combined by
short-lag delay-multiply-and-sum (DMAS) with a second-harmonic band-pass into four receive lines
of 15 MS/s each. It is hardened on IHP SG13G2 at 120 MHz as two levels: the top `numbat_bf`
(sample input, sixteen delay banks, the focus table and sequencer, the feeders and the AHB-Lite
slave) and the tile `nbf_tile`, which forms one line and is placed four times.

![Routed top](runs/numbat_bf_route.png)

*Cells of the routed top of run numbat_bf 20 (2,555.52 x 1,598.94 um, flow of commit 40a2992,
drawn by `flow/numbat_bf/picture.py` from its final database): the four tiles in grey along the
north edge, the SRAMs in blue, the feeders and bank read registers in orange, the write buffers
in yellow, the sequencer in green, the distribution registers in cyan, the AHB slave and
registers in red, and the input and compression in violet. The tile's own placement is in
`runs/nbf_tile_dpl.png`.*

**Not yet signed off.** The design is signed off when one `make signoff` that rebuilds every
level from a clean checkout, with an empty `build/`, gives SIGNOFF PASS at both levels and
passes the project's own checks. No such run has finished, and `signoff/pending` lists that as
the miss `make-signoff-clean`, with its figures. What stands now:

- The tile: run 25 (`runs/numbat_bf_25_empty_build.rst`) rebuilt it from an empty build
  folder, and sign-off of that rebuild gives SIGNOFF PASS (28 checks) with the figures of run
  nbf_tile 05, which `runs/signoff.csv` records.
- The top: its layout of record, run numbat_bf 20 (flow of commit 40a2992,
  `runs/numbat_bf_19_eco5.rst`), gives SIGNOFF PASS with 30 checks, 31 under the release bars,
  and its figures are the ones that `runs/signoff.csv` records. That layout was built stage by
  stage over runs 12 to 20, and no `make signoff` from an empty folder has yet rebuilt it. Run
  25 repeats runs 12 and 15 figure for figure through the top's detailed route, the ECO's first
  session, the ECO's detailed route (no violation after its 36th pass, as in run 15) and its
  first antenna round. Its ECO stage was stopped twice in the second antenna round, once by the
  end of its session and once, run again on the same build folder, after 5 h 36 min.
- The top's flow routes it once in detail and then repairs the routed layout against its own
  extraction in ECO rounds: three rounds that buffer, split and repair broadly (runs 15 to 17), a
  fifth that repairs only the pins that break a limit or come near it and places each new cell
  in the row next to its pins (run 19; the fourth round, run 18, legalized its cells up to 275
  um away and is not used), and a sixth that repairs the one antenna net that the fifth left
  (run 20). The thin margins of run 20 are the clock pin slew at typical (149.31 ps against
  150), the worst capacitance at slow (297.5 fF against 300) and hold at fast (+0.022 ns).
- Time: on this machine the top's first detailed route took 108 minutes (run 15: 53), and the
  first ECO stage, one OpenROAD session, ran for 5 h 29 min and, from the same build folder
  later, 5 h 36 min without finishing, both times repeating the same violations after every
  pass (run 15: 4 h 8 min for the whole stage). A rebuild of release 1.1 from an empty folder therefore takes longer than one 8-hour
  working session here, and the first ECO stage alone longer than 6 hours.
- The steps after the ECO rounds (the final stage, the top's GDS with the tile's GDS, the
  hand-off views, both sign-offs and the own checks) were run once from a clean checkout on a
  stand-in, run 25's detailed route before any ECO round, in place of the last round's
  database. Each ran to its end and judged: the tile passed, and the stand-in top failed sign-off
  on its known slack, slew, antenna and record misses (`runs/numbat_bf_25_empty_build.rst`).

Release 1.1 is commit 40a2992 (`runs/release_1_1.rst`). `signoff run --release` gives SIGNOFF
PASS for `nbf_tile` (29 checks) and `numbat_bf` (31 checks). `make signoff` on a clean checkout
of that commit, with `build/` linked to a build folder that held runs numbat_bf 20 and nbf_tile
05, rebuilt nothing up to GDS, built and read back the top's new hand-off views, and
passed all 9 of its checks: SIGNOFF PASS at both levels, flat timing, both scan shifts, the
four-state reset check, the bit-slice slots, both floorplan checks and TopMetal2. Since it
rebuilt nothing, it is not the run that signs the design off. Release 1.0 (commit 4e8da81,
`runs/release_1_0.rst`) was made from run 17 and was not signed off.

Release 1.2 is being built beside it as a variant of the top (`make TOP_RELEASE=1.2`, in
`build/numbat_bf_1_2/`): a clock distribution built by script from the floorplan (a trunk of
`sg13g2_buf_16` stages with taps balanced for arrival at the registers, clock gates copied and
placed at their registers, each gate driving a buffer beside it, the memories clocked at a
designed offset and the tiles early by their own insertion), the window merge routed through
feeder channel B, and one repair round with an antenna stage in place of release 1.1's five.
Its runs are in `runs/numbat_bf_21_release_1_2.rst` (runs 21 to 23) and
`runs/numbat_bf_24_release_1_2.rst` (run 24). Run 24 is `make signoff TOP_RELEASE=1.2` on a
clean checkout of commit 06a3136 with an empty `build/` (13 threads): it routes in detail with
no violation in 62 minutes, and its extraction before the repair round reads +0.124 ns of
setup at slow and -0.070 ns of hold at fast, with no clock driver over the fanout limit (run
23: -0.294 and -0.089 ns, release 1.1's run 15: -4.371 and -0.250 ns). Its antenna stage, the
detailed route of the repair round's 819 changed cells and its antenna passes, is the slowest
step: its first route took about 105 minutes and its first antenna pass about 95 more, and the
run was stopped in its second antenna pass at the end of the session, about 4 h 55 min after its
start. Release 1.2 has not been
signed off, so release 1.1
stays the default build, and the figures below are release 1.1's. Release 1.1's measured
baseline for release 1.2's targets is in `runs/numbat_bf_20_baseline.rst`.

## Targets and results

Tile figures are from sign-off of run nbf_tile 05 (layout of commit 4dde617, sign-off rerun
at commit 5917d36). Top figures are from sign-off of run numbat_bf 20 (flow of commit 40a2992).
Bench figures are from commit 832e8e0 and later.

| target | limit | measured | source |
|---|---|---|---|
| tile setup at slow 1.08 V 125 C, 5% OCV, 8.333 ns | slack >= 0 | +0.473 ns | nbf_tile 05 |
| tile hold at slow and fast | slack >= 0 | +0.223 / +0.040 ns | nbf_tile 05 |
| top setup at slow, func | slack >= 0 | +0.066 ns | numbat_bf 20 |
| top hold at slow, typical and fast, func and shift | slack >= 0 | +0.194 / +0.112 / +0.022 ns | numbat_bf 20 |
| top slew and capacitance | Liberty limits | no pin over; worst 0.579 ns against 0.595 and 297.5 fF against 300 at slow | numbat_bf 20 |
| top clock pin slew at typical | 150 ps | 149.31 ps, no pin over | numbat_bf 20 |
| beam interval per line | 8 cycles | 8 (both testbenches and sign-off's bench) | bench, numbat_bf 20 |
| tile latency, last beat to beam word | 25 cycles | 19 | tile bench |
| die area, tile | 403,700 um2 (outline at freeze) | 403,699 um2 (596.64 x 676.62 um) | nbf_tile 05 |
| die area, top | 4,086,200 um2 (outline at freeze) | 4,086,123 um2 (2,555.52 x 1,598.94 um, 1.598:1) | numbat_bf 20 |
| utilization, tile | 52% at floorplan | 52.0% | nbf_tile 05 |
| utilization, top | 53% of the free core after placement | 54.9% after placement, 68.6% routed | numbat_bf 20, floorplan check |
| static IR drop | 1% tile, 2% top | 0.11% tile, 0.20% top | nbf_tile 05, numbat_bf 20 |
| power, sustained workload | estimate | 18.96 mW a tile; 98.25 mW for the top with its tiles | nbf_tile 05, numbat_bf 20 |
| cells | about 17,000 a level, 85,000 in all | tile 14,390 synthesized, 17,073 routed; top 20,493 synthesized, 37,859 routed; 106,151 in all | nbf_tile 05, numbat_bf 20 |
| DRC, LVS, antennas | clean | clean at both levels | nbf_tile 05, numbat_bf 20 |
| tile bit-slice registers from their slots | 5 um | 0.00 um (668 registers) | `make nbf_tile-check-slices` |
| signal layers | up to TopMetal1, TopMetal2 free | Metal2 to TopMetal1, no TopMetal2 in either GDS | `make check-tm2` |
| flat timing, top with tile netlists | slack >= 0 | setup +0.066 ns at slow; hold +0.194 ns at slow, +0.022 ns at fast (func and shift) | `make flat-timing` on run 20 |
| top scan chains | 17, through every tile | 17 chains shift clean | `make numbat_bf-scan-sim` on run 20 |

The power figures rest on the SRAMs' typical Liberty and, at the top, on each tile's own
power from its bench, so they are estimates. The top's workload is mostly register and table
loading, and its streaming power was not measured alone (see the integration notes).

## RTL freeze

The RTL is frozen at commit 832e8e0 (LAGS = 4). An RTL change after it needs a reason from a
report, a review or a failing test. The outlines at the freeze are in `runs/rtl_freeze.rst`.

## Building

You need the machine's EDA image: `signoff` (the project's sign-off command, which judges
everything the flow builds), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with the standard library. The IHP SG13G2 kit is
read from `$PDK_ROOT`. Where the environment does not set them, the Makefile takes `$PDK_ROOT` as
`/opt/pdk`, `$FLOW_HOME` as `/opt/orfs/flow` and `$PYTHON_EXE` (a Python with KLayout's module,
for the TopMetal2 check) as `/opt/eda/bin/python3`, where the image puts them. `build/` holds
every result and is not part of the repository. Each stage reruns when the content of its inputs
changes. At one thread count the top's stages have repeated figure for figure (run 25 against
runs 12 and 15). The top's routed results of record were
made at 13 threads, the default of `NUM_CORES`, except run 15's first ECO stage, made at 14;
run 25 made that stage at 13 threads and read each of the figures that run 15 recorded for it.
Other counts have not been compared.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-check, both levels' benches, coverage and mutants, the build order of `make` (a dry run from an empty build folder, which must stream each GDS before a stream or sign-off reads it), the four-state reset check, the tile through global placement and the top through detailed placement (against a stand-in tile abstract written from the tile's floorplan), the floorplan and scan check and early sign-off of each level on its placement |
| `make` | every result from the committed files: the tile to its abstract, timing views and GDS, then the top to GDS, then both levels' hand-off views (`make handoff`, into `build/handoff/`) |
| `make signoff` | `make`, then `signoff run` on every level and the project's own checks |
| `make numbat_bf-eco4` | the fourth ECO round of run 18, on run 17's layout; not part of `make`, since the fifth round replaces it (`runs/numbat_bf_19_eco5.rst`) |
| `make numbat_bf-clock-reports` | clock insertion, skew and sink slew of the top at the tree, the global route and the final layout |
| `make numbat_bf-clock-measure` | clock insertion and skew per corner, per gate group and at the memories, and the top's cells by type, on a routed top with sign-off's parasitics (`MEASURE_ODB`, `MEASURE_SPEF_DIR`) |
| `make numbat_bf-track-table`, `make numbat_bf-channel-check` | the channels' track supply and demand at every cut of a placed top, and a global route held to them |
| `make TOP_RELEASE=1.2 ...` | any top target for release 1.2, in `build/numbat_bf_1_2/`; sign-off reads that folder with `-D top=numbat_bf_1_2` |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, clock gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/` | self-checking testbenches of the tile and the top |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases, the four-state reset check and the scan shift simulation |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of each level, with the pin-order files |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
