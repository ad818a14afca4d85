Numbat-BF design review
=======================

The plan was reviewed from the requirements and the plan alone, by working concrete cases through
it. Each finding below was shown with a failing case and fixed in the plan before the RTL was
written. The last column names the test or run that covers the fix. A row marked open has no
such test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - ZONE_LEN of 2 frames leaves 16 cycles for 16 focus-table reads that land 2 cycles after
       issue, so channels 28 to 31 start every zone with the old entries and AHB never gets the
       table.
     - serious
     - ZONE_LEN is at least 3 frames (16 reads, 2 cycles of latency, the feeders' lead and 2 free
       slots fit in 24 cycles). A smaller write is answered ERROR.
     - Top testbench run ``zones``: ZONE_LEN 3 with a different entry in every zone for channels 28 to 31 too, a ZONE_LEN write of 2 answered ERROR, and table reads during the sweep held to the stated wait.
   * - DR2
     - At beats 0 and 1 the band array paired the new channels with channels 26 to 31 of the
       previous frame. With every channel at -2048, lag 1 summed to 264,992, past 19 bits.
     - serious
     - A product whose lower channel is below 0 is forced to zero.
     - Tile testbench runs ``tile_lag_isolate`` (channel 31 of one frame and channel 0 of the next, lag 1 weighted alone, every word 0) and ``tile_extreme``, and top testbench run ``extreme`` (every channel at -2048).
   * - DR3
     - The base delay was used at bank-read time and the offsets and enables at beat time, so a
       zone swap gave the last frame of a zone the next zone's enables on channels 12 to 31.
     - serious
     - The whole entry is taken from the active set when the bank reads are issued, and the
       offsets and enables travel with the window.
     - Top testbench run ``zones``, whose zones differ only in offsets and enables, checked word by word on both sides of every boundary.
   * - DR4
     - Both channels of a bank finish a word in the same frame, so one write slot a frame made a
       word wait while the next sample arrived.
     - minor
     - Two writes in every other frame, in the two slots that the reads leave. The read lag R
       allows for the later write.
     - Top testbench run ``ramp``: every sample equals its index and the bases give every value of (2n + base) mod 4 on every bank.
   * - DR5
     - With ``ahb_hresetn`` synchronized again inside the block, the first NONSEQ after reset fell
       in the synchronizer's delay and was lost while answered OKAY.
     - serious
     - ``ahb_hresetn`` resets the ``hclk`` domain directly and is timed at the port.
     - Top testbench run ``reset_ahb``: a register write in the first address phase after ``ahb_hresetn`` rises, read back.
   * - DR6
     - ``rst_n`` low while the fabric writes a register: no ``hclk`` logic saw the main reset, so
       the write waited out the reset and was then answered OKAY.
     - serious
     - The main reset state is synchronized into ``hclk``. While it is set the slave raises no
       request, withdraws one and answers ERROR. The minimum length of ``rst_n`` covers both
       synchronizers.
     - Top testbench run ``reset_main``: ``rst_n`` alone at its minimum length and for 10 us in each ``hclk`` cycle of a register write and of a table write.
   * - DR7
     - ``ahb_hresetn`` during a table access that waits behind a prefetch: the ``clk`` side
       completed the old access and its acknowledgement answered the next transfer.
     - serious
     - The ``clk`` side samples address and data only when it performs the access and drops the
       access when the request falls. The ``hclk`` side raises a request only with the
       acknowledgement low, and its acknowledgement synchronizer resets to 1.
     - Top testbench run ``reset_prefetch``: ``ahb_hresetn`` in each ``clk`` cycle of a table read held behind a prefetch, then a register write in the first cycle after release, both read back.
   * - DR8
     - A tile register group behind a closed clock gate never saw the synchronous reset, so the
       band-pass counter and ``beam_valid`` stayed unknown after reset.
     - serious
     - A clock gate that drives registers with a reset has the reset in its enable.
     - Tile testbench run ``reset_beats`` and top testbench run ``reset_stream`` (a reset at every beat, no ``beam_valid`` before the next frame), and the four-state reset check (``make xcheck``) of both levels.
   * - DR9
     - 5,000 scan flops alone take about 300,000 um2, so the first outline put the top at 66 to
       72% with the end tiles at the die edge and too little height for the distribution channel.
     - serious
     - The top was estimated again at 420,000 to 450,000 um2 and the outline enlarged, with
       45 um beside each end tile and a 110 um distribution channel. The outline is recomputed
       from the first synthesis.
     - First synthesis of ``numbat_bf`` (530,000 um2 of own cells with scan flops) and the outline derived from it in the top floorplan notes, held by the floorplan check (``make numbat_bf-check-floorplan``).
   * - DR10
     - The tile's Metal1 rails and Metal5 straps are both horizontal, so most rails reached no
       supply pin and the tile's IR drop could not be met or measured.
     - serious
     - Metal4 straps cross the rails and join the Metal5 straps that carry the pins.
     - signoff grid and ir checks of the routed tile (run nbf_tile 02): both supply nets in one piece and within the 1% drop.
   * - DR11
     - The two zone register sets need about 170,000 um2 of core at 53%, and the space beside the
       focus table holds about 60,000.
     - minor
     - A sequencer region sized for them, around the focus table and at the east end of the
       distribution channel.
     - Top global placement with the sequencer started in its region as a soft guide. Open: as a fence the placer diverged, so 50 to 68% of the zone registers stay in the region.
   * - DR12
     - ``rst_n`` asserted asynchronously just before a clock edge while a prefetch or an AHB write
       is at the focus table: the registers that drive the macro's enable, write enable and
       address change inside its setup and hold window, so the macro can write a wrong word.
       The host does not reload the table after a main reset, so some zones then use wrong delays.
     - serious
     - ``rst_n`` is synchronized on both edges and applied synchronously to every register that
       drives an SRAM pin, so a main reset never disturbs the stored table. The synchronizer's
       cycles are part of the minimum reset length.
     - signoff crossings check (``rst_n`` reaches only its synchronizer), and top testbench run ``reset_main``, where ``rst_n`` falls at random points within a ``clk`` cycle during zone fetches and table writes and the whole table then reads back exactly.

