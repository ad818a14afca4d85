numbat_bf 18 and 19: why the fourth ECO round failed, and a fifth that places its cells
========================================================================================

Run 18 is the fourth ECO round of commit a22d59f (flow/numbat_bf/eco4.tcl) on run 17's routed
database. Run 19 is the fifth round of commit f2620da (flow/numbat_bf/eco5.tcl, stages eco5_grt,
eco5_route and eco5 of make), which starts again from run 17's database.

Run 18: the cause of its failure
--------------------------------

Run 18's antenna session was stopped twice on two Metal5 shorts over bank 5 and the focus
table (runs/numbat_bf_16_eco2.rst). The last try, with each route capped at 40 passes, ended
its first route at the same two shorts, took the wires off their three nets and stood at 17
violations after 7 more passes when the session ended.

Its detailed route itself was clean, so it was measured as the rounds measure (extraction of
5_eco4_route.odb with sign-off's rules and via resistances, a probe outside the flow in
build/exp19). It was far worse than the round's own estimate before routing:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (sign-off)
     - run 18, estimate before routing
     - run 18, routed and extracted
   * - setup WNS at slow, func
     - +0.021
     - +0.095
     - -8.169
   * - hold WNS at slow / fast
     - +0.127 / -0.039
     - +0.193 / +0.080
     - -0.173 / -0.311
   * - slew / capacitance pins over at slow
     - 4 / 3
     - not measured
     - 24 / 34

The worst setup path, u_feeder1/entry_beam[1] to u_feeder1/bank_addr[6], runs through two delay
cells that the round's hold repair put between three nand3 gates at y = 435 um. The
legalization, which moves only new and resized cells, put both at y = 259 um, 175 um away, in
the channel under bank 5, and each of their four nets carries about 0.3 pF: 2.7 and 4.5 ns of
delay at slow where the estimate, made before legalization, had none. Over the round's 207 new
and resized cells the legalizer's displacement was 15,123 um, 73 um a cell on average and up to
275 um; rounds 2 and 3 had the same (26,467 um over 447 cells, 9,904 um over 93, maxima 256 and
275 um). The rows under the sequencer and feeder 1, between bank 5 and the focus table, are 85
to 100% full in every 20 um square, so the nearest gap wide enough for a delay cell is often
in another channel. Rounds 2 and 3 read their figures before this legalization as well, which
is one reason why each routed round fell short of its estimate.

Run 18 is not continued, and the two shorts of its antenna session were not pursued further.

Round 5
-------

The fifth round repairs only the pins that break a limit or come within a margin of it on
run 17, measured on its own extraction as the other rounds do, and places every new or resized
cell itself:

* a driver over its capacitance limit is resized to the smallest cell of its family whose
  limit covers the load with 15% to spare (fanout25636 sg13g2_buf_1 to buf_2, table_wen's flop
  sg13g2_sdfrbpq_1 to sdfrbpq_2); the focus table's output A_DOUT[30] gets a buffer at its pin;
* each SRAM input over its slew limit (4) gets a buffer next to it;
* each clock net whose register clock pins see more than 0.205 ns at slow has its driver
  resized to sg13g2_buf_16 (3 nets; sign-off's 150 ps at typical is 0.211 ns at slow on the
  net of u_sequencer/shadow[383]). A first try that counted every sink, clock buffers' inputs
  too, resized 11 drivers and moved feeder 1's clocks enough to take setup from +0.021 to
  -0.027 ns at slow; sign-off judges register and memory clock pins only;
* each endpoint with less than 0.05 ns of hold at fast in either mode gets a delay cell next to
  its pin, the shortest of the kit's three that meets the margin, if its setup slack at slow
  is over 1 ns (67 endpoints, all sg13g2_dlygate4sd1_1).

For each cell, every site within 30 um and six rows of its pins is costed by its distance plus
the distance by which the cells beside it must be pushed along their row to open a gap, plus
2 um per pushed cell; macros, blockages, LOCKED cells and the row's ends stop a push. The 77
cells landed within 38 um of their pins (most within 10 um), with 152 pushes of at most 6.7 um.
The incremental global route takes the wires off the 593 nets whose pins changed or moved, and
the detailed route connects them again. Where no spot within that reach can be opened, the round
stops; this was seen once on a bad input (a probe on run 20's database, outside the flow, that
aimed a delay cell at the middle of bank 10): ``eco: no room for probe_cell within 30 um and six
rows of its point``.

