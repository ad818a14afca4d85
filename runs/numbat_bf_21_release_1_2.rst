numbat_bf 21 and 22: release 1.2, clock distribution and global route
======================================================================

Run 21 is the first run of release 1.2 (``make numbat_bf-grt TOP_RELEASE=1.2``, 8 threads,
flow of commit 5827e97). It shares synthesis and the floorplan with release 1.1, fixes the
window merge's 256 OR gates in feeder channel B beside the table, builds the clock distribution
of ``flow/numbat_bf/clock_tree.tcl`` and routes globally. Every figure below is an estimate:
the tree stage's from placement, the global route's from its own routes. The detailed route,
the repair round and sign-off were not run in this session.

Clock distribution
------------------

The script finds the channels from the macros and the spine's column channel from the ``clk``
pin (x = 226.56 um, so column channel 1 at x = 512.6 um), and builds 33 ``sg13g2_buf_16``
stages in 33 segments, 127 taps (41 over registers, 38 over gates that drive their registers
directly, 27 over gates with leaf buffers, 17 memories, 4 tiles), 516 buffers in the local trees
and 55 gate copies. Three earlier tries of the same script, on the same placement, decided its
settings:

=====================================  =================================================
try                                    result and change
=====================================  =================================================
700 um segments, tree builder below    trunk segments of 670 um with 8 loads read 300 to
the taps, taps of 128 registers or 8   600 ps of slew on the platform's clock wire model,
gates within 300 to 400 um             the tile pins arrived at 1.3 to 2.8 ns, and the
                                       tree builder added a root buffer on each tap net and
                                       two levels under it (1,327 buffers): the trunk went
                                       to 500 um segments on 1.23 ohm/um, the resistance
                                       of run 20's long clock routes, with a rib of its own
                                       for the tiles
local trees of the tree builder,       a gate copy over 900 um drove its leaves in 1.5 ns
``sg13g2_buf_2`` delay cells only      and 1,044 ``sg13g2_buf_2`` padded the taps: local
                                       trees by script, copies within 300 um, and
                                       ``sg13g2_dlygate4sd3_1`` for the bulk of each delay
leaves within 120 um                   1,294 leaf buffers: leaves within 200 um gave 516
=====================================  =================================================

Before balancing, the taps' mean arrivals at slow spread from 0.855 ns (registers near the
root) to 3.468 ns (a memory tap against its design offset of -1.25 ns). The balance then put
269 ``sg13g2_dlygate4sd3_1`` (0.59 to 0.62 ns each) and 443 ``sg13g2_buf_2`` (0.103 ns each) in
front of the early taps:

.. code-block:: text

   clock: pass 1, registers   taps arrive at 0.855 to 2.731 ns
   clock: pass 1, gated_trees taps arrive at 1.192 to 3.404 ns
   clock: pass 1, memory      taps arrive at 1.747 to 3.468 ns
   clock: pass 1, tile        taps arrive at 2.252 to 3.041 ns
   clock: pass 3, target 3.468 ns, 443 sg13g2_buf_2 added
   clock: taps arrive at 3.379 to 3.595 ns after balancing

At the tree stage, on the placement estimate, the 6,388 ``clk`` sinks of the top (registers and
memories) arrive at a mean of 3.444 ns at slow, the registers from 3.147 ns (1st percentile) to
3.761 ns (latest), and the memories at 2.08 to 2.15 ns, about 1.3 ns before the mean as
designed. The latest registers are a feeder 0 lane group behind a gate copy.

=========================================  ======================  ======================
figure                                     release 1.1 (run 20)    run 21, tree stage
=========================================  ======================  ======================
``clk`` mean insertion, slow               4.968 (final layout)    3.444 (estimate)
``clk`` register arrival, slow             4.483 to 6.478          3.147 (1%) to 3.761
clock tree buffers and gates               3,030                   about 1,770
delay cells on the clock                   0                       712 of those
hold delay cells by the tree stage         2,618                   1,140
own cells after the tree stage             29,240 (run 06)         30,193
=========================================  ======================  ======================

Global route
------------

The first global route ended with no overflow, where release 1.1's ended 71 tracks short. Before
repair it read -4.912 ns of setup at slow (release 1.1: -4.514 ns, TNS -92.1 ns against -25.8 ns
here), and the repair on the routed estimate left +0.064 ns of setup and +0.054 ns of hold at
slow and +0.040 ns of hold at fast, with 110 more hold cells and 32,566 own cells. The stage
after it routes the repaired netlist again from the start, as release 1.1 does, and that route
ended 103 tracks short and read -3.629 ns at slow:

