numbat_bf 16 and later: further ECO rounds on the routed top, against its own extraction
========================================================================================

Run 16 is the flow of commit 9de6527: run 15's database (the first ECO round of commit 1e42668,
rebuilt unchanged) with a second ECO round after it (flow/numbat_bf/eco2.tcl, eco2_route.tcl
and eco2_antenna.tcl, stages eco2_grt, eco2_route and eco2 of make). Run 17 repeats the same
round on run 16's database (stages eco3_grt, eco3_route and eco3), and run 18 on run 17's.

Cause
-----

Run 15's sign-off left hold misses of up to 0.097 ns at SRAM inputs, 41 slew and 6
capacitance pins, 4 clock pins at 175 ps against 150 at typical and one antenna net. Probes on
its final database with sign-off's own parasitics (build/exp16, scripts not kept in the flow)
found two causes.

* Detours of the global route. Every slew and capacitance miss sits on a net whose wire is two
  to seven times the half perimeter of its pins. Over the whole routed top, 335 nets of run
  15's detailed route (404 mm of wire over their spans) had such a detour, and 206 were left
  after the first ECO round. The three worst, window and weight broadcasts of 982 to 1,958 um
  between their pins, were routed 6.1 to 6.8 mm long, along the die's west edge, the north edge
  over the tile row and back down the east edge. The global route runs the distribution
  channel short of tracks, and the guides that it gives are followed by the detailed router.
  The resizer judges a net by its Steiner tree, so repair_design left these nets alone
  however long their wires were (the first round's own count was 41 and 6 before and after).
  The same holds for clock nets: the pin at 175 ps at typical (0.309 ns at slow) hangs on a
  split clock net of 1,611 um over a span of 601 um.
* Nets that share a name with an instance. The flow names a clock split, a tie cell and the
  net that it drives alike; 3,605 nets do. The final stage renames them for the netlist, but
  the ECO measured the database before that stage, and the SPEF reader leaves such a net
  without parasitics and without a warning. The first round therefore timed those nets,
  among them the tree's split clock nets, with the wire model: it read +0.004 ns of hold at
  slow and -0.063 ns at fast where sign-off read -0.097 and -0.075 ns, on a clock net of
  0.5 pF that its estimate gave 0.016 pF.

Change
------

The first round's scripts stay as they are, so that run 15's database is rebuilt unchanged. A
second round follows it, in three sessions:

* eco2.tcl renames the nets that share a name with an instance, as the final stage does,
  extracts the layout (its figures now equal sign-off's: setup +0.233 ns, hold -0.097 and
  -0.075 ns, TNS -0.524 and -0.770 ns), and repairs the antennas left by the first round on
  their own wires. It finds each net that breaks a slew or capacitance limit at slow, and each
  clock net with a sink over 0.22 ns at slow, whose wire is over twice its pins' half
  perimeter plus 100 um. Each such net loses its wires and its extraction, so that the resizer
  estimates it as the short net that it becomes, and gets a buffer next to its driver that
  takes all of its loads (sg13g2_buf_8 on a clock net, sg13g2_buf_4 otherwise). Removing a
  net's wires and taking a pin off and back on did not have the incremental global route
  route it again (the guides of 25 nets came back unchanged), while a net whose pins change is
  routed again. Clock nets over 0.22 ns that are not detours are split halfway to their sinks,
  as in the first round. Slew, capacitance, setup and hold (0.06 ns of margin) are repaired
  against the extraction of every other net, the changes legalized with every other cell
  locked and routed globally.
* eco2_route.tcl routes the changed nets in detail and writes the routed database.
* eco2_antenna.tcl repairs the antennas that the route left, in a session of its own, routes
  again, and measures the result on its own extraction.

Run 16: the second round
------------------------

The repair session took 3 minutes. The antenna repair on the first round's wires put 19
diodes on 7 nets. 32 nets were detours that broke a limit, 3 of them clock nets; each got a
buffer at its driver. The incremental global route gave the loads' nets of 21 of them guides
within twice their span (the SRAM inputs of banks 1 and 13 from 1.2 to 1.8 mm down to 0.2 to
0.7 mm, the window broadcast of 6.8 mm down to 2.6 mm), while 11 kept detours of 2 to 5 times
their span. 8 clock nets over 0.22 ns were split. Hold repair needed no delay cell of its own
beyond the resizer's. Its estimate before routing read setup +0.209 ns at slow and hold
+0.134 / +0.060 ns at slow / fast, with 447 new or resized cells (37,632 own cells).

The detailed route had 905 nets without wires. It began at 5,853 violations and reached none
after 14 passes, in 52 minutes at 13 threads. Its wires left 18 nets over the antenna rule;
the antenna session put 29 diodes on them and routed again (no violation after 6 passes), in
23 minutes.

Round figures from its own extraction, before and after:

=============================================  ==========  ==========
figure                                         before      after
=============================================  ==========  ==========
func setup WNS at slow (ns)                    +0.233      +0.109
func hold WNS at slow / fast (ns)              -0.097 /    +0.005 /
                                               -0.075      -0.066
slew / capacitance violators, slow             41 / 6      7 / 3
slew violators, fast                           13          2
=============================================  ==========  ==========

The two hold misses left at fast are scan inputs in the register file whose capture clock
arrives 0.58 ns after the launch; a clock net split in this round routed slower than its
estimate.

Sign-off of run 16 (``signoff run signoff/numbat_bf.toml --record`` on the final database of
commit 9de6527): SIGNOFF FAIL, 26 checks passed. The antenna check passed (no net over the
rule), and failed only on the stale pending row numbat_bf:antenna, which was then removed.
Setup +0.109 ns at slow; hold +0.005 ns at slow, -0.004 ns at typical and -0.066 ns at fast (2
endpoints, both scan inputs in the register file); 7 slew and 3 capacitance pins at slow (worst
u_table/A_WEN at 1.882 ns against 0.595, a hold buffer chain of this round routed 1.4 mm); clock
slew 245.5 ps at typical on 4 pins (u_sequencer/shadow[383], behind a clock net that this round
split and the global route detoured).

Run 17: the third round
-----------------------

The same script on run 16's database (stages eco3_grt, eco3_route, eco3 of commit a22d59f).
8 detoured nets that broke a limit were buffered at their drivers (the global route gave 7 of
their loads' nets guides over twice their span again), 9 clock nets over 0.22 ns were split, all
of them nets that the second round had made, and the resizer added 2 buffers and 4 hold buffers
(93 new or resized cells). The detailed route had 195 nets without wires and reached no
violation after 14 passes in 20 minutes; the antenna session put 17 diodes on 14 nets and routed
again in 13 minutes.

=============================================  ==========  ==========
figure (the round's own extraction)            before      after
=============================================  ==========  ==========
func setup WNS at slow (ns)                    +0.109      +0.021
func hold WNS at slow / fast (ns)              +0.005 /    +0.127 /
                                               -0.066      -0.039
slew / capacitance violators, slow             7 / 3       4 / 3
=============================================  ==========  ==========

Sign-off of run 17: SIGNOFF OPEN, 27 checks passed, every failure on a pending row. Setup
+0.021 ns at slow, +2.416 at typical, +3.001 at fast, shift +7.454; hold +0.127 ns at slow,
+0.042 at typical and -0.039 ns at fast (10 endpoints, TNS -0.139 ns, worst the scan input
u_ctrl/u_reg_file/g_tap[1].tap[0]/SCD from u_distrib/tile_tap[90], whose capture clock arrives
0.7 ns after the launch); slew over at slow on 4 SRAM inputs of banks 13 and 7 (worst 0.737 ns
against 0.595), each driven by a hold delay cell over about 350 um of wire that is no detour by
the rule above; capacitance over on 3 pins (worst 336.6 fF against 300 on a fanout buffer that
this round made); clock slew 158.58 ps at typical on 2 pins (u_sequencer/shadow[383]). Port
skew of clk at slow 0.465 ns against 0.5. 37,772 placed cells, 773,426 um2, 98.25 mW.

Run 18: a fourth round, not finished
------------------------------------

Round 4 (flow/numbat_bf/eco4.tcl, commit a22d59f) differs from the second in three points: a net
that breaks a limit without a detour gets a buffer as well (next to each SRAM input over the
slew limit, or next to a driver over its capacitance limit), a clock net is split only above
0.24 ns at slow, and hold is repaired with 0.08 ns of margin. On run 17 it buffered 5 detoured
nets, 4 SRAM inputs and one SRAM output, split 3 clock nets, and read before routing setup
+0.095 ns at slow and hold +0.193 / +0.080 ns at slow / fast (207 new or resized cells). Its
detailed route (421 nets without wires) reached no violation in 24 minutes. Its wires left 21
nets over the antenna rule; the antenna session put 38 diodes on them, and the route after it
reached two Metal5 shorts over the banks at its 32nd pass and held them to its 44th, where it
was stopped. A second try, stopped after 20 passes by design, left 57 violations on 21 nets,
and their route again stood at 127 violations after 10 more passes when it was stopped. The
round wrote no database and was not signed off; its antenna session now stops each route after
40 passes and routes the nets of the shorts that are left again (flow/numbat_bf/eco4_antenna.tcl).
That session was run once more and was stopped in the same way; the round's route, measured,
read -8.169 ns of setup at slow, and the cause, the legalization of its cells far from their
pins, is in runs/numbat_bf_19_eco5.rst with the fifth and sixth rounds that replace it.
