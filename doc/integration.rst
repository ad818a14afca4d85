Numbat-BF integration notes
===========================

``numbat_bf`` is a hard macro of 2,555.52 x 1,598.94 um on IHP SG13G2. It holds the sample input,
sixteen delay banks and the focus table, the feeders, the AHB-Lite slave and four ``nbf_tile``
instances, one for each receive line, and it runs on a 120 MHz main clock and a 50 MHz fabric
clock. You place it with its long south edge against the front-end hub. Every signal pin is on
that edge, the supply pins are TopMetal1 straps across the whole block, and TopMetal2 is left to
you. The function, ports and registers are in the specification and the interface document.

Layout figures and every figure marked with a run come from the layouts of runs nbf_tile 05
(commit 4dde617) and numbat_bf 06 (commit 3da8ab7), except where run numbat_bf 20 (flow of
commit 40a2992, the top's last whole sign-off) is named. Both layouts pass sign-off: the tile
at run nbf_tile 05 and the top at run numbat_bf 20 (SIGNOFF PASS, 30 checks). The top's layout
was built round by round, and a rebuild of both levels from an empty build folder by ``make
signoff`` has not yet finished, so the design is not yet signed off as a whole. The margins that
are thin are listed at the end.

Outline and placement
---------------------

============================  =================================================================
item                          value
============================  =================================================================
die                           2,555.52 x 1,598.94 um, origin at the south-west corner
core                          (9.60, 11.34) to (2,545.92, 1,587.60) um
orientation                   R0, with the south edge (y = 0) against the hub
signal and clock routing      Metal2 to TopMetal1
supply pins                   TopMetal1
free for you                  TopMetal2 over the whole block
============================  =================================================================

Nothing of the block is drawn on TopMetal2 (``make check-tm2`` on both GDS). Metal2 to TopMetal1
are used throughout, so your signals can cross the block only on TopMetal2. The block cannot
see your TopMetal2 shapes. Where two of your TopMetal2 lines over it are wider than 5 um and run
side by side for more than 50 um, keep them 5 um apart (the kit's TM2.bR), power straps
included.

Signal pins
-----------

The 293 signal pins are on Metal4, each a 0.3 x 1.0 um shape on the die edge at y = 0. They
stand at a pitch of 7.2 um, so pin k (k = 0 to 292) in the order below has its centre at
x = 226.56 + 7.2 k um. The order is that of ``flow/numbat_bf/pin_order.txt``, west to east,
each bus LSB first, and the floorplan stops if the file and the ports differ.

=====================  =====  =====================  ============================================
group                  pins   centres, x (um)        ports, in order
=====================  =====  =====================  ============================================
main clock and reset   2      226.56 to 233.76       ``clk``, ``rst_n``
sample input           98     240.96 to 939.36       ``smp_data[0:95]``, ``smp_valid``,
                                                     ``smp_frame``
beam output            65     946.56 to 1,407.36     ``beam_data[0:63]``, ``beam_valid``
AHB-Lite               92     1,414.56 to 2,069.76   ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``,
                                                     ``ahb_haddr[0:15]``, ``ahb_htrans[0:1]``,
                                                     ``ahb_hwrite``, ``ahb_hsize[0:2]``,
                                                     ``ahb_hready``, ``ahb_hwdata[0:31]``,
                                                     ``ahb_hrdata[0:31]``, ``ahb_hreadyout``,
                                                     ``ahb_hresp``
test                   36     2,076.96 to 2,328.96   ``test_mode``, ``scan_en``, ``scan_in[0:16]``,
                                                     ``scan_out[0:16]``
=====================  =====  =====================  ============================================

Inside the block, each tile has its 434 signal pins on its south edge, on Metal4 at a pitch
of 0.96 um, in the order of ``flow/nbf_tile/pin_order.txt``: the four window columns (64 window
bits, three offset bits and one enable each), the frame controls with ``clk`` and ``rst_n``, the
configuration, the beam output and the test pins. Its supply pins are 13 VDD and 13 VSS
horizontal Metal5 straps, 2.4 um wide at a pitch of 50.4 um. You do not connect to them.

Supply pins and IR drop
-----------------------

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, that run the full height of the core.
They alternate every 37.8 um, so each net has a strap every 75.6 um. The first VSS strap is
centred at x = 23.2 um and the first VDD strap at x = 61.0 um, and there are 34 VSS and 33 VDD
straps. A few shorter VDD pieces near the west and east core edges are part of the pin too.

The static IR drop limit is 3% of the supply on each rail, from your TopMetal2 grid down to the
cells of both levels. Because the drops of the two levels add, it is shared as 2% at the top and
1% in each tile. The block's figures assume that your TopMetal2 straps cross it horizontally
every 50 um, VDD and VSS alternating, so that each net is fed every 100 um along each of its
TopMetal1 straps (VDD at y = 36.34 + 100 n um, VSS at y = 86.34 + 100 n um, 528 and 544 feed
points). The feed points are ideal, so the drop in your straps, bumps and package is yours and
is not part of the 3%.

==========  =========  =========  =====================
level       VDD        VSS        run
==========  =========  =========  =====================
tile        0.09%      0.11%      nbf_tile 05
top         0.12%      0.13%      numbat_bf 06
==========  =========  =========  =====================

The worst case adds to 0.24%, well inside 3%. A coarser chip grid, or one whose straps do not
land on every TopMetal1 strap, raises the drop and must be checked again with your pitch
(``flow/numbat_bf/power_sources.tcl`` writes the feed points into the sign-off configuration).

Clocks
------

``clk`` enters at x = 226.56 um and ``ahb_hclk`` at x = 1,414.56 um, both Metal4 pins on the
south edge. Each has one tree inside the block, and the two are asynchronous. ``clk`` runs at
120 MHz in functional mode and ``ahb_hclk`` at 50 MHz, and both run at 25 MHz in scan shift.

The figures below are from run numbat_bf 20 on sign-off's extraction. The insertion delay and
port skew are sign-off's, and the spread was measured in the same way with ``make
numbat_bf-clock-measure``. Each register counts midway between its early and late arrival. The
insertion delay is the mean clock arrival at the top's registers, which is also the reference
of every port budget. The spread is the range of arrival over all the top's registers, and the
port skew the largest distance of a port register from the mean. Shift mode gives the same
figures as functional mode to within 1 ps, because the tree is the same.

==========  ==============  ==================  ============  ===============
clock       corner          insertion (ns)      spread (ns)   port skew (ns)
==========  ==============  ==================  ============  ===============
``clk``     slow            4.732               1.900         0.463
``clk``     typical         2.942               1.176         0.291
``clk``     fast            1.962               0.800         0.205
``hclk``    slow            1.130               0.055         0.033
``hclk``    typical         0.696               0.035         0.019
``hclk``    fast            0.451               0.024         0.014
==========  ==============  ==================  ============  ===============

The ``clk`` figures cover 6,383 registers and the ``hclk`` figures 90. The earliest and the
latest ``clk`` registers are both under clock gates, and the mean arrivals of the gates' groups
differ by up to 1.6 ns at the slow corner. Sign-off holds the port skew of ``clk`` to 0.5 ns and
that of ``hclk`` to 0.6 ns in functional mode, so ``clk`` has 37 ps to spare at slow. The tiles'
flops are clocked through their clock pins and are not in these figures.

Port budgets
------------

Sign-off holds the block to the budgets below, at 8.333 ns (``clk``) and 20 ns (``hclk``) in
functional mode and 40 ns for both clocks in shift mode, with the same delays in both modes.
Every delay counts from the mean clock arrival at the block's registers (the insertion delay
above), so the block's insertion delay is part of its timing views and you must not add it
again. The uncertainty is 250 ps for setup on ``clk``, 600 ps on ``hclk`` and 50 ps for hold, with
a derate of 5% early and late on cells and nets.

=====================================================  =========  ============  =============
ports                                                  clock      input (ns)    output (ns)
=====================================================  =========  ============  =============
``smp_data``, ``smp_valid``, ``smp_frame``             ``clk``    3.3 / 0
``beam_data``, ``beam_valid``                          ``clk``                  3.7 / 0
``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``,          ``hclk``   10 / 0
``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
``ahb_hready``, ``ahb_hwdata``
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``       ``hclk``                 10 / 0
``scan_in[0:15]``, ``scan_out[0:15]``                  ``clk``    3.0 / 0       3.0 / 0
``scan_in[16]``, ``scan_out[16]``                      ``hclk``   3.0 / 0       3.0 / 0
=====================================================  =========  ============  =============

Each entry gives the largest and the smallest external delay. For an input, your logic must
deliver the value at the pin within the largest delay after the clock edge and hold it until
that edge at least. For an output, your path from the pin to its capturing register may take
the largest delay, setup included, and the block holds the value to the edge.

The other inputs have no budget. ``rst_n`` is asynchronous, and its wire inside the block is
bounded to one ``clk`` period. ``test_mode`` and ``scan_en`` are static in each mode, 0 in
functional mode and 1 in shift, and are held by case analysis.

Sign-off assumed every input driven by an ``sg13g2_buf_4`` and every output loaded with 10 fF. A
weaker driver or a heavier load must be timed with the block's timing views, which are written
without a driving cell, so that your drivers apply. ``ahb_hclk`` and ``clk`` need no phase
relation.

Resets
------

The block has one reset for each clock domain, and each clears only its domain. What each
reset clears and keeps, and what the other domain sees meanwhile, is in the interface document
(Resets). Bring the block up as follows:

1. Start ``clk`` and ``ahb_hclk``. ``clk`` must run for as long as ``rst_n`` is low, because the
   main reset is synchronized on both edges.
2. Drive ``rst_n`` and ``ahb_hresetn`` low, with ``test_mode`` and ``scan_en`` at 0.
3. Hold ``rst_n`` low for at least 3 ``hclk`` plus 6 ``clk`` cycles (110 ns at 50 and 120 MHz),
   and ``ahb_hresetn`` low across at least one rising edge of ``ahb_hclk``.
4. Release ``ahb_hresetn`` on a rising edge of ``ahb_hclk``, as AHB-Lite requires, because it
   resets the ``hclk`` domain directly and is timed at the port. Release ``rst_n`` at any time.
5. Wait until a read of CONTROL is answered OKAY. The slave answers ERROR to every address phase
   from the second ``hclk`` edge after the main domain enters reset to the first ``hclk`` edge
   after it leaves, and the main domain leaves reset on the third ``clk`` edge after ``rst_n``
   rises.
6. Write the configuration registers (ZONE_LEN, WEIGHT0 (and WEIGHT1 where LAGS is above 4) and
   TAP0 to TAP7) and the focus table.
   The table has no reset, and a main reset alone keeps it.
7. Write CONTROL with ENABLE at 1. The hub then starts an acquisition with ``smp_frame`` and
   ``smp_valid`` at 1.

Scan test
---------

The block has 17 scan chains. For shift mode, hold ``test_mode`` and ``scan_en`` at 1 and
``rst_n`` and ``ahb_hresetn`` at 1, and drive both clock ports at 25 MHz. ``test_mode`` takes
``rst_n`` past the reset synchronizer, so the tester controls the main reset directly, and
``scan_en`` opens every clock gate. In functional use tie both to 0.

Each of chains 0 to 15 is a segment of the top's ``clk`` flops followed by one tile chain. A
lockup latch (``sg13g2_dllrq_1``, open while ``clk`` is low) sits at the tile's scan input, so it
adds no shift cycle. Chain 16 holds the 90 flops of the ``hclk`` domain and no tile.

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 28 18

   * - chains
     - clock
     - top segment (flops)
     - tile chain (flops)
     - length (flops)
   * - c = 0 to 15, from ``scan_in[c]`` to ``scan_out[c]``
     - ``clk``
     - 398, or 397 on chain 15
     - chain c mod 4 of tile c div 4 (``u_tile0`` to ``u_tile3``), 311, or 310 on tile chain 3
     - 709, or 708 on chains 3, 7 and 11, and 707 on chain 15
   * - 16, from ``scan_in[16]`` to ``scan_out[16]``
     - ``hclk``
     - 90
     - none
     - 90

The longest chain takes 709 shift cycles, 28.4 us at 25 MHz. Shifting has been simulated through
all 17 chains of run numbat_bf 20 with the tiles' final netlists (``make numbat_bf-scan-sim``, in
the release run of ``make signoff``) without a miss. Capture has not been simulated, and no test
patterns are delivered.

