# Numbat-BF

Numbat-BF is the receive beamformer of a handheld ultrasound probe ASIC: 32 channels of 12-bit
samples at 30 MS/s, compressed to a signed square root, delayed in SRAM and combined by
short-lag delay-multiply-and-sum (DMAS) with a second-harmonic band-pass into four receive lines
of 15 MS/s each. It is hardened on IHP SG13G2 at 120 MHz as two levels: the top `numbat_bf`
(sample input, sixteen delay banks, the focus table and sequencer, the feeders and the AHB-Lite
slave) and the tile `nbf_tile`, which forms one line and is placed four times.

![Routed top](runs/numbat_bf_route.png)

*Cells of the routed top of run numbat_bf 06 (2,555.52 x 1,598.94 um, flow of commit 3da8ab7,
drawn by `flow/numbat_bf/picture.py` from its final database): the four tiles in grey along the
north edge, the SRAMs in blue, the feeders and bank read registers in orange, the write buffers
in yellow, the sequencer in green, the distribution registers in cyan, the AHB slave and
registers in red, and the input and compression in violet. The tile's own placement is in
`runs/nbf_tile_dpl.png`.*

The design is **not signed off**. The tile passes sign-off at every check, and its release
run (`signoff run signoff/nbf_tile.toml --release`, at commit 659376c) gives SIGNOFF PASS with
29 checks (`runs/nbf_tile_release.rst`). The top was routed and signed off once, in run numbat_bf 06, with SIGNOFF FAIL on
slack, electrical and clock slew. Its flow has since been given a wire model fitted to the
extraction, a buffer tree for the broadcast to the tiles, a global route that keeps every net
off the tile row, a repair against the global route's own estimate, antenna repair on the
global route, and an ECO stage after routing (runs 07 to 14 in `runs/`). Run 12's detailed
route reached no violation in 52 minutes, but the distribution channel is full: each new route
detours other nets (the repaired netlist read -5.477 ns again after its new global route), and
each detailed route after an antenna repair routes the whole top again. The timing repair
therefore has to come from the ECO stage on the routed layout, which has not yet run on a top
of this flow, and no top of it has been signed off. The top's figures below are still those of
run 06, and its misses are listed in `signoff/pending`. Release 1.0 has not been made.

## Targets and results

Tile figures are from sign-off of run nbf_tile 05 (layout of commit 4dde617, sign-off rerun
at commit 5917d36). Top figures are from sign-off of run numbat_bf 06 (commit 3da8ab7). Bench
figures are from commit 832e8e0 and later.

| target | limit | measured | source |
|---|---|---|---|
| tile setup at slow 1.08 V 125 C, 5% OCV, 8.333 ns | slack >= 0 | +0.473 ns | nbf_tile 05 |
| tile hold at slow and fast | slack >= 0 | +0.223 / +0.040 ns | nbf_tile 05 |
| top setup at slow, func | slack >= 0 | -1.954 ns (26 of 15,700 endpoints) | numbat_bf 06 |
| top hold at slow and fast, func | slack >= 0 | -1.009 / -0.326 ns | numbat_bf 06 |
| top slew and capacitance | Liberty limits | 543 and 367 pins over (window broadcast) | numbat_bf 06 |
| top clock pin slew at typical | 150 ps | 1,032 ps on 212 register pins | numbat_bf 06 |
| beam interval per line | 8 cycles | 8 (both testbenches and sign-off's bench) | bench, numbat_bf 06 |
| tile latency, last beat to beam word | 25 cycles | 19 | tile bench |
| die area, tile | 403,700 um2 (outline at freeze) | 403,699 um2 (596.64 x 676.62 um) | nbf_tile 05 |
| die area, top | 4,086,200 um2 (outline at freeze) | 4,086,123 um2 (2,555.52 x 1,598.94 um, 1.598:1) | numbat_bf 06 |
| utilization, tile | 52% at floorplan | 52.0% | nbf_tile 05 |
| utilization, top | 53% of the free core after placement | 51.2% | numbat_bf 06 |
| static IR drop | 1% tile, 2% top | 0.11% tile, 0.13% top | nbf_tile 05, numbat_bf 06 |
| power, sustained workload | estimate | 18.96 mW a tile; 95.84 mW for the top with its tiles | nbf_tile 05, numbat_bf 06 |
| cells | about 17,000 a level, 85,000 in all | tile 14,390 synthesized, 17,073 routed; top 20,493 synthesized, 32,191 routed; 100,483 in all | nbf_tile 05, numbat_bf 06 |
| DRC, LVS, antennas | clean | clean at both levels | nbf_tile 05, numbat_bf 06 |
| tile bit-slice registers from their slots | 5 um | 0.00 um (668 registers) | `make nbf_tile-check-slices` |
| signal layers | up to TopMetal1, TopMetal2 free | Metal2 to TopMetal1, no TopMetal2 in either GDS | `make check-tm2` |
| flat timing, top with tile netlists | slack >= 0 | setup -1.954 ns, hold -1.009 ns (func, slow); shift setup +7.014 ns since the crossing bound was corrected | `make flat-timing` on run 06 |
| top scan chains | 17, through every tile | 17 chains shift clean | `make numbat_bf-scan-sim` on run 06 |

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
read from `$PDK_ROOT`. `build/` holds every result and is not part of the repository.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-check, both levels' benches, coverage and mutants, the four-state reset check, the tile through global placement, early sign-off of both levels and the floorplan check |
| `make` | every result from the committed files: both levels to GDS and their hand-off views (`make handoff`, into `build/handoff/`) |
| `make signoff` | `make`, then `signoff run` on every level and the project's own checks |
| `make numbat_bf-clock-reports` | clock insertion, skew and sink slew of the top at the tree, the global route and the final layout |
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
