numbat_bf 11 and 12: the tile row closed, repair on the routed estimate
========================================================================

Run 11 is the flow of commit 737d6e9 and run 12 that of commit 659376c, both from the tree of
run 10 (the same placement and clock tree).

Cause
-----

Run 10's global route ended at 0 overflow, but its worst nets went over the tile row. The
tiles obstruct Metal1 to Metal5 and TopMetal1 was already closed over them, yet the 19.68 um
channels between the tiles and the strips at the die's edges stay open on every layer. Of the
nets whose guides lie wholly above the tiles' south edge there were 54, and they were the worst
detours of the route. One example is ``clknet_3_4_0_u_feeder0/align_clk``, a gated clock net
of 317 um between channel A and the distribution channel: routed up the channel at x = 1,893
um, along the die's north edge and down the channel at x = 1,274 um, it was 3,018 um long,
loaded its ``sg13g2_buf_8`` with 0.59 pF and took 1.55 ns, which is run 10's hold miss of
-1.228 ns (read back from the stored route) from ``u_feeder0/entry`` to ``u_feeder0/offset``.
Repair buffers on such wires lie up to 180 rows from a free row, farther than the resizer's own
legalization reaches (DPL-0036).

Change
------

Every routing layer is closed from 15 um above the tiles' south edge to the die's north edge,
which leaves the tiles' pins on Metal4 reachable (flow/numbat_bf/route_resources.tcl). The
route stage was tried first with the timing repair in it again; each try started from run 10's
tree:

=====  =========================================  ========  ================================
try    change                                     overflow  outcome
=====  =========================================  ========  ================================
11a    tile row closed, Metal3 at 90%             45        all in the distribution channel
                                                            at x = 1,418 to 1,497 um, west of
                                                            the table; setup -4.299, hold
                                                            -0.736 ns at slow before repair;
                                                            repair_design had not finished
                                                            its first pass after 12 minutes
11b    11a with -critical_nets_percentage 10      45        the same route; stopped
11c    Metal3 at 100% with a region of 90% below  3         the router read Metal3's capacity
       the banks                                            as 19,014,980 (38 times the
                                                            layer's own): not used
11d    run 10's settings with repair_design and   0         repair_design stopped on 11 wire
       repair_timing in the route stage                     buffers it could not legalize
                                                            (DPL-0036)
11e    tile row closed, Metal3 at 100%            2         setup -3.323, hold -0.804 ns;
                                                            repair_design stopped on one wire
                                                            buffer (DPL-0036)
11f    tile row closed, Metal3 at 95%             8         setup -6.386, hold -1.325 ns
11     11e with 100 congestion iterations         0         0 after 91 iterations (21 minutes
                                                            at 4 threads)
=====  =========================================  ========  ================================

In run 11 the repair was run again after each DPL-0036 with the stopped cells legalized in a
wider window, but after the first stop repair_design was still in the router's maze passes 8
minutes later: with the route just at 0 overflow, each change puts the distribution channel
over again. The timing repair was therefore left to the ECO stage, and the stage was split:
``5_grt_route.odb`` holds the route as written by run 11 before its repair, and the antenna
repair restarts from it. The route read back from the database's guides gives the same timing
as the route's own session.

Global route of run 11
----------------------

=====================================  ===========  ===========
figure                                 run 10       run 11
=====================================  ===========  ===========
overflow                               0            0
nets wholly over the tile row          54           7
nets routed over 300 um longer than    786 (38      759 (40
their bounding box                     clock)       clock)
setup WNS, slow (ns)                   -4.857       -4.117
setup TNS, slow (ns)                   -59.188      -143.329
hold WNS, slow (ns)                    -1.248       -0.710
hold WNS, fast (ns)                    -1.205       -0.719
setup WNS, fast (ns)                   +2.101       -1.229
=====================================  ===========  ===========

The region adjustment leaves some capacity where it meets the channels between the tiles: 7
nets (the scan chain into tiles 2 and 3 and five tile feed nets) still run over the tile row.
The worst setup path runs from ``u_feeder0/shift[7]`` through five ``sg13g2_buf_1`` that
placement inserted, one of which drives 0.60 pF of detoured wire, into a lane clock gate's
enable. The antenna repair on the stored route found 612 violations and left none (607, 136
and 22 jumpers, 289 diodes). After it the top holds 34,955 own cells, 733,927 um2.

Detailed route of run 11
------------------------

With Metal3 at 100% the detailed router could not keep the global route's promise: 128,888
violations after its first pass (14 minutes at 13 threads), 103,456 after the second and
95,117 after the third, against run 10's 43,620, 15,803 and 14,735 with Metal3 at 90%. It was
stopped 38 minutes in.

Run 12: repair on the routed estimate, then a new route
-------------------------------------------------------

Run 12 gives Metal3 85% again and keeps the tile row closed. The route then ends 71 tracks
short (Metal3 18, Metal4 1, Metal5 50) after 50 iterations (10 minutes), all in the
distribution channel, and is left to the detailed router, as run 05's 45 were. Instead of
repairing in an incremental route, the repair stage writes the global route's estimate of
every net as SPEF, reads it back as the parasitics, and lets the nets that the repair changes
take the fitted wire model's estimate from their placement; the resizer then never calls the
router. The repaired netlist is legalized in a window of 2,000 sites and 1,000 rows and routed
again from the start with the same resources.

=============================================  ==========  ==========
figure (routed estimate, slow unless stated)   before      after
=============================================  ==========  ==========
setup WNS (ns)                                 -4.206      -0.001
setup TNS (ns)                                 -80.300     -0.001
hold WNS (ns)                                  -0.842      +0.126
hold WNS, fast (ns)                            -0.686      +0.040
slew / capacitance violations found            230 / 157
buffers inserted (design, setup, hold)                     62, 15, 327
cells resized                                              81 + 38
own cells                                      34,628      35,919
=============================================  ==========  ==========

The same repair, tried first on run 11's route, reached +0.112 ns setup and +0.048 ns hold
with 1,220 more cells in a few minutes, so the repair itself is quick; what was slow before
was the incremental router behind it.

The new route of the repaired netlist did not keep the repair. It ended 95 tracks short
(Metal3 19, Metal4 8, Metal5 67) and read -5.477 ns of setup (TNS -102.722 ns) and -0.688 ns
of hold at slow, -0.703 ns at fast. The worst path is a settings broadcast:
``u_distrib/tile_weight[6]`` drives, through the ``sg13g2_buf_2`` that placement gave it,
1.295 pF of wire to the four tiles' feed buffers, and the wire alone takes 7.8 ns to tile 0.
Where the channel is full, each route detours other nets, so a repair before the final route
cannot hold; only the ECO stage, which repairs the routed layout against its own extraction
and routes only the nets that it changes, repairs what the final route did.

Detailed route of run 12
------------------------

The detailed router took the route with its 95 short tracks and reached no violation after 15
iterations in 52 minutes at 14 threads (40,867 after the first pass, 12,653 after the second,
500 after the tenth). Its wires then broke the antenna rule on 474 nets, and the repair put
889 diodes on them. The detailed route after the repair routed the whole top again from its
guides (44,363 violations after its first pass), as the ECO stage's route of run 06 had (40,278
after its first pass, with no wire removed): each detailed route after the first costs as much
as the first. The ECO stage therefore runs one antenna round at most.