Antennas at the boundary
------------------------

OpenROAD's abstract of a hardened block carries no antenna values, so an antenna check that
reads a block from its LEF cannot count the wires on one side of the edge against the gates on
the other. The top therefore places an ``sg13g2_antennanp`` diode beside every tile input, just
below the tile's halo, and beside every gate that a tile output drives (1,652 and 82 diodes),
before its global route. If your antenna check reads ``numbat_bf`` from its LEF abstract, do the
same on your side: a diode beside each of the block's inputs and beside each gate that a block
output drives.

Power
-----

The power below is sign-off's, at the typical corner (1.20 V, 25 C), from the extracted layout
and the activity of a zero-delay simulation, so glitch power is left out. The total rests on
the kit's typical Liberty models of the SRAMs and on the tiles' abstract, so it is an estimate.

=============================  ========================  ========================
figure (mW)                    tile, one (nbf_tile 05)   top (numbat_bf 20)
=============================  ========================  ========================
internal                       12.20                     15.22
switching                      6.76                      7.16
leakage                        0.003                     0.014
clock network                  4.64                      12.34
sequential                     7.47                      7.68
combinational                  6.86                      2.05
macros                                                   76.18 (estimate)
total                          18.96                     98.25 (estimate)
=============================  ========================  ========================

The tile's figures come from its testbench run ``tile_workload`` (9.07 us, 172 nJ) and the top's
from its run ``workload`` (202.85 us, 19,930 nJ).

