numbat_bf 24: release 1.2 from a clean checkout
===============================================

Run 24 is ``make signoff TOP_RELEASE=1.2`` on a clean checkout of commit 06a3136, with an empty
``build/`` folder, an empty ``HOME`` and 13 threads (``NUM_CORES``), started at 00:02:23 UTC.
It builds the tile and the top of release 1.2 from the committed files, signs off both levels
and runs the project's own checks. Two earlier starts stopped on faults of the flow, which
were fixed before this start:

* commit b97b167: ``make`` found no rule for ``build/numbat_bf_1_2/synth.inputs``, since the
  top's synthesis hashed its inputs into release 1.1's folder (fixed in bee6254);
* commit bee6254: the global route's repair widened a fixed OR gate of the window merge onto
  its locked neighbour (DPL-0033), seen first on the same placement in the working build (fixed
  in 06a3136: resized fixed cells are freed for the legalizer, as in the repair round).

The tree stage's clock and timing lines read the same, line for line, as those of the working
build's tree stage at the same commit, run there at 2 threads.

Clock distribution
------------------

Run 23's netlist could not be signed off: its repair round split 305 clock nets for slew
after the balance, three of them the AHB slave's gated ``hclk`` nets without a tree, and four
clock drivers ended over the fanout limit of 8, one of them a tap net of 8 registers with 2
antenna diodes. The clock script of commit b97b167 changes four things:

* Every clock gate drives one buffer beside it, which the balance counts: ``sg13g2_buf_4``
  over registers, ``sg13g2_buf_8`` over a tree. On this placement, before the buffers, 536 of
  the 591 gated nets read an edge over 150 ps at slow at their sinks, up to 0.77 ns.
* The gates of the ``hclk`` domain get the same trees as the others.
* Any net whose sinks lie more than 200 um apart (half perimeter) gets leaf buffers, however
  few its sinks.
* Every clock net whose wires may run longer than that (branches, taps, upper tree levels and
  gates over trees) has at most 7 loads, one to spare for an antenna diode, so register taps
  and gate copies hold at most 56 registers (7 leaves of 8). The repair round and each antenna
  pass split any clock net that diodes still take over 8.

The tree stage, on the placement estimate at slow (``make numbat_bf-cts``, 125 s):

======================================  =======================  =======================
figure at the tree stage                run 23 (commit bea083f)  run 24
======================================  =======================  =======================
taps: registers / gates / gate trees    41 / 63 / 27             52 / 78 / 28
taps after the balance                  3.100 to 3.291 ns        3.122 to 3.355 ns
top registers on ``clk``, mean          3.155 ns                 3.173 ns
earliest and latest register            2.696 and 3.511 ns       2.846 and 3.503 ns
1st and 99th percentile                 2.880 and 3.396 ns       3.051 and 3.360 ns
clock drivers over 8 loads              3 (gated ``hclk``)       0
hold cells of the tree's repair         388                      435
setup / hold after the tree's repair    not recorded             +0.227 / -0.019 ns
own cells after the tree stage          not recorded             30,478
======================================  =======================  =======================

The register figures come from a scratch script that reads each database with the flow's wire
model and takes each top register's late ``clk`` arrival at slow, clock gates left out. The
hold figure is the worst at fast.

The clock cells of run 24's tree: 1 root and 27 trunk stages, 46 branch buffers, 175 taps, 913
buffers in the local trees, 591 gate buffers, 651 delay cells of the balance (260
``sg13g2_dlygate4sd3_1``, 43 ``sg13g2_dlygate4sd2_1``, 31 ``sg13g2_dlygate4sd1_1`` and 317
``sg13g2_buf_2``), 6 buffers of the ``hclk`` tree and 591 gates (298 on ``clk``, 290 copies
and 3 on ``hclk``): about 3,000, against release 1.1's 3,030 and the target of 1,515.

Tried at the tree stage on the same placement, not in the flow:

* Gate buffers only where the edge is over 150 ps (536 of 591 gates): the gates of one tap
  then reach their registers at two depths, and the tree's hold repair took 523 cells.
* No gate copies, since each gate now has its own buffer: 301 gates and about 2,210 buffers
  (about 2,510 clock cells), but the large gates' deep trees spread their registers from 2.479
  to 3.835 ns (mean 3.243 ns), the tree's hold repair took 770 cells and left -0.194 ns of hold
  at slow.

Global route
------------

The first global route ended with no overflow (Metal2 52%, Metal3 59%, Metal4 30%, Metal5 35%,
TopMetal1 10%) and read -5.706 ns of setup at slow before repair, on the window nets into the
distribution registers. Repaired on its estimate it read +0.116 ns of setup and +0.145 ns of
hold at slow and +0.040 ns of hold at fast. Routing the changed nets on that route left 83
global route cells over their supply (103 tracks) and long detours: ``win_data[51]``'s net from
its buffer in feeder channel B to its register in the distribution channel has 6,667 um of
guides for a span of 1,014 um (1.36 pF), so the estimate after the reroute read -3.165 ns of
setup at slow and -0.270 ns of hold at fast, for the repair round after the detailed route.
The global route holds 32,554 own cells and 501 nets over the antenna rule.

``make numbat_bf-channel-check`` on the global route (working build, same commit) fails as run
22's did: 10 cut layers over the track table's supply, and 29 broadcast nets routed over 1.5
times their span, the worst two at 3.3 times (buffered window nets) and 10 ``win_data`` nets
at 2.2 to 2.6 times.

Detailed route
--------------

The detailed route (13 threads) went from 39,330 violations to none in 62 minutes (3,732 s;
run 23: 36,881 and 58 minutes):