That second route was stopped 47 minutes in, at 4,998 violations after its seventh pass, and
the antenna repair was moved ahead of the detailed route. On run 12's global route it found
543 violations and left none in 66 seconds (460 jumpers on 348 nets, 339 diodes), and no guide
was marked as congested after it, so the detailed router still takes the channels that end
short. In the session of the new route itself the same repair did not finish: the incremental
route behind its first 359 diodes was still in its maze passes 6 minutes later, with a margin of
10% and of 30% alike, while the router still held the state of its 50 iterations. The antenna
repair therefore runs in a session of its own on the routes read back from the guides
(flow/numbat_bf/grt_antennas.tcl), the detailed route stage and the ECO stage run one antenna
round at most after their detailed route, and the ECO stage is split the same way: its first
session repairs against the extraction, routes the changes globally and removes every signal
wire, and its second repairs antennas on the global route and routes in detail once. On run
06's routed layout both ECO sessions reached the detailed route with no antenna violation left.

Run 13
------

Run 13 is the flow of commit 3bc914f from run 12's repaired netlist and its new global route,
which are the same in that flow. The antenna repair in its own session took 42 s: 543
violations, then 719 jumpers on 491 nets and 381 diodes over five rounds, and none left; the
top then holds 36,300 own cells, 755,957 um2.

With the jumpers the detailed route went badly: 88,398 violations after its first pass and
54,560 after its second, 20 minutes in, with shorts on every layer from Metal2 to Metal5
(12,759, 12,203, 9,369 and 13,576). The jumpers lift wires into layers that are already short.
It was stopped, and the antenna repair now places diodes only (run 14, commit e762f8a): 1,469
diodes in five rounds, 3 nets left to the detailed route stage's round, 37,388 own cells and
761,879 um2.

Run 14's detailed route read 66,593 violations after its first pass and 30,548 after its
second, 17 minutes in (run 12 without antenna repair: 40,867 and 12,653): the diodes beside
the gates in the full channels slow it too, though less than the jumpers.

Where the top stands
--------------------

No routed top of this flow exists yet, so the ECO stage has not run on one. What the runs show:

* The channels are full. On run 14's global route the cells fill 64% of the row area in the
  distribution channel (with 2,491 diodes, 1,652 of them at the tile inputs, and 1,581 tile
  feed buffers), 78% in the band from row 3 to row 4 with channel B, and 80% in channel A. The
  global route ends 70 to 95 tracks short in the distribution channel west of the table, and
  each new route detours other nets there.
* Repair before the last global route does not hold (run 12), and the detailed router routes
  the whole top again each time it runs (runs 12 and 06's ECO), so every detailed route costs
  about 50 minutes or more and the repair has to be done once, on the routed layout.
* Antenna repair on the global route adds diodes or jumpers to the full channels and slows the
  detailed route (runs 13 and 14); after the detailed route it costs a whole new route (run 12).

These point at the channels' capacity rather than at the flow's settings: fewer cells in them
(for example one feed buffer for each group of tile pins in place of one for each pin, or the
last register stage of the broadcast copied under each tile, an RTL change that must keep the
tile latency and the beam alignment), or more horizontal tracks in the distribution channel.