At the top the internal, switching and leakage figures cover the top's own cells and the SRAMs,
and the clock, sequential and combinational figures the top's own cells alone (22.07 mW). The
macro figure is the SRAMs and the four tiles:

* The 16 delay banks take 0.22 mW and the focus table 0.11 mW. These come from the kit's
  typical Liberty of each SRAM, a model and not a measurement of its layout.
* The tiles' Liberty abstract has no power data, so each tile reads 0 mW in the top's own
  analysis, and sign-off adds the 18.96 mW of the tile's sign-off run for each (75.86 mW). That
  figure comes from the tile testbench's stream of 128 frames back to back, not from the top's
  workload.

The top's workload loads the registers and the whole focus table over AHB for its first 176 us
and streams an acquisition for about 25 us (``smp_valid`` is 1 for 11% of the run). Its
figures are therefore an average over mostly idle time, and the top's own power during a
sustained acquisition is higher. It was not measured over the acquisition alone.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/numbat_bf/`` and
``build/handoff/nbf_tile/``, and ``make`` runs it once the top's GDS is streamed. A view is
rebuilt when the content of its inputs changes. A level's flow is started only for a missing
result, so the views show each layout as it stands.

==========  ================================  ==================================================
view        files (``L`` is the level)        corners, modes and contents
==========  ================================  ==================================================
GDS         ``L.gds``                         the level's own stream
abstract    ``L.lef``                         signal pins on Metal4 at the south edge, an
                                              obstruction on each layer drawn, none on TopMetal2