.. code-block:: text

   numbat_bf global route, repaired: slow setup WNS  -3.629 ns TNS   -49.712 ns, hold WNS  -0.447 ns
   numbat_bf global route, repaired: fast setup WNS   0.528 ns TNS     0.000 ns, hold WNS  -0.489 ns
        1    1.315    2.029    1.079    7.870 ^ u_distrib/place17248/X (sg13g2_buf_2)
                     10.777    5.544   13.414 ^ u_distrib/win_offset[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The worst paths end at the distribution register's offsets (``win_offset``), each a net of about
1.3 pF from the offset logic beside the sequencer (x = 1,786 um) to its register under its tile
(x = 1,040 um), 750 um apart in the distribution channel, so the route took a detour of several
millimetres. The first route had the same detour on ``win_offset[18]`` (-4.912 ns), which the
repair buffered. The run was not routed in detail, because it ended short of tracks. Run 22
keeps the first route and routes only the nets that the repair changes.

The channel check (``make numbat_bf-channel-check``) on the first global route fails, as release
1.1's did: 8 cut layers use more tracks than the track table allows (release 1.1: 13), the worst
Metal3 in feeder channel A at column channel 3 (238 of 185), and 30 broadcast nets run over 1.5
times their span (release 1.1: 64). The merged window now rises at column channel 3, so that cut
carries what column 2 carried before. The global router's own capacity model found no overflow
there, so the track table is the stricter of the two.

Run 22
------

Run 22 (flow of commit dc630de, 8 and 10 threads up to the global route, 13 for the detailed
route) changes the trunk and the route after repair:

* Taps hung on the trunk loaded each segment with up to 8 wires of 100 to 300 um, which slowed
  its stage to about 0.25 ns and its input slew to 250 ps at slow. Each segment's taps now hang
  on ``sg13g2_buf_16`` branch buffers on the segment (33), at most 8 taps within 400 um each.
  Memory and tile taps, the latest, hang on the segment directly. Segments grew to 600 um.
* The balance pads with ``sg13g2_dlygate4sd3_1``, ``sd2`` and ``sd1`` before ``sg13g2_buf_2``.
* The repair on the first global route is routed incrementally, on that route.

=========================================  ======================  ======================
figure, placement estimate at slow         run 21                  run 22
=========================================  ======================  ======================
target (latest tap before balancing)       3.468 ns (a bank)       3.202 ns (the table)
taps after balancing                       3.379 to 3.595 ns       3.100 to 3.291 ns
hold cells of the tree stage               1,140                   388
setup / hold after the tree's repair       -0.201 / -0.111 ns      +0.132 / +0.018 ns
=========================================  ======================  ======================

The first global route again ended with no overflow and read -1.737 ns of setup at slow before
repair. Repaired on its estimate it read +0.092 ns of setup and +0.150 ns of hold at slow and
+0.041 ns of hold at fast, with 109 hold cells. Routing the 640 changed nets on that route left
-0.727 ns of setup at slow, on two ``ack_rdata`` paths of the register handshake whose nets
came out at 0.3 pF, and -0.341 ns of hold at fast (TNS -17.8 ns), for the repair round after
the detailed route. The global route holds 31,465 own cells and 461 nets over the antenna rule.

The detailed route (13 threads) did not converge, and it was stopped after 69 minutes in its
seventh pass. Release 1.1's route of the same netlist size went from 40,867 violations to
12,653 in its second pass and to none in 53 minutes:

.. code-block:: text

   pass            0       1       2       3       4       5       6
   run 22     76,929  39,241  30,714  24,395  22,444  21,673  21,171
   release 1.1 40,867  12,653  11,842   4,741   3,042   2,416   1,718

A route of run 22's global route stopped after two passes wrote its markers. 10,000 are
shorts and 5,721 spacing faults, and they lie in the distribution channel (y = 800 to 900 um)
from x = 700 to 1,500 um, under tile 1 and the west of tile 2, on the window broadcast, the
tiles' feed nets and the configuration feeds:

.. code-block:: text

   x 1100-1200 y 800-900: 1553      x 1300-1400 y 800-900: 1021
   x 1000-1100 y 800-900: 1344      x 1400-1500 y 800-900: 1004
   x  900-1000 y 800-900: 1193      x  600- 700 y 800-900:  631
   x  800- 900 y 800-900: 1139      every bin outside the channel: 169 or fewer

The global route showed no overflow there, and its use of that stretch is no higher than
release 1.1's. Four short experiments, each routed in detail for its first pass only (14
threads), found the cause:

======================================================================  ==========
experiment, from run 22's floorplan                                     first pass
======================================================================  ==========
run 22: window merge fixed, new clock, repair routed incrementally          76,929
A: window merge left to the placer                                          89,153
B: release 1.1's clock tree                                                 71,030
C: run 22's first global route, before its repair                           35,271
D: as run 22, every unchanged cell locked while the repair legalizes        36,881
release 1.1 (run 12's route)                                                40,867
======================================================================  ==========

The second column is the count of violations after the first pass of the detailed route.

Neither the window merge nor the clock tree made the route hard: the repair on the global route
did. Its legalization moved 1,888 cells that the repair had not changed (besides 423 new and 65
resized cells), and the incremental route rerouted only the nets that the repair changed, so
the moved cells' nets kept guides that no longer fitted them. With every unchanged cell locked
during that legalization (experiment D) the first pass starts below release 1.1's. Run 23 routes
with that fix.

Run 23
------

Run 23 (flow of commit bea083f, 13 threads) is run 22 with every unchanged cell locked while the
global route's repair legalizes. The detailed route went from 36,881 violations to none in 58
minutes (release 1.1: 53), and left 473 nets over the antenna rule for the repair round:

.. code-block:: text

   pass   0 36,881   1 12,442   2 11,252   3 4,119   4 2,090   5 1,352   6 1,169   7 983
          8    608   9    169  10    126  ...       last 0
   numbat_bf route: done in 3463.16 s elapsed, 3945380 kB peak

Extracted as sign-off extracts it, the routed top read before its repair round:

===========================================  ================  ===================
figure, routed layout before its repair      run 23            release 1.1, run 15
===========================================  ================  ===================
setup WNS at slow, func (ns)                 -0.294            -4.371
hold WNS at slow / fast, func (ns)           -0.142 / -0.089   -0.329 / -0.250
slew / capacitance / fanout pins over, slow  19 / 8 / 3        162 / 59 / 0
shift setup WNS at slow (ns)                 +7.429            +7.460
===========================================  ================  ===================

The repair round split 305 clock nets whose sinks saw more than 0.17 ns of slew at slow (median
0.325 ns, worst 1.055 ns). 253 of them are the lane gates of the feeders and write buffers, which
drive their 8 registers directly: the clock script places each gate at the centre of its
registers, and ``sg13g2_slgcp_1`` cannot drive 8 registers spread along a bank row. The worst are
the AHB slave's gated ``hclk`` nets (32 registers each), which the script gives no tree, since
it hands only ``ahb_hclk`` itself to the tree builder. After the repair (992 new or resized
cells, 33,295 own cells) the round estimated +0.153 ns of setup and +0.215 ns of hold at slow and
+0.100 ns of hold at fast. Its antenna stage was still routing when this session ended, so
run 23 has no final layout and no sign-off.

Two checks were run on the repaired netlist through the final stage's script, in a scratch
folder. Sign-off's equivalence (``signoff run --only equiv -D top=...``) passes, 6 of 6 items,
with the copied clock gates. The final stage's own report finds four clock drivers over the
fanout limit of 8, which would fail sign-off: the repair round's buffers on the AHB slave's
``rdata`` and ``wdata`` gates (32 loads each) and ``address`` gate (12), and ``clock_tap_23``,
whose 8 registers gained 2 antenna diodes. At the tree stage 600 clock drivers have exactly 8
loads, so any diode on them breaks the limit. Run 23 therefore cannot be signed off, and the
next run needs a new tree.

Clock cells
-----------

Run 22's tree stage holds about 1,900 clock tree buffers and gates against release 1.1's 3,030
and the target of 1,515: 298 gates and 288 copies, 505 leaf and 174 branch-level buffers, 61
trunk and branch stages, 131 taps and 581 delay cells that balance the taps. These changes were
tried on run 22's placement at the tree stage only, and none is in the flow:

* Shared delay cells in front of each branch buffer, for the delay that all its taps share,
  cut the delay cells from 581 to 449 (about 1,775 in all), with the mean arrival at 3.18 ns.
* A buffer under every gate of 8 registers or fewer whose registers lie more than 40 um apart,
  which the repair round of run 23 needed on 253 such nets, adds 445 buffers (about 2,310 in
  all), with the registers from 2.90 ns (1st percentile) to 3.42 ns at slow.

* Trees under the AHB slave's gates, and a leaf buffer under every net whose sinks lie more
  than 120 um apart, leave no clock driver over 8 loads (about 2,470 clock cells, 941 hold
  cells at the tree stage, registers from 2.80 ns at the 1st percentile to 3.69 ns). Holding
  every clock net to 7 loads, so that one antenna diode never breaks the limit, took about
  2,930.

Every one of the 6,388 sinks needs a driver with at most 8 loads, so the leaf level alone needs
about 800 buffers or gates, and the target of 1,515 leaves about 700 for the levels above, the
trunk, the taps and the balance.

Open
----

* The mean insertion of 3.44 ns misses the 3.2 ns target. The target is set by the memory taps
  at the east end, whose design offset asks for the clock 1.25 ns before the registers while the
  trunk reaches them at about 2.2 ns.
* 712 delay cells balance the taps, so the tree's cells are about 58% of release 1.1's, against
  a target of half.
* The clock script leaves gates that drive 8 registers or fewer without a buffer, and the gated
  ``hclk`` nets without a tree, so the repair round splits 305 clock nets (run 23). The script
  must give those nets a leaf buffer and balance with it. Done in commit b97b167, run 24
  (``runs/numbat_bf_24_release_1_2.rst``): its repair round split one clock net.
* Run 23's antenna stage, its final stage, sign-off and the clock measurement on its extracted
  layout were not run.
