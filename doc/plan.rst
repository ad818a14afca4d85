Numbat-BF specification
=======================

Numbat-BF is the receive beamformer of a handheld ultrasound probe ASIC. It takes 32 channels of
12-bit samples at 30 MS/s, compresses each sample to a signed square root, keeps 512 samples per
channel in SRAM delay lines, and forms four receive lines per transmit by short-lag
delay-multiply-and-sum (DMAS) followed by a second-harmonic band-pass filter. Each line delivers
one 16-bit beam sample every 8 cycles of the 120 MHz main clock, 15 MS/s per line.

The block is built on IHP SG13G2 as two hardened levels. The top, ``numbat_bf``, holds the sample
input, the delay memory, the focus sequencer, the feeders that broadcast the sample window, and
the AHB-Lite slave. The tile, ``nbf_tile``, forms one line and is placed four times. The ports,
registers and their behaviour are given in the interface document. This document gives the
function, the timing of a frame, the clocking, the floorplan and the budgets from which the main
sizes follow.

Levels, clocks and modes
------------------------

============  ===========  =========  =================================  =====================
level         module       instances  signoff configuration              estimate of own cells
============  ===========  =========  =================================  =====================
top           numbat_bf    1          ``signoff/numbat_bf.toml``         17,000
tile          nbf_tile     4          ``signoff/nbf_tile.toml``          17,000
============  ===========  =========  =================================  =====================

==========  ==============  ==================  =========  =================================
clock       port            ``func``            ``shift``  uncertainty (setup / hold)
==========  ==============  ==================  =========  =================================
``clk``     ``clk``         8.333 ns (120 MHz)  40 ns      250 ps / 50 ps
``hclk``    ``ahb_hclk``    20 ns (50 MHz)      40 ns      600 ps / 50 ps
==========  ==============  ==================  =========  =================================

The band array has LAGS = 4 lag rows. The architecture accepts 4 to 8, and 4 brings the top
and its four tiles nearest the intended 85,000 placed cells (run record on the choice of LAGS).
The throughput does not depend on LAGS.

The two clocks are asynchronous. In ``func`` the block runs normally. In ``shift`` the tester
drives both clock ports at 25 MHz with ``scan_en`` and ``test_mode`` at 1, and each domain shifts
its own chains. The tile has only ``clk``. Setup must be met at the slow corner (1.08 V, 125 C)
with 5% on-chip variation, and hold at the slow and fast corners.

Planned size
------------

The estimate is about 17,000 own cells for each level, so about 85,000 placed cells for the top
and its four tiles. The runs at LAGS = 4 correct it as below. A cell is every instance that is
not a macro or fill, as sign-off counts it, so tie cells, buffers, the clock tree and antenna
diodes are included, and the top's row holds its own cells only. The commit is the one whose
flow made the run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 13 15 15 23

   * - level
     - estimate
     - synthesized
     - detailed placement
     - routed, at sign-off
     - run, commit
   * - tile, each
     - 17,000
     - 14,390
     - 16,290
     - 17,073
     - nbf_tile 05, 4dde617
   * - top, own cells
     - 17,000
     - 20,493
     - 25,021
     - 32,191
     - numbat_bf 06, 3da8ab7
   * - top and four tiles
     - 85,000
     - 78,053
     - 90,181
     - 100,483
     - the two rows above

The tile stays under its estimate. The top's own count is nearly twice its estimate, which the
design review had already found low in area (DR9), and most of its growth after placement is
the clock tree with its hold cells and the diodes at the tile boundary. LAGS = 4 is the smallest
lag count that the architecture accepts, so the total cannot come nearer 85,000 by LAGS alone.

The sign-off limits of each level set ``cells = 34000``, twice the estimate. This is on purpose,
because the synthesis settings alone (the ABC script and its buffers) can move a count by half,
and the setting is a bound for sign-off's size check, not the planned size. The check holds the
synthesized cells, buffers and ties aside, to 1.5 times the setting (51,000).