netlist     ``L.v``, ``L_pg.v``               final, without and with supply pins
            ``L_synth.v``                     synthesized (at the top, tiles as black boxes)
timing      ``L_slow.lib``, ``L_typ.lib``,    1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
            ``L_fast.lib``                    (memories at -55 C), functional mode
parasitics  ``L_slow.spef``, ``L_fast.spef``  nominal extraction, capacitance x 1.12 and x 0.88
SDC         ``L_func.sdc``, ``L_shift.sdc``   clocks, case analysis, port budgets and exceptions
pin order   ``L_pin_order.txt``               west to east, each bus LSB first
==========  ================================  ==================================================

Each timing view is written from the extracted layout with one corner loaded, and it lists
``VDD`` and ``VSS`` as inputs without arcs. The SDC carries no derates. Its port budgets count
from the mean clock arrival at the block's port registers, and the timing views include that
insertion delay, so you must not add it again.

``make handoff`` then reads every view of both levels back and fails on one that cannot be
read. The abstract is read in OpenROAD, must have nothing on TopMetal2, and goes through the
pin-order part of the floorplan check. Each netlist is linked against the abstracts, and its
ports must match the abstract's pins. In sta, each timing view must match the netlist's ports,
each SPEF must annotate every net that has a load, and each SDC must read without a warning.

These checks show that the views can be read and agree with each other, not that they match
the layout. Sign-off judges the tile's abstract and timing views when it checks the top, and
``make flat-timing`` times the top with the tile's netlist, but nothing above the top judges its
own LEF and Liberty. The GDS is not read back, no typical SPEF is delivered, and endpoints that
an SDC leaves unconstrained (the first stage of the ``rst_n`` synchronizer, bound by
``set_max_delay`` alone) are listed, not judged.

Open items and thin margins
---------------------------

No row stands in ``signoff/pending``: the top's last whole sign-off, run numbat_bf 20, gives
SIGNOFF PASS with 30 checks. Its margins, from sign-off's extraction of that layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - run numbat_bf 20
   * - setup WNS, ``func``
     - +0.066 ns at slow (``u_feeder1/bank_addr[7]`` to ``u_bank[7]`` ``A_DIN[30]``), +2.417
       at typical, +3.002 at fast; ``shift`` +7.453 ns at slow
   * - hold WNS, ``func`` and ``shift``
     - +0.194 ns at slow, +0.112 at typical, +0.022 at fast (the scan input
       ``u_ctrl/u_reg_file/g_tap[6].tap[9]/SCD`` from ``u_distrib/tile_tap[81]``)
   * - slew and capacitance
     - no pin over; worst slew at slow 0.579 ns against 0.595 (``u_bank[7]`` ``A_ADDR[6]``),
       worst capacitance at slow 297.5 fF against 300 (``u_sequencer/table_wdata[17]`` Q)
   * - clock pin slew at typical
     - 149.31 ps against 150 (``u_feeder2/entry[26]``), 0 of 6,473 pins over
   * - flat timing (``make flat-timing``)
     - setup +0.066 ns at slow, hold +0.194 / +0.022 ns at slow / fast, ``func`` and ``shift``

The clock slew is 0.7 ps under its limit and the capacitance 2.5 fF under. A later change that
routes those nets again (a metal ECO near ``u_feeder2`` or the sequencer's table write data)
can take them over; sign it off again after any change to the layout.

``make handoff`` built and read back the top's views from a clean checkout of release 1.1
(commit 40a2992), on run numbat_bf 20's layout. The tile's views, whose inputs have not changed
since release 1.0, came from the build cache, where they were built and read back then.