.. code-block:: text

   pass   0 39,330   1 13,313   2 12,608   3 4,843   4 3,140   5 2,167   6 1,659   7 1,445
          8    853   9    474  10    161  11   110  12    18  13     7  14     5  15  5  16  0

Extracted as sign-off extracts it, the routed top read before its repair round:

===========================================  ================  ================  ===================
figure, routed layout before its repair      run 24            run 23            release 1.1, run 15
===========================================  ================  ================  ===================
setup WNS at slow, func (ns)                 +0.124            -0.294            -4.371
hold WNS at slow / fast, func (ns)           -0.039 / -0.070   -0.142 / -0.089   -0.329 / -0.250
slew / capacitance / fanout pins over, slow  27 / 7 / 0        19 / 8 / 3        162 / 59 / 0
shift setup WNS at slow (ns)                 +7.444            +7.429            +7.460
===========================================  ================  ================  ===================

Repair round
------------

The repair round (221 s) put 967 diodes on the 471 nets that the route left over the antenna
rule, found no clock net over the fanout limit after them, split one clock net (the AHB slave's
``rdata`` gate, 0.290 ns into its gate buffer), and repaired slew, capacitance and fanout with
52 buffers and 2 resized cells, and hold with 54 delay cells: 819 new or resized cells, 34,339
own cells. It estimated +0.316 ns of setup and +0.321 ns of hold at slow and +0.100 ns of hold
at fast. Its antenna stage then routes 2,060 nets without wires (run 23: 2,428).

Antenna stage
-------------

The antenna stage's first detailed route, of the 2,060 nets without wires, began at 20,705
violations and reached none in its 18th pass, about 105 minutes after the stage started (the
whole top's route took 62):

.. code-block:: text

   pass   0 20,705   1 4,209   2 3,741   3 2,057   4 1,626   5 1,356   6 1,282   7 1,083
          8    998   9   747  10   325  11   155  12    21  13    15  14  15  15  15  16  1
         17      1  18     0

From the third pass on, each pass took 10 to 15 minutes at an average of 2 to 4 busy threads of
13, so a few regions set the time. The router's report at the 10th pass holds 325 violations,
294 of them shorts and 242 of them on Metal5. 97 lie in one 100 um square at x = 1,500 to
1,600 um, y = 200 to 300 um, where window pair nets (``pair_window``) cross column channel 3
on Metal5 between the grid's ``VSS`` and ``VDD`` straps, and 55 more at x = 1,100 to 1,200 um,
y = 500 to 600 um. The global route gives Metal5 all of its tracks (adjustment 0.0, the straps
being obstructions already), so it promises the detailed router more room there than the
straps leave. The channel check's track table also counts column channel 3 over its supply.

The route left 36 nets over the antenna rule. The first antenna pass put 56 diodes on them and
routed 435 nets again: 5,280 violations after its first pass, 148 after its 11th, and none after
its 15th, about 95 minutes in. That route left 10 nets over the rule, and the second antenna
pass put diodes on them and began to route 198 nets, 3 h 25 min into the stage, when the run
was stopped at the end of the session, about 4 h 55 min after its start.

Against the targets
-------------------

No final layout of run 24 was measured: it was stopped in its second antenna pass at the end of
the session, so the final stage, sign-off, the clock measurement on sign-off's extraction and
the power figures were not run. What was measured, and where:

==================================================  ====================  ==========================================
figure                                              run 20                run 24, where measured
==================================================  ====================  ==========================================
``clk`` mean insertion at slow (target 3.2 ns)      4.968 ns              3.173 ns, tree stage estimate
``clk`` register skew at slow (target 0.6 ns)       1.995 ns              0.657 ns (2.846 to 3.503), tree stage
memory clock against its design figure              not designed          0.02 to 0.33 ns early at the tree stage (memory taps 2.889 to 3.199 ns as seen, target 3.220 ns)
clock tree buffers and gates (target 1,515)         3,030                 about 3,000, tree stage
hold delay cells (target 2,265)                     4,530                 435 + 120 + 54, tree, global route, repair
top cells after routing (target 32,000)             37,859                34,339 after the repair round
setup WNS at slow (target +0.15 ns)                 +0.066 ns             +0.124 extracted before repair
hold WNS at fast (target +0.05 ns)                  +0.022 ns             -0.070 extracted before repair
repair rounds after the detailed route              five                  one round and one antenna stage
``make signoff`` from a clean checkout (6 hours)    about 9.5 hours       stopped after about 4 h 55 min, in its antenna stage
==================================================  ====================  ==========================================

Open
----

* The antenna stage sets the run's length. Its routes spend most of their time in a few
  regions, most of all where window pair nets cross column channel 3 on Metal5 between the
  grid's straps. Two ways are open and neither was tried: a global route adjustment on Metal5
  where the straps run, so that the global route does not promise tracks that the detailed
  router cannot use, and antenna diodes put in at the global route, before the one detailed
  route, so that the repair round changes about 100 cells instead of about 1,000. The second
  was tried once as an experiment (8 threads, from run 24's global route in the working build,
  ``repair_antennas`` with a ratio margin of 10 on the global route: 955 diodes, 114 nets
  still over by the global route's own check): the detailed route's first pass ended at 62,733
  violations against run 24's 39,330, and its second pass stood at 38,696 at 90% against
  13,313 at its end. It was stopped there. Release 1.1's runs 13 and 14 (66,593 and 88,398)
  read the same, so diodes ahead of the route stay out of the flow.
* The final stage, ``signoff run --record`` on the top (runs/signoff.csv holds release 1.1's
  figures, so sign-off's record check fails on release 1.2 until it is renewed), flat timing,
  both scan shifts, the four-state check, the clock measurement and power on the final layout.
* The channel check fails on the global route (10 cut layers, 29 broadcast nets over 1.5
  times their span).
