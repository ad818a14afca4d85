numbat_bf 15: one detailed route, then the ECO on the routed layout
===================================================================

Run 15 is the flow of commit 1e42668 from the tree and global route of runs 12 to 14 (the same
placement, clock tree, repaired netlist and new global route, 35,919 own cells).

Cause
-----

Runs 13 and 14 repaired the antennas on the global route, ahead of the detailed route, and
their detailed routes did not converge (run 13: 54,560 violations after two passes; run 14:
29,595 after three), while run 12's detailed route of the same global route without a repair
reached no violation in 52 minutes. The timing repair had to come from the routed layout in
any case (run 12's repair before the last global route did not hold), so the antennas and the
timing are now repaired together, once, on the routed layout.

Two probes on run 06's routed layout showed how the detailed router treats a routed layout
(build/exp15, scripts not kept in the flow):

* read back with no change, its first pass found no violation in 1 minute 46 seconds at two
  threads: it starts from the wires in the database;
* with 143 buffers added, legalized with every other cell locked and routed incrementally
  (375 nets left without wires), its first pass read 7,530 violations and its third 39: it
  routes again each region that holds a net without wires, so the cost of a detailed route
  after an ECO follows how far the changes spread, not how many nets they touch.

Change
------

* The antenna stage on the global route only reports (543 nets would break the rule there),
  and the route stage routes once with no antenna round (flow/numbat_bf/grt_antennas.tcl,
  detail_route.tcl).
* The ECO's first session repairs the route's antennas on its own wires (diodes only, one
  round), then splits the clock nets over 170 ps, repairs slew, capacitance, setup and hold in
  both modes against the extraction, legalizes the changes with every other cell locked and
  routes them globally. It no longer removes every signal wire: the wires of untouched nets
  stay. A clock net's buffer now goes halfway between its driver and the centre of its sinks,
  so that a long wire to one sink is split too (flow/numbat_bf/eco.tcl).
* The ECO's second session routes in detail, then repairs the antennas that are left and
  routes again, in up to three rounds (flow/numbat_bf/eco_route.tcl).

Detailed route
--------------

The route stage's detailed route (13 threads) was the same as run 12's: 40,867 violations
after the first pass, 12,653 after the second, none after the last, in 53 minutes. Its wires
broke the antenna rule on 474 nets (530 pins).

ECO
---

Figures from the ECO's own extraction of the routed layout (sign-off's rules and via
resistances, capacitance scaled by 1.12 at slow and 0.88 at fast) before the repair, and the
stage's estimate after it (the nets that it changed keep the wire model's estimate):

=============================================  ==========  ============
figure                                         routed      repaired
=============================================  ==========  ============
func setup WNS at slow (ns)                    -4.371      +0.094
func setup TNS at slow (ns)                    -34.213     0
func hold WNS at slow / fast (ns)              -0.329 /    +0.090 /
                                               -0.250      +0.040
shift setup WNS at slow (ns)                   +7.460
slew / capacitance violators at slow           162 / 59
antenna diodes                                             889 on 474 nets
clock nets split                                           44
new or resized cells (without diodes)                      343
own cells                                      35,919      37,103
=============================================  ==========  ============

The worst path before the repair was a clock gate's enable in feeder 0: an ``sg13g2_o21ai_1``
driving 0.464 pF of detoured wire to ``channel[3].lane[6].u_gate`` (6.9 ns of slew).

The first session took 3 minutes. It left 1,182 nets without wires. The detailed route of the
ECO began at 20,391 violations, was at 703 after its ninth pass (45 minutes in, 479 of them
Metal5 shorts over the banks, where Metal5 is the only horizontal layer) and reached none after
its 36th, 78 minutes at 14 threads. Its wires left 29 nets over the antenna rule; the repair
put 45 diodes on them, and its incremental global route took 484 nets off their wires, many
more than the 29 that it changed, since the route of the distribution channel is still short of
tracks and the router reroutes nets through the edges that overflow. The detailed route of that
round began at 5,318 violations.

That round's detailed route reached no violation after 48 minutes and left 4 nets over the
rule; the second round put 10 diodes on them and took 136 nets off their wires, and its
detailed route reached no violation after 11 passes (one of them, a pass over the guides,
spent about 40 minutes on one thread). The third round put 8 diodes on 3 nets, took 72 nets
off their wires, and its route reached no violation again. One net is left over the antenna
rule. The ECO stage took 4 hours 8 minutes in all (14,893 s), of which the three antenna
rounds took 2 hours 50 minutes.

ECO figures from its own extraction of the routed layout before and after:

