Numbat-BF interface
===================

This document gives what you see at the ports and registers of ``numbat_bf`` and of its tile
``nbf_tile``, to the cycle where a testbench needs it. Sizes, the floorplan and the clocking are
in the plan. Numbers used here:

========================  =======  ==================================================
name                      value    meaning
========================  =======  ==================================================
``LAGS``                  4        lag rows of the band array (``nbf_pkg``)
read lag R                480      largest total delay, base plus offset, in samples
base limit                473      R - 7, the largest base that is used as stored
issue lead                250      beam sample n is read in acquisition frame n + 250
drain time                64       clk cycles that BUSY outlasts an acquisition
========================  =======  ==================================================

Top ports
---------

Every signal pin is on the south edge, in the order of the pin-order file
(``flow/numbat_bf/pin_order.txt``).

===================  ===  =====  ====================================================
port                 dir  width  description
===================  ===  =====  ====================================================
``clk``              in   1      main clock, 120 MHz
``rst_n``            in   1      main reset, active low, asynchronous to both clocks
``smp_data``         in   96     eight 12-bit two's complement samples a cycle
``smp_valid``        in   1      sample word valid
``smp_frame``        in   1      first word of an acquisition
``beam_data``        out  64     four 16-bit beam samples, line i in bits 16i+15 to 16i
``beam_valid``       out  1      beam word valid, one cycle per word
``ahb_hclk``         in   1      fabric clock, 50 MHz, asynchronous to ``clk``
``ahb_hresetn``      in   1      fabric reset, active low, released on a rising ``ahb_hclk``
``ahb_hsel``         in   1      AHB-Lite slave select
``ahb_haddr``        in   16     byte address
``ahb_htrans``       in   2      transfer type
``ahb_hwrite``       in   1      write
``ahb_hsize``        in   3      transfer size, only 3'b010 is accepted
``ahb_hready``       in   1      previous transfer complete on the bus
``ahb_hwdata``       in   32     write data
``ahb_hrdata``       out  32     read data
``ahb_hreadyout``    out  1      transfer done
``ahb_hresp``        out  1      ERROR response
``test_mode``        in   1      1 during scan shift and capture, 0 in functional use
``scan_en``          in   1      scan shift enable and clock-gate test enable
``scan_in``          in   17     chains 0 to 15 in the ``clk`` domain, chain 16 in ``hclk``
``scan_out``         out  17     chain outputs
===================  ===  =====  ====================================================

HBURST, HPROT and HMASTLOCK are not connected. ``test_mode`` and ``scan_en`` must be 0 in
functional use.

Sample input
------------

An acquisition starts in the cycle in which ``smp_valid`` and ``smp_frame`` are both 1, while
CONTROL.ENABLE is 1 and the main domain is out of reset. That cycle is acquisition cycle 0. In
acquisition cycle t the word carries sample t div 4 of channels 8 (t mod 4) to 8 (t mod 4) + 7,
channel 8 (t mod 4) + j in bits 12j + 11 to 12j. An acquisition frame is eight cycles
(8f to 8f + 7) and carries samples 2f and 2f + 1 of all 32 channels.

The acquisition runs while ``smp_valid`` is 1 in every cycle. It ends in the first cycle in which
one of these happens:

==========================================  ================================================
event                                       effect
==========================================  ================================================
``smp_valid`` is 0 (a gap)                  STATUS.GAP is set
``smp_valid`` and ``smp_frame`` are 1       a new acquisition starts in that cycle
a write of CONTROL with ENABLE = 0          ends in the ``clk`` cycle in which it is performed
main reset                                  nothing in flight leaves, except as below
==========================================  ================================================

After ``rst_n`` falls, the last beam word that can leave is the one in the first ``clk`` cycle of
the main reset.

Words with ``smp_valid`` = 1 and ``smp_frame`` = 0 outside an acquisition are ignored, and so is
``smp_frame`` while ENABLE is 0. There is no back-pressure.

Beam output
-----------

Beam sample n (n = 0, 1, ...) of an acquisition is issued if and only if input frame n + 248 was
received completely, that is with ``smp_valid`` = 1 in all its eight cycles before the
acquisition ended. An issued beam sample always leaves, even after its acquisition has ended or a
new one has started, unless a main reset comes first. Beam word n leaves with ``beam_valid`` = 1
in acquisition cycle

   8 n + 2029 + LAGS (2033 at LAGS = 4).

During an acquisition a beam word therefore leaves every 8 cycles.

``beam_data`` keeps its value from one beam word to the next. It changes only in a cycle in which
``beam_valid`` is 1, or while ``rst_n`` is low.

The value of line i (0 to 3) is the DMAS sum of the plan's data path:

1. Channel c uses the entry (base, offset of line i, enable) of zone z = min(31, n div ZONE_LEN)
   and the compressed sample s = 2n + min(base, 473) + offset of channel c, so x(c) is that
   sample if the enable is 1 and 0 otherwise. Compression is sign(v) round(sqrt(4 abs(v))) of the
   12-bit input v, in -91 to 90.
2. For each lag m = 1 to LAGS, A(m) is the sum of x(c) x(c - m) over c = m to 31.
3. y(n) = sat18(floor((S + 2^11) / 2^12)) with S the sum of w(m) A(m) at full precision, and
   sat18 saturating to -131072 to 131071.
4. z(n) is the sum over t = 0 to 6 of h(t) (y(n - t) + y(n - 14 + t)) plus h(7) y(n - 7), with
   y(k) = 0 for k < 0 in every acquisition.
5. The beam sample is sat16(floor((z(n) + 2^12) / 2^13)).

w(m) are the unsigned Q0.8 lag weights and h(t) the signed Q1.11 taps of the configuration
registers.

AHB-Lite slave
--------------

The slave accepts single 32-bit transfers. An address phase is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are 1. IDLE and BUSY transfers get a zero-wait OKAY.
``ahb_hreadyout`` is 1 while the slave is idle and stays 0 from the data phase of a transfer
until its answer. An ERROR answer takes two cycles: ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1,
then both 1. Read data is valid in the last cycle of an OKAY data phase.

Each transfer crosses into the ``clk`` domain, where the registers and the focus-table port live,
by a four-phase handshake (see Clock domain crossing). The longest time that ``ahb_hreadyout``
stays 0 is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - transfer
     - longest wait (``hclk``)
   * - register read or write
     - 6
   * - register or table access whose address phase comes i idle cycles after the previous
       transfer (i = 0 to 2)
     - 9 - i
   * - register write refused because BUSY is 1
     - 10
   * - table read behind a full prefetch burst
     - 17
   * - table write refused because BUSY is 1, behind a full prefetch burst
     - 18
   * - ERROR decided by the slave itself, E1 or E2
     - 1
   * - ERROR decided by the slave itself, E3 or E4
     - 2

The figures count ``hclk`` cycles with ``ahb_hreadyout`` at 0, with ``clk`` at 120 MHz and
``hclk`` at 50 MHz. A table access is performed at most 16 ``clk`` cycles after the ``clk`` side
asks for the table port, because a prefetch burst is 16 reads. The first transfer after
``ahb_hresetn`` rises counts as one with i = 0 (E3 after 3 wait cycles if the main domain is in
reset). A transfer whose address phase comes in the first 2 ``hclk`` cycles after the E3 window
(see Resets) can wait 2 cycles more. A transfer that a main reset meets while it waits is
answered E3 at most 3 cycles after its figure above.

Register map
------------

Offsets are byte addresses on ``ahb_haddr``. Unused bits read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 64

   * - offset
     - name
     - reset
     - fields
   * - 0x0000
     - CONTROL
     - 0
     - [0] ENABLE, 1 lets ``smp_frame`` start acquisitions
   * - 0x0004
     - STATUS
     - 0
     - [0] ACTIVE (read only), [1] BUSY (read only), [2] GAP (write 1 to clear)
   * - 0x0008
     - ZONE_LEN
     - 16
     - [9:0] frames per focus zone, 3 to 1023
   * - 0x0010
     - WEIGHT0
     - 0
     - byte m - 1 holds the weight of lag m, m = 1 to 4
   * - 0x0014
     - WEIGHT1
     - 0
     - byte m - 5 holds the weight of lag m, m = 5 to 8
   * - 0x0020 + 4t
     - TAP0 to TAP7
     - 0
     - [11:0] tap t, signed Q1.11, tap 7 is the centre tap
   * - 0x8000 + 8w
     - TABLE
     - none
     - word w (0 to 511) of the focus table, low half
   * - 0x8004 + 8w
     - TABLE
     - none
     - word w, high half

ACTIVE is 1 while an acquisition runs. BUSY is 1 while ACTIVE is 1 and for 64 ``clk`` cycles
after an acquisition ends, which covers every issued frame. GAP is set when a gap ends an
acquisition and stays set until it is cleared. A read shows STATUS as it was 2 ``clk`` cycles
before the cycle in which the read is performed. Weight bytes of lags above LAGS read 0 and
ignore writes. The 15-tap filter uses tap t at positions t and 14 - t.

Focus table
-----------

Word 16z + p holds the entries of zone z for channel 2p in the low half and for channel 2p + 1 in
the high half. Each half is laid out as follows. Bits 31 to 22 are stored and read back but not
used.