Release 1.2
-----------

Release 1.2 rebuilds the top's clock distribution and relieves its channels, and keeps the RTL,
the tile, the outline, the bank grid and every pin. Its plan was reviewed in the same way, from
the requirements, that plan and the run records of release 1.1, and each finding below was
fixed in the plan. Where release 1.2 has not been run yet, the last column names the check
that will cover the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RV1
     - At a cut over bank column 2 the distribution channel carries the 395 nets that reach all
       four tiles and, for every window bit, one pair's net on its way to the merge at the
       distribution register (pair 1 rises at column channels 1 and 2, pair 0 at column
       channel 3). That is 651 nets against about 625 horizontal tracks, Metal3 at 85% and
       Metal5 at 100%, before any local net, and runs 11 and 12 ended 71 tracks short there.
     - serious
     - The 256 nets of one pair cross column 2 on a counted path outside the distribution
       channel, in feeder channel B or on Metal5 over the column 2 banks between the stripes.
       The top floorplan notes count supply and demand at every cut of the three channels.
     - Track table (``make numbat_bf-track-table``) on the placement and channel check
       (``make numbat_bf-channel-check``) on the global route: no cut layer over its supply
       and no broadcast net over 1.5 times its pins' span. Release 1.1's global route fails it
       with 13 cut layers over and 64 broadcast nets over.
   * - RV2
     - Equal trunk delay to every tap does not give equal arrival. Under its gate at a fanout
       of 8 the sequencer's active set of 704 flops needs three buffer levels and is clocked
       about 1.03 ns after its tap, against 0.25 ns for an ungated cluster. The spread is
       0.78 ns at slow against the 0.6 ns skew target and about 0.33 ns at fast, which would
       put a delay cell on every scan hop into the set.
     - serious
     - Taps are balanced for arrival at the registers: each tap's trunk delay is the target
       insertion less the delay of its local tree, gate included. The flow clones every gate
       over about 64 flops, with no RTL change, until no gated subtree is deeper than two
       buffer levels.
     - Clock measurement of the final layout (``make numbat_bf-clock-measure``), insertion
       and skew per gate group at slow and fast; sign-off's equivalence on the netlist with
       the cloned gates; the scan shift simulation through every chain.
   * - RV3
     - One repair round with one antenna session is the flow of run 19, which failed on one
       antenna net (ratio 222.52 against 200). Run 15's hold of +0.040 ns at fast, as the
       repair estimated it, read -0.063 ns extracted, a loss twice the new +0.05 ns target.
     - serious
     - Hold is repaired with a margin that covers the loss from estimate to extraction
       measured on the routed layout. The antenna stage repeats repair, route and check until
       no net breaks the rule, at most three times.
     - Sign-off's antenna, setup and hold figures of the final layout, with the repair
       stage's own estimate beside them in the run record.
   * - RV4
     - Moving the ``clk`` pin to the best place outside the signal groups shortens the trunk
       to the farthest tile pin from 2,933 to 2,166 um, about 0.3 ns, and shifts the 164 pins
       that the hub abuts by 7.2 um. From the present pin the mean insertion is estimated at
       about 2.45 ns, inside the 3.2 ns target.
     - minor
     - The ``clk`` pin stays at x = 226.56 um. The integration notes and the timing views give
       the new insertion per corner, since the port budgets count from it.
     - Floorplan check of the pin order (``make numbat_bf-check-floorplan``), and the clock
       measurement's mean insertion per corner on the final layout.
   * - RV5
     - The target on tree buffers and hold cells counted both against tree buffers alone in
       run 01, which came before the window merge, so half could mean about 1,300 or about
       2,500 cells.
     - minor
     - Tree buffers and gates, and hold delay cells, are separate targets, each against its
       own count on run 20.
     - Cell counts by type from the clock measurement, on run 20 and on the final layout of
       release 1.2, in their run records.