=============================================  ==========  ==========
figure                                         before      after
=============================================  ==========  ==========
func setup WNS at slow (ns)                    -4.371      +0.071
func hold WNS at slow (ns)                     -0.329      +0.004
func hold WNS at fast (ns)                     -0.250      -0.063
func hold TNS at fast (ns)                     -20.281     -0.123
shift setup WNS at slow (ns)                   +7.460      +7.454
shift hold WNS at fast (ns)                    -0.250      -0.063
slew / capacitance / fanout violators, slow    162/59/0    41/6/6
slew / capacitance / fanout violators, fast    22/21/0     13/0/6
nets over the antenna rule                     474         1
own cells                                      35,919      37,166
=============================================  ==========  ==========

The repair's own estimate had read +0.040 ns of hold at fast; the nets that the detailed route
of the ECO and of its antenna rounds moved read up to 0.1 ns less once extracted.

A probe on the route stage's database (build/exp15/ant_probe.tcl) read it back in a session of
its own and repaired with the same command: 474 nets over the rule, 889 diodes, and exactly
474 nets without wires after it, with the stage's layer adjustments and with Metal3 to
TopMetal1 given their full capacity alike. The extra nets of the rounds above therefore come
from a repair in the session of the detailed route. A flow that writes the routed database
after the ECO's detailed route and repairs the antennas that are left in a session of its own
was written (commit e2c88bd); its detailed route repeated run 15's pass for pass (20,391,
3,463, 3,026 violations) at the same thread count, and it was stopped at its tenth pass so that
run 15's database could be signed off. The flow went back to the ECO stage of commit 1e42668,
which rebuilds run 15's database.

Sign-off
--------

``signoff run signoff/numbat_bf.toml --record`` on run 15's final database (flow of commit
1e42668, streamed by ``make numbat_bf-gds``): SIGNOFF FAIL, 26 checks passed, antenna failed,
slack, clocks and electrical open. DRC (0 violations), LVS, IR (0.20%, 2.446 mV), equiv, rtl,
structure, crossings, gatesim and the bench pass; the figures are in runs/signoff.csv.

=============================================  ==============  ==============
figure (sign-off)                              run 06          run 15
=============================================  ==============  ==============
setup WNS, func, slow (ns)                     -1.954          +0.233
setup WNS, func, typical / fast (ns)                           +2.396 / +2.969
setup WNS, shift, slow (ns)                    +7.014          +7.455
hold WNS, func, slow / typical / fast (ns)     -1.009 / /      -0.097 / -0.084
                                               -0.326          / -0.075
endpoints missing hold, slow / typ / fast                      10 / 13 / 30
slew pins over, slow                           543             41
capacitance pins over, slow                    367             6
clock slew at typical (ps)                     1,032           175.49 (4 pins)
nets over the antenna rule                     0               1
clock insertion clk, slow (ns)                                 4.683
placed cells (own)                             32,191          37,166
cell area (um2)                                686,810         764,196
wire length (um)                               4,384,171       4,742,812
power, sustained workload (mW)                 95.84           98.05
=============================================  ==============  ==============

What is left, with its cause:

* Hold: the worst endpoints are SRAM inputs, ``u_feeder2/bank_ren`` to ``u_bank[8]/u_macro/
  A_REN`` (-0.097 ns at slow), where the SRAM's clock arrives 0.8 ns after the feeder's. The
  ECO repaired hold to +0.040 ns at fast against an estimate in which the nets that it changed
  kept the wire model; their extracted routes read up to 0.1 ns less. A second ECO round, now on
  extracted parasitics for those nets, is the next step.
* Slew: the 41 pins are the inputs of tile feed buffers on the window broadcast
  (``u_tile2_feed_win_data_176/A``, 4.653 ns against 2.507), whose wires from ``u_distrib`` run
  the length of the distribution channel; capacitance: 6 register outputs in ``u_sqrt[7]``.
* Clock slew: 4 register clock pins at 175 ps at typical against 150; the ECO splits a clock net
  above 170 ps at slow, and these were under that when it ran.
* Antenna: ``win_data[205]`` on Metal4 at ``scan_lockup_3/D`` (ratio 241.88 against 200), left by
  the ECO's third and last antenna round.

Own checks on the same layout: ``make flat-timing`` reads setup +0.233 ns and hold -0.097 ns at
slow and -0.075 ns at fast in func (shift setup +7.455 ns), the same misses; ``make
numbat_bf-scan-sim`` shifts all 17 chains clean; ``make handoff`` builds and reads back every
view.