=========  ===================================
bits       field
=========  ===================================
8:0        base delay, in samples
11:9       offset of line 0
14:12      offset of line 1
17:15      offset of line 2
20:18      offset of line 3
21         aperture enable
=========  ===================================

A base above 473 is used as 473. The table is a single-port SRAM that the sequencer reads in
bursts of 16 words: zone 0 at the start of an acquisition, then zone z + 1 when beam sample
z ZONE_LEN is issued. Those reads have priority over AHB, which is why a table read during an
acquisition can wait (see the table of waits above).

Errors
------

A transfer is answered ERROR and has no effect in each of these cases:

.. list-table::
   :header-rows: 1
   :widths: 8 74 18

   * - case
     - condition
     - decided in
   * - E1
     - ``ahb_hsize`` is not 3'b010, or ``ahb_haddr[1:0]`` is not 0
     - ``hclk``
   * - E2
     - the address is not in the register map
     - ``hclk``
   * - E3
     - the main domain is in reset before the transfer is acknowledged
     - ``hclk``
   * - E4
     - a write of ZONE_LEN whose bits 9:0 are below 3
     - ``hclk``
   * - E5
     - a write of ZONE_LEN, WEIGHT0, WEIGHT1, TAP0 to TAP7 or TABLE while BUSY is 1
     - ``clk``

CONTROL and STATUS writes and every read are always performed outside reset. BUSY is judged in
the ``clk`` cycle in which the write would be performed, so a write that meets the start of an
acquisition is either performed before it or refused.

Requests on one resource
------------------------

Where two requests can meet on one address or resource, the outcome is fixed as below, or the
order is stated to be free. The last column names the top testbench run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - requests that meet
     - outcome
     - run
   * - a bank's reads and its write buffers' writes
     - never meet, because the writes use the two slots a frame that the reads leave free
     - ``ramp``, ``workload``
   * - a table read and a prefetch read
     - the prefetch goes first and the read waits, at most as the table of waits states
     - ``zones``, ``start_race``
   * - a zone prefetch and the zone swap
     - the whole entry is taken at bank-read time, so feeders and tiles change zone at one
       frame boundary
     - ``zones``
   * - a table write and an acquisition
     - refused (E5)
     - ``zones``, ``regs``
   * - a configuration write and an acquisition
     - refused (E5). A write that meets the start of an acquisition is either performed before it
       or refused, and both are seen.
     - ``zones``, ``regs``, ``start_race``
   * - a CONTROL write of ENABLE = 0 and a running acquisition
     - the acquisition ends and frames already issued leave. Which frame is the last depends on
       the crossing's delay, so it is free.
     - ``regs``
   * - ``smp_frame`` during an acquisition
     - the old one ends and the new one starts in the same cycle, and issued frames of the old one
       still leave
     - ``regs``, ``gap``, ``start_race``
   * - a STATUS write of GAP = 1 in the cycle in which a gap sets GAP
     - the new gap wins and GAP stays 1
     - none, since no run aims at that cycle (``regs`` sets and clears GAP in different cycles)
   * - a write followed at once by a read of the same address
     - the read returns the written value, because the slave takes one transfer at a time
     - ``regs``
   * - a transfer and a main reset
     - ERROR and not performed, or OKAY and performed before the reset took effect
     - ``reset_main``, ``reset_ahb``, ``regs``
   * - an acknowledgement and the main reset state in the same ``hclk`` cycle
     - the acknowledgement wins, so a performed transfer is answered OKAY
     - ``reset_main``
   * - a fabric reset and a transfer between the domains
     - an access not yet performed is dropped and one already performed stays performed, neither
       is answered, and the next transfer is taken in the first address phase after release
     - ``reset_ahb``, ``reset_prefetch``, ``reset_stream``
   * - a main reset and a prefetch or table write
     - the table keeps every word that was answered OKAY
     - ``reset_main``
   * - both resets together
     - each clears its own domain, as for each reset alone
     - ``reset_ahb``

Resets
------