Before routing, with the 70 nets whose pins changed estimated by the wire model and the rest
extracted, the round read setup +0.021 ns at slow, no slew or capacitance pin over, and hold
+0.030 ns at slow and -0.057 ns at fast. The hold misses at fast are scan hops whose input net
was a long extracted wire and is now a wire-model estimate (u_sqrt[6]/root[0] to a feeder 1
lane register, 779 um between its pins); the route decides them.

Run 19: the fifth round, routed and signed off
----------------------------------------------

The route of round 5 (663 nets without wires) reached no violation after 22 passes, 30
minutes at 13 threads. Its wires left 5 nets over the antenna rule; the antenna session (the
fourth round's, flow/numbat_bf/eco4_antenna.tcl) put 14 diodes on them and routed them with no
DRC marker. The session's own extraction then read setup +0.064 ns at slow, hold +0.194 /
+0.022 ns at slow / fast, and no slew or capacitance pin over (before the round: +0.021,
+0.127 / -0.039, 4 and 3 pins).

``signoff run signoff/numbat_bf.toml --record`` with the final stage on round 5 (commit
f2620da, TOP_ECO_LAST set to 5_eco5.odb):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 46 s
           fail nets: 1 nets break an antenna rule: u_ctrl/net18315 on Metal5 at
           u_ctrl/u_reg_access/tab_wdata[8]$_DFF_P_/D (ratio 222.52, at most 200.00)
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        42 of 42 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 222 s
   SIGNOFF FAIL numbat_bf (not signed off): 29 passed; failed: antenna

The antenna net was one of the five that the session had repaired: one repair left it over.
Its three pending rows (slack, electrical, clocks) were removed before this run, after a run
with ``--only slack,clocks,electrical`` had found nothing failing under them.

Run 20: antennas again, SIGNOFF PASS
------------------------------------

Round 6 (flow/numbat_bf/eco6_antenna.tcl, commit 40a2992) reads round 5's routed database,
repairs its antennas once more (one diode on u_ctrl/net18315), routes the change (46
violations after the first pass, none after the second) and measures; nothing else changes.
After it no net breaks the antenna rule by OpenROAD's check, and its extraction reads setup
+0.066 ns at slow and hold +0.194 / +0.022 ns at slow / fast. The final stage reads
5_eco6.odb.

``signoff run signoff/numbat_bf.toml --record -j 14`` at commit 40a2992:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS numbat_bf: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures (report.json of the run):

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 20
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.021 / +2.416 / +3.001
     - +0.066 / +2.417 / +3.002
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.127 / +0.042 / -0.039
     - +0.194 / +0.112 / +0.022
   * - setup and hold WNS, shift, slow (ns)
     - +7.454 / +0.127
     - +7.453 / +0.194
   * - hold WNS, shift, fast (ns)
     - -0.039
     - +0.022
   * - worst slew at slow (ns, limit)
     - 0.737 (0.595), 4 pins over
     - 0.579 (0.595), u_bank[7] A_ADDR[6]
   * - worst capacitance at slow (fF, limit)
     - 336.6 (300), 3 pins over
     - 297.5 (300), u_sequencer/table_wdata[17] Q
   * - worst clock pin slew at typical (ps, limit)
     - 158.58 (150), 2 pins over
     - 149.31 (150), u_feeder2/entry[26] CLK
   * - port skew of clk at slow (ns, limit)
     - 0.465 (0.5)
     - 0.463 (0.5)
   * - placed cells, cell area (um2)
     - 37,772, 773,426
     - 37,859, 774,595
   * - power (mW), IR drop
     - 98.25, 0.20%
     - 98.25, 0.20%

Margins that are thin: the clock slew at typical is 0.7 ps under its limit, the capacitance at
slow 2.5 fF under, the worst slew at slow 16 ps under, and hold at fast 0.022 ns. Each rests
on sign-off's extraction of this layout; a further ECO that routes these nets again can move
them. Flat timing of the top with its tiles as netlists (``make flat-timing``) reads setup
+0.066 ns and hold +0.194 / +0.022 ns at slow / fast in both modes, and the top's 17 scan
chains shift clean through the tiles' netlists (``make numbat_bf-scan-sim``), both on run 20.