Data path
---------

A frame is 8 cycles of ``clk``. On the input it carries two sample times of all 32 channels,
8 channels a cycle. On the output every line gives one beam sample, so the four lines decimate
the 30 MS/s input by two.

Input and compression
~~~~~~~~~~~~~~~~~~~~~

The 96-bit sample word is registered at the pins. Eight signed-square-root units compute
sign(v) round(sqrt(4 abs(v))) in two pipeline stages. The result lies in -91 to 90 (-91 for
v = -2048), so it fits 8 bits.

Delay memory
~~~~~~~~~~~~

Sixteen banks of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` hold the compressed samples. Bank b holds
channel b at addresses 0 to 127 and channel b + 16 at addresses 128 to 255. Word w of a channel,
at address offset w mod 128, holds samples 4w to 4w + 3, sample 4w + i in byte i. A write buffer
collects four samples of a channel and holds the finished word until the bank's next free slot.

Feeders
~~~~~~~

Beat k of a frame (k = 0 to 7) carries channels 4k to 4k + 3. For each channel, the 8-sample
window that starts at sample 2n + base spans up to three words, so a bank reads three words for
each of its two beats. Bank group q (banks 4q to 4q + 3) serves beats q and q + 4.

=====================  =========================================================
cycle of frame start   bank group q
=====================  =========================================================
T0 + q to T0 + q + 2   three reads for beat q (channels 4q to 4q + 3)
T0 + q + 3             free, takes a write
T0 + q + 4 to q + 6    three reads for beat q + 4 (channels 4q + 16 to 4q + 19)
T0 + q + 7             free, takes a write
=====================  =========================================================

Both channels of a bank finish a word in the same frame, once every other frame, so the two free
slots carry both writes. A bank's reads and writes therefore never meet, which the top testbench
run ``ramp`` shows on every bank and every value of (2n + base) mod 4. Read data is registered
next to the macro, aligned into a 64-bit window per channel, driven onto the 256-bit window bus,
registered again in the distribution channel, and broadcast to the four tiles. Beat k is on the
tile ports in cycle T0 + k + 6.

Read lag
~~~~~~~~

Beam sample n is read in acquisition frame n + 250, so T0 = 8 (n + 250). Its newest sample is
2n + R with R = 480, so the base limit is R - 7 = 473 and every total delay (base plus offset)
lies in 0 to 480.

The newest word that beam sample n needs holds sample 2n + 480. Its last sample arrives in
acquisition cycle 8n + 1935 at the latest, and the word is written in the next even frame, at
least 61 cycles before the first read of beam sample n at T0. The oldest sample, 2n, is
overwritten only once the word 128 places later is complete, and that write comes at least 59
cycles after the frame's last read at T0 + 10. While beam sample n is read, the banks hold at
least samples 2n - 14 to 2n + 495 of every channel, so both ends keep more than a frame of
margin.

A base above 473 is clamped to 473 when the entry is loaded into the sequencer, so no setting can
read outside this window.

Focus sequencer
~~~~~~~~~~~~~~~

The focus table is one ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Word 16z + p holds zone z's entries
for channels 2p and 2p + 1. A frame needs all 16 words of its zone, which one port cannot read in
8 cycles, so the sequencer keeps the active zone in a register set and prefetches the next zone
into a shadow set. The zone of beam sample n is min(31, n div ZONE_LEN). The whole entry is taken
from the active set when a channel's bank reads are issued, and the offsets and enable travel with
the window, so the zone changes at one frame boundary for the feeders and the tiles alike.

ZONE_LEN is at least 3 frames. A prefetch is 16 reads issued in consecutive cycles at a zone
boundary, whose data lands 2 cycles after issue, so zone z + 1 is in the shadow set 18 cycles
after the swap. With 24 cycles a zone, the feeders' lead of one cycle and at least 2 free slots
for AHB fit as well. The prefetch has priority at the table's port, and an AHB access to the
table waits behind it. The outcome of every request that can meet another on the table, the
registers or an acquisition is in the interface document (Requests on one resource).

Tile
~~~~

The tile forms one line. Its pipeline is given below with cycle 0 as the cycle in which beat 7
of a frame is on its ports and L for LAGS.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - stage
     - contents
     - loaded at the end of cycle
   * - window register
     - 256 bits, offsets and enables at the tile's south edge
     - 0
   * - select and stage
     - 4 x 8:1 byte select by offset, masked by enable, and the history of the last L samples
     - 1
   * - band array
     - 4 channel columns x L lag rows of 8x8 signed multipliers
     - 2
   * - lag accumulators
     - per lag, 4 products plus the running sum in 19 bits, snapshot at beat 7
     - 3
   * - weighting multiply
     - one 19x8 multiplier, one lag a cycle, weight fetched a cycle ahead
     - 4 to 3 + L
   * - weighting sum
     - running sum with the rounding constant, then y(n) shifted by 12
     - 5 to 4 + L
   * - band-pass pre-add
     - one pre-adder and the tap, centre tap first because it does not need y(n)
     - 4 + L to 11 + L
   * - band-pass multiply
     - the 19x12 product as two 19x6 partial products
     - 5 + L to 12 + L
   * - band-pass accumulate
     - 34-bit sum
     - 6 + L to 13 + L
   * - output register
     - ``beam_data``, shifted by 13, rounded and saturated to 16 bits
     - 14 + L

``beam_valid`` is 1 in cycle 15 + L, so the tile latency is 19 cycles at LAGS = 4 and 23 at
LAGS = 8, within the limit of 25. The first band-pass step overlaps the last weighting step,
which keeps both serial units within the 8 cycles of a frame. Column j of beat k multiplies
channel 4k + j by channel 4k + j - m for lag m. The staging history is cleared at beat 0, so a
pair whose lower channel is below 0 gives zero instead of a product with the previous frame.

The widths follow from the compressed range. The largest pair product is 91 x 91 = 8,281 and lag
1 has 31 pairs, so a lag sum is at most 256,711 in magnitude and fits 19 bits. The weighted sum
at LAGS = 8 with every weight at 255 is at most 255 x 8,281 x 220 = 464,564,100, which shifted
right by 12 is 113,419, so the 18-bit saturation cannot be reached. No saturation logic is built
for it. The weighting sum is 30 bits wide, and even eight lag sums at the full 19-bit range,
weighted by 255 and shifted right by 12, stay within 18 bits, so the width alone gives the
saturated result and no logic would ever act. The band-pass accumulates 15 products of
an 18-bit sample and a 12-bit tap, at most 3.5 x 10^9 in magnitude, in 34 bits.

Latency
~~~~~~~

Beam word n leaves the block in acquisition cycle 8n + 2029 + LAGS: the frame starts at
T0 = 8n + 2000, beat 7 reaches the tiles at T0 + 13, the tile adds 15 + LAGS cycles, and the top
registers the four lines once more.

Resets
------

Each clock domain has its own active-low reset. ``rst_n`` is synchronized on both edges into
``clk`` by two flip-flops and applied synchronously to every control register of the main
domain, the registers that drive SRAM pins included. Asynchronous assertion was rejected because
an edge of the reset that falls inside a macro's setup window could write a wrong word into the
focus table, which a main reset must keep. In ``test_mode`` the raw port is used, so the tester
controls the reset directly. The tiles receive the synchronized reset as a registered input. The
main reset state also crosses into ``hclk`` so that the AHB slave can answer ERROR while the main
domain is in reset.

``ahb_hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB requires, so it
resets the ``hclk`` domain directly and is timed at the port (recovery and removal) against the
AHB budget. A second synchronizer there would lose the first transfer after reset. What each reset
clears, what the other domain sees and the minimum lengths are in the interface document.

Test and clock gating
---------------------

Every register is on a scan chain. Each tile has 4 chains. At the top, each of the 16
main-domain chains is a top segment followed by one tile chain, with a lockup latch where it
enters the tile, and chain 16 holds the ``hclk`` domain. Clock gates are instantiated through
``nbf_clock_gate``, a wrapper around ``sg13g2_slgcp_1`` with ``scan_en`` as the test enable, for
every register group with a common enable. A gate that drives registers with a reset has the
reset in its enable, so a closed gate never keeps state through a reset.

Clock trees
-----------

Each clock has one tree from its port, built by OpenROAD's tree builder after placement. At both
levels the leaf clusters hold at most 8 sinks within 60 um, because the kit's Liberty allows a
fanout of 8 on clock nets too, the trunk is buffered at least every 100 um, and the tree uses
``sg13g2_buf_2`` to ``sg13g2_buf_8``. Every clock gate drives a subtree of its own.

At the top the root buffer is ``sg13g2_buf_8`` and the leaf cluster buffer ``sg13g2_buf_4``. An
``sg13g2_buf_16`` root on each of the about 300 gated nets took half as much tree area again for
the same balance. The tree's nets keep the default routing rule, since the global router gave up
a wider rule net by net on the gated trees. Each tile's clock pin is a sink that carries the
insertion delay of the tile's timing view (1.345 ns at the slow corner), which the builder
balances against the top's registers. The memories' clock pins are taken off before the tree is
built, because on a macro tree balanced against the tiles they were clocked about 1 ns before
their read registers. Each memory is then driven by a copy of the nearest leaf buffer that
drives flops, placed just beyond its halo on the pin side, so it is clocked with its read
registers. ``ahb_hclk`` has a tree of its own over the 90 flops of the AHB slave. The tree's
insertion delay and skew are given in the integration notes.

In the tile the root buffer is ``sg13g2_buf_16`` and the rest of the tree stays at
``sg13g2_buf_8`` and smaller, because the builder's own choice of ``sg13g2_buf_16`` throughout
crowds the bit-slice slots.

Clock distribution in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 replaces the top's ``clk`` tree above with a distribution built by
``flow/numbat_bf/clock_tree.tcl``, which finds every object by query from the floorplan. The
``clk`` pin stays at x = 226.56 um, because moving it shifts the pins that the hub abuts and
shortens the path to the farthest tile by only about 0.3 ns.

=====================  =====================================================================
part                   construction
=====================  =====================================================================
root                   one ``sg13g2_buf_16`` in the south strip above the ``clk`` pin
spine                  ``sg13g2_buf_16`` stages up the column channel nearest the pin, from the
                       south strip to the distribution channel
ribs                   ``sg13g2_buf_16`` stages along the south strip, feeder channel A, feeder
                       channel B (to column channel 3), the sequencer area under the table and
                       the distribution channel, branching from the spine; one more rib in the
                       distribution channel carries only the four tile feeds
trunk segment          the net of one stage, at most 600 um long and with at most 8 loads
tap                    an ``sg13g2_buf_8`` at the centre of its sinks, a load of the nearest
                       trunk segment with a load to spare
branch                 an ``sg13g2_buf_16`` on a trunk segment over at most 7 taps within 400 um
register tap           at most 56 ungated registers within 500 um, through leaf buffers
gate tap               at most 7 clock gates within 500 um, those that drive their registers
                       directly and those with leaf buffers under them apart
memory tap             one for each memory, beyond its halo on the pin side
tile tap               the feed buffer under each tile's clock pin
gate buffer            one buffer beside every clock gate, driving all its sinks
                       (``sg13g2_buf_4`` over registers, ``sg13g2_buf_8`` over a tree)
local tree             leaf buffers (``sg13g2_buf_4``) over at most 8 sinks within 200 um, on
                       every net with more than 8 sinks or with sinks spread over more than
                       200 um, and ``sg13g2_buf_8`` above them in groups of at most 7 within
                       400 um where a net has more leaves
=====================  =====================================================================

A gate over 8 registers is copied until each copy drives at most 56 registers within 300 um, with
the same enable and test enable, and every gate and copy is placed at the centre of its
registers. ``sg13g2_slgcp_1`` is too weak to drive leaf buffers far apart, and a gate over 56
registers would need three buffer levels under it. Even over its own registers the gate is
slow: on run 24's placement 536 of the 591 gated nets read an edge over 150 ps at slow (up to
0.77 ns), and run 23's repair round split 305 of them on the routed layout, after the balance,
so every gate drives one buffer beside it, which the balance counts. The gates of the ``hclk``
domain (the AHB slave's register and port gates) get the same trees. The tree builder builds
only the ``hclk`` net itself, because on the tap nets it put a root buffer of its own on every
net and two levels under it.

The kit's Liberty limits every net, clocks included, to a fanout of 8, and an antenna diode
counts as a load. Every clock net whose wires may run over 200 um (branches, taps, upper tree
levels and gates over trees) is therefore built with at most 7 loads, one to spare for a diode;
run 23's tap net ``clock_tap_23`` had 8 registers and took 2 diodes. Leaf nets keep 8 sinks
within 200 um. Should a diode still take a clock net over 8, the repair round and each antenna
pass cut the net's sinks into groups of at most 8 behind new ``sg13g2_buf_8`` cells, with the
diodes left on the driver's net.

The taps are balanced for arrival at the registers, not for equal trunk delay. The script
measures each tap's mean arrival at slow on the placement estimate, takes the latest tap as the
target, and puts delay cells between the trunk and each earlier tap buffer: ``sg13g2_dlygate4sd3_1``
for the bulk (about 0.6 ns each) in two passes, then ``sg13g2_buf_2`` (about 0.1 ns each). A
memory tap is timed against its design figure below and a tile tap against the tile's own
insertion, the mean of the two clock tree paths of its slow view (1.164 ns), so the tiles' flops
are clocked with the top's registers. The trunk's wires are estimated at 1.23 ohm/um, the
resistance of the clock routes over 400 um in run 20 (12% Metal2, 41% Metal3, 28% Metal4, 18%
Metal5).

Memory clock arrival
~~~~~~~~~~~~~~~~~~~~

In release 1.2 each memory is clocked at a design figure, which the clock script builds to. The
figure is an offset d from the mean clock arrival of the top's own registers, with arrivals
taken late and derated as the clock report reads them:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - memory
     - clock arrival at slow (1.08 V, 125 C)
     - clock arrival at fast (1.32 V, -40 C)
   * - delay banks
     - mean register arrival - 1.25 ns
     - mean register arrival - 0.52 ns
   * - focus table
     - mean register arrival - 1.40 ns
     - mean register arrival - 0.58 ns

A memory must lie within 0.15 ns of its figure at slow and 0.06 ns at fast. The fast figures
are the slow ones scaled by 0.415, the ratio of the mean register arrival at the two corners in
run 20 (2.060 and 4.968 ns), because the memory's branch and the register trees are built of the
same buffers.

The figure follows from three paths around each memory. The feeders are the registers that drive
its A_ADDR, A_DIN, A_BM, A_MEN, A_WEN and A_REN pins, and the read register is the row of
``sg13g2_sdfrbpq_1`` and ``_2`` flops at A_DOUT with nothing between. With the feeders and the
read register at the mean register arrival, a period T of 8.333 ns, the late and early derates
of 1.05 and 0.95, and an allowance p for the derate on the clock paths that the memory and its
registers do not share (0.10 ns at slow, 0.05 ns at fast), the slacks are as below. A feeder or
read register clocked away from the mean moves its memory's window by as much.

.. code-block:: text

   read setup, slow    T - 0.25 - 1.05 (t_co + wire) - t_su(flop) - d - p
   input setup, slow   T - 0.25 - t_in - t_su(memory) + d - p
   input hold, slow    0.95 t_cq,min - t_h(memory) - 0.05 - d - p
   input hold, fast    the same with fast figures and the fast d

Here t_co is the macro's clock-to-output into one flop and a short wire (10 ps is allowed for
the wire), and t_in the feeder's clock-to-Q and input path, late, as sign-off's parasitics give
them on run 20's routed layout. The hold paths assume a feeder right at the pin with no wire.
The memory's setup and hold are the larger of rise and fall over its pins, read from the kit's
Liberty at these indices:

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 12 26

   * - value
     - pin
     - slow (ns)
     - fast (ns)
     - index (clock slew, data slew or load)
   * - bank setup
     - A_DIN, A_BM
     - -0.589
     -
     - 0.0616 ns, 0.1920 ns
   * - table setup
     - A_DIN, A_BM
     - -0.670
     -
     - 0.0616 ns, 0.1920 ns
   * - bank hold
     - A_DIN, A_BM
     - 0.904
     - 0.343
     - slow 0.0616 ns, 0.0288 ns; fast 0.0288 ns, 0.0288 ns
   * - bank hold
     - A_ADDR
     - 0.880
     - 0.337
     - as above
   * - table hold
     - A_DIN, A_BM
     - 1.048
     - 0.395
     - as above
   * - bank clock-to-output
     - A_DOUT
     - 5.165 (max)
     - 1.854 (min)
     - slow 0.0616 ns, fast 0.0288 ns, 0.0051 pF
   * - table clock-to-output
     - A_DOUT
     - 6.447 (max)
     - 2.328 (min)
     - as above
   * - flop clock-to-Q
     - ``sg13g2_sdfrbpq_1`` Q
     - 0.239 (min)
     - 0.086 (min)
     - slow 0.0966 ns, fast 0.0186 ns, 0.010 pF
   * - flop setup
     - ``sg13g2_sdfrbpq_1`` D
     - 0.342
     -
     - 0.0966 ns, 0.0966 ns

The clock slews are grid points near those at the macros' clock pins in run 20 (0.05 to 0.11 ns
at slow, 0.02 to 0.05 ns at fast), and the small data slew gives the largest hold. The
memories' fast view is the kit's -55 C Liberty, paired with the cells' -40 C view as sign-off
pairs them. Held to release 1.2's margins of +0.15 ns for setup and +0.05 ns for hold, the slacks
give the following window for d at slow:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - path
     - banks
     - focus table
   * - read setup, slow
     - 2.31 - d - p, so d at most +2.06 ns
     - 0.96 - d - p, so d at most +0.71 ns
   * - input setup, slow
     - 1.74 + d - p, so d at least -1.49 ns
     - 5.91 + d - p, so d at least -5.66 ns
   * - input hold, slow
     - -0.73 - d - p, so d at most -0.88 ns
     - -0.87 - d - p, so d at most -1.02 ns
   * - input hold, fast
     - -0.31 - d - p, so d at most -0.41 ns (-0.99 ns at slow)
     - -0.36 - d - p, so d at most -0.46 ns (-1.12 ns at slow)
   * - window of d at slow
     - -1.49 to -0.99 ns
     - -5.66 to -1.12 ns
   * - window of d at fast
     - -0.62 to -0.41 ns
     - -2.35 to -0.46 ns

The banks' figure of -1.25 ns lies in the middle of their window, 0.24 and 0.26 ns from its edges,
which covers the 0.15 ns tolerance. Their lower edge rests on the feeders' ``bank_addr[7]``, which
selects between the write words of a bank's two channels and reaches bank 7 through a chain of
eight ``sg13g2_buf_1`` (6.93 ns with its clock-to-Q), while every other bank input path takes 2.78
ns or less. The table's figure of -1.40 ns is 0.28 ns inside its hold edge and is set no earlier,
because at the planned mean insertion of about 2.5 ns it already puts the table's clock about 1.1
ns after the pin, close to what the trunk takes to reach the farthest tile.

Both figures clock each memory ahead of its feeders by more than the macro's hold time less a
flop's clock-to-Q, so a feeder next to the pin meets hold with no delay cell. In run 20 the
memories were clocked from 0.38 ns before to 0.53 ns after the mean register arrival at slow, and
from 0.39 ns before to 0.72 ns after their own feeders (the focus table latest), against a hold
time of 0.88 to 1.05 ns at slow. There 945 delay cells in the buffer chains that drive 712 memory
input pins carried the hold, of the 4,530 delay cells of the top. The earlier clock also widens the
read paths, the table's from +0.33 ns of setup slack in run 20 to about +2.3 ns.

Repair in release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 repairs the top in four places. The tree stage repairs setup to 0.3 ns and hold to
0.05 ns on the placement estimate. The global route repairs slew, capacitance, setup and hold
on its own routes, and only the nets that this repair changes are routed again, because the
whole netlist routed again from the start came out short of tracks (run numbat_bf 21). After
the one detailed route, one round repairs the layout against its own extraction, with hold
repaired to 0.10 ns, the loss from the repair's estimate to the extracted layout at the fast
corner in run 15 (``ECO_HOLD_MARGIN``). Its antenna stage then routes the changes, repairs the
antennas with diodes, routes and checks again, at most three times, since one pass left one net
over the rule in run 19. The final stage reads that database. Release 1.1's five rounds stay in
its commit and its run records.

Floorplan
---------

The top is a rectangle whose long south edge abuts the front-end hub, with every signal pin on
that edge in the hub's order (main clock and reset, sample input, beam output, AHB-Lite, then
test, west to east, each bus LSB first). From north to south it holds the tile row, the
distribution channel, the bank field and a south strip for the input and compression, the beam
output registers, the AHB-Lite slave and the test logic. The derivation of the outline, the bank
grid, the channel widths and the pin pitch is kept with the top's floorplan script, in the top
floorplan notes.

The bank field is a grid of five columns. Banks face a feeder channel in pairs, MX below and R0
above, so every bank's pins meet logic and no macro is rotated by 90 degrees. The focus table
takes the north-east 2 x 2 slots. Each feeder's window registers sit in its feeder channel next
to the banks' read registers, and the windows of feeders 0 and 1, and of 2 and 3, are merged by
OR in the bank field, so 512 window nets rise to the distribution register instead of 1,024.
The distribution channel carries the window broadcast, the offsets, the configuration copies and
the beam collection along the tile row. Every hop of the window (feeder to distribution register,
distribution register to tile) is registered, so no path spans more than about 1.3 mm.

The tile has every signal pin on its south edge, with each window column's pins below its
bit-slice column. Its window, staging, product and accumulator registers are placed by script in
bit-slice columns, one column group per channel column and rows by lag, with the multipliers and
adders placed around them by the placer. After routing every scripted register must lie within
5 um of its slot (``make nbf_tile-check-slices``).

Utilization is measured by the floorplan check (``make nbf_tile-check-floorplan`` and
``make numbat_bf-check-floorplan``). In the tile it is cell area over core area. At the top it
is the top's own cell area over the core area that SRAMs, tiles and their halos do not cover.

As built
~~~~~~~~

The outline was fixed at RTL freeze and has not changed since. Its bands, south to north, and
the other main figures of the top are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - built (um)
   * - die
     - 2,555.52 x 1,598.94 (1.598:1), core from (9.60, 11.34) to (2,545.92, 1,587.60)
   * - south strip
     - 56.48, from the core edge to the row 1 banks
   * - bank rows 1 to 4
     - 118.78 each, rows 1 and 3 MX with pins up, rows 2 and 4 R0 with pins down
   * - feeder channel A
     - 97, between rows 1 and 2
   * - bank gap
     - 10, between rows 2 and 3, which stand back to back
   * - feeder channel B
     - 119, between rows 3 and 4
   * - distribution channel
     - 142.04, from the row 4 banks to the tile row
   * - tile row
     - four tiles of 596.64 x 676.62, R0, against the north core edge
   * - tile channels
     - 19.68, halo throughout
   * - end strips beside the tile row
     - 44.64 west, 46.08 east, blocked for placement
   * - bank columns
     - five slots of 417, the outer banks 39.84 and 40.80 from the west and east core edges
   * - column channels
     - 93.12 between the banks of neighbouring columns
   * - focus table
     - 784.48 x 191.34, R0, at (1,649.76, 566.26), over columns 3 and 4 with its top in line
       with row 4
   * - halos
     - 10 on every side of every memory and tile, blocked for the placer and cut from the rows
   * - signal pins
     - 293 on Metal4 at a pitch of 7.2, from x = 226.56 to 2,328.96 on the south edge

The feeders, the sequencer and the distribution stage each start global placement in a zone of
their own. The zones are inclusive regions and not fences, because as fences they made the
placer diverge, so part of each group can leave its zone (design review, DR11). The window pair
gates and every memory's read data registers are fixed before global placement, the registers
in the two rows beyond the halo on the memory's pin side. The derivation of each figure is in
the top floorplan notes.

Almost no route runs over the tile row. The tiles obstruct Metal1 to Metal5, and the global
route closes every layer from 15 um above the tiles' south edge to the die's north edge, so the
tile channels and the end strips beside the tiles carry almost no wire (7 nets in run numbat_bf
11, against 54 in run 10), and the tiles' Metal4 pins are reached from the distribution channel.
Wires that took those ways were the worst detours of the route (in run 10 a clock net of 317 um
routed 3,018 um). Below the tile row the global route gives Metal2 35% of its tracks, Metal3
85%, Metal4 90%, Metal5 all of its tracks and TopMetal1 85%, and the route ends about 70 to 95
tracks short in the distribution channel west of the table, which the detailed router resolves.

Power
-----

The tile's grid has Metal1 followpins, Metal4 straps that cross them, and Metal5 straps that
carry the tile's supply pins. Metal1 and Metal5 are both horizontal, so the Metal4 straps are
what joins the rails to the pins. The top's grid has TopMetal1 straps, which are the block's
supply pins, and Metal5, with Metal5 stripes across every SRAM's Metal4 supply pins and each
tile's Metal5 pins joined from TopMetal1. Nothing of the block is on TopMetal2. The static IR
drop limit of 3% per rail is shared as 1% in the tile and 2% at the top, because the two drops
add. The grids are built as follows.

=====  =========  ==========  =====================  ==============================================
level  layer      direction   width, pitch (um)      role
=====  =========  ==========  =====================  ==============================================
top    Metal1     horizontal  0.44, every row        cell rails, joined to TopMetal1 directly
top    TopMetal1  vertical    2.2, 75.6 for each     straps and the block's supply pins, VDD and
                              net                    VSS alternating 37.8 apart
top    Metal5     horizontal  2.0, 30                over each memory, across its Metal4 supply
                                                     pins, joined to TopMetal1
tile   Metal1     horizontal  0.44, every row        cell rails
tile   Metal4     vertical    1.6, 50.4              joins the rails to the Metal5 straps
tile   Metal5     horizontal  2.4, 50.4              straps and the tile's supply pins, joined to
                                                     the top's TopMetal1 where they cross
=====  =========  ==========  =====================  ==============================================

The memory stripes are at 30 um rather than 20 um because at 20 um they took about 40% of
Metal5 over every memory, which left the global route short of horizontal tracks beside the
window pairs. Every memory pin (``VDD!``, ``VDDARRAY!``, ``VSS!``) is still crossed by a stripe of
its net in either orientation.