Each domain has its own reset. ``rst_n`` is synchronized into ``clk`` on both edges, so the main
domain enters and leaves reset on ``clk`` edges and ``clk`` must run while ``rst_n`` is low. Its
state is synchronized into ``hclk`` as well. ``ahb_hresetn`` clears the ``hclk`` domain directly.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_n`` alone
     - ``ahb_hresetn`` alone
   * - clears
     - CONTROL, STATUS, ZONE_LEN, WEIGHT and TAP, the acquisition, every frame in flight in the
       feeders and tiles, and the ``clk`` half of the crossing. An acknowledgement already given
       is kept until the request falls.
     - The AHB slave and its half of the crossing. The held address and data and ``ahb_hrdata``
       are not cleared.
   * - keeps
     - The focus table and the delay memory.
     - Everything in the ``clk`` domain.
   * - the other domain sees
     - ERROR (E3) for every transfer whose address phase comes from the second ``hclk`` edge
       after the main domain enters reset to the first ``hclk`` edge after it leaves. The main
       domain enters and leaves reset on the third ``clk`` edge after ``rst_n`` falls or rises.
     - The request falls. An access that was not yet performed is dropped and one already
       performed stays performed. Neither is answered.
   * - minimum low time
     - 3 ``hclk`` plus 6 ``clk`` cycles (110 ns). Both clocks must run.
     - 1 ``hclk`` cycle (low across one rising edge).

After ``rst_n`` rises, ``beam_valid`` stays 0 until the first beam word of a new acquisition. A
transfer that meets a main reset is answered either ERROR, and was not performed, or OKAY, and was
performed before the reset took effect. No transfer is answered OKAY without being performed.
After ``ahb_hresetn`` rises, the slave takes a transfer in the first address phase.

Clock domain crossing
---------------------

The ``hclk`` side holds the address, the write flag and the write data in registers and raises a
request only while its synchronized acknowledgement is 0. The ``clk`` side synchronizes the
request with two flip-flops, performs the access in one cycle (sampling the held address and
data only then), and raises the acknowledgement with the read data and error flag held. It drops
the acknowledgement when the synchronized request falls, and drops an access not yet performed as
soon as the request falls. After its own reset the ``clk`` side accepts a request only once it has
seen the request low. The ``hclk`` side's acknowledgement synchronizer resets to 1, so after a
fabric reset the slave waits for a genuine low acknowledgement before its next request. The main
reset state reaches ``hclk`` through a separate two-flop synchronizer, and an acknowledgement seen
in the same ``hclk`` cycle wins over it.

Tile ports
----------

``nbf_tile`` is placed four times, ``u_tile0`` to ``u_tile3`` for lines 0 to 3. Every signal
pin is on its south edge.

=================  ===  =========  ===========================================================
port               dir  width      description
=================  ===  =========  ===========================================================
``clk``            in   1          main clock
``rst_n``          in   1          reset, active low, sampled on ``clk`` (synchronous)
``win_data``       in   256        window of beat k: channel 4k + j in bits 64j + 63 to 64j,
                                   window sample q (0 to 7) in bits 64j + 8q + 7 to 64j + 8q
``win_valid``      in   1          beat valid
``win_beat``       in   3          beat index k, 0 to 7
``win_start``      in   1          read with beat 0: first frame of an acquisition
``win_offset``     in   12         this line's offset of channel 4k + j in bits 3j + 2 to 3j
``win_enable``     in   4          aperture enable of channel 4k + j in bit j
``cfg_weight``     in   8 LAGS     weight of lag m in bits 8(m - 1) + 7 to 8(m - 1)
``cfg_tap``        in   96         tap t in bits 12t + 11 to 12t
``beam_data``      out  16         beam sample of this line
``beam_valid``     out  1          beam sample valid
``test_mode``      in   1          scan test mode
``scan_en``        in   1          scan shift enable and clock-gate test enable
``scan_in``        in   4          chain inputs
``scan_out``       out  4          chain outputs
=================  ===  =========  ===========================================================

The eight beats of a frame come in eight consecutive cycles with ``win_valid`` = 1 and
``win_beat`` = 0 to 7 in order. Frames can follow back to back or with idle cycles between them.
Each frame gives one beam word, with ``beam_valid`` = 1 exactly 15 + LAGS cycles (19 at LAGS = 4)
after the cycle in which its beat 7 is on the ports. x(c) is window sample ``win_offset`` of
channel c if its enable is 1, else 0, and the beam word follows steps 2 to 5 of Beam output,
with y(k) = 0 before the frame that carries ``win_start``. A product whose lower channel c - m is
below 0 is zero. It is never taken from the previous frame.

A reset discards every frame in flight, and beats that arrive before the first beat 0 after a
reset are ignored. A word whose ``beam_valid`` falls in the cycle in which ``rst_n`` is low still
leaves, and every later one is dropped. ``beam_data`` keeps its value between words and changes
only in a cycle in which ``beam_valid`` is 1 or in the cycle after one in which ``rst_n`` is low. The band-pass history has no reset, so the first frame after a reset must
carry ``win_start``. The top meets both rules. ``cfg_weight`` and ``cfg_tap`` must not change
while a frame is in the tile, which the top ensures by refusing configuration writes while BUSY
is 1.
