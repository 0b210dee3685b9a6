Knifefish-LBS interface
=======================

This document gives what you see at the ports and registers of ``knifefish``
and of its partition ``channel_partition``. Cycle numbers count ``clk``
cycles. Cycle S is the cycle in which ``bx_strobe`` is high, and edge E\ *k*
is the ``clk`` edge that ends cycle S+\ *k*.

Top-level ports
---------------

================================  =====  ============================================================
Port                              Dir    Function
================================  =====  ============================================================
``clk``                           in     Main clock, 120.24 MHz (8.316 ns)
``rst_n``                         in     Main reset, active low, asynchronous assertion
``bx_strobe``                     in     High in the cycle in which the samplers present a crossing
``l1a``                           in     Level-1 accept, sampled only in a cycle with ``bx_strobe`` high
``strip_hit[95:0]``               in     Hit flag of strip *i* in bit *i*
``strip_phase[479:0]``            in     5-bit phase of strip *i* in bits 5\ *i*\ +4 to 5\ *i*
``trig_data[31:0]``               out    Trigger beat
``trig_valid``                    out    High in the three beats of a frame
``trig_first``                    out    High in beat 0 of a frame
``daq_data[15:0]``                out    DAQ word
``daq_valid``                     out    A DAQ word is offered
``daq_last``                      out    The offered word is the last of its event
``daq_ready``                     in     The receiver takes the offered word at the next edge
``hclk``                          in     AHB clock, 50 MHz, asynchronous to ``clk``
``hresetn``                       in     AHB reset, active low
``hsel`` ... ``hready``           in     AHB-Lite slave inputs (``haddr[31:0]``, ``htrans[1:0]``,
                                         ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
                                         ``hmastlock``, ``hwdata[31:0]``)
``hrdata[31:0]``, ``hreadyout``,  out    AHB-Lite slave outputs
``hresp``
``scan_en``, ``test_mode``        in     Scan shift enable, test mode
``scan_in[18:0]``                 in     Scan chain inputs (bits 4\ *p* to 4\ *p*\ +3 for partition *p*,
                                         16 and 17 the top ``clk`` chains, 18 the ``hclk`` chain)
``scan_out[18:0]``                out    Scan chain outputs, numbered as ``scan_in``
================================  =====  ============================================================

Strobe and crossing number
--------------------------

A strobe is accepted when it comes at least three cycles after the
previous accepted strobe. A strobe less than three cycles after it is
ignored and counted in ``BX_ERRORS``, and the strip inputs and ``l1a`` of its
cycle are ignored with it. The first strobe after a main reset is always
accepted. Accepted strobes are numbered from 0 after each main reset, modulo
4096. This is the crossing number. A gap of more than three cycles is
allowed, and a crossing without a strobe gives no frame.

Trigger output
--------------

Each accepted strobe in cycle S gives one frame of 96 bits, in three beats.

=====  ==========  ==================
Beat   Cycle       ``trig_data`` bit *i*
=====  ==========  ==================
0      S+7         strip *i*
1      S+8         strip 32+\ *i*
2      S+9         strip 64+\ *i*
=====  ==========  ==================

``trig_valid`` is high in the three beats and ``trig_first`` in beat 0.
Outside a frame, ``trig_valid``, ``trig_first`` and ``trig_data`` are 0. With
a strobe every third cycle the frames follow each other without a gap.

A strip's bit in the frame of crossing *n* is 1 when one of these holds,
with D the strip's programmed delay:

* crossing *n* - D had a hit on the strip inside the acceptance window
  whose phase plus the offset is below 32;
* crossing *n* - D - 1 had a hit on the strip inside the window whose
  phase plus the offset is 32 or more (the hit is carried into the next
  crossing).

A strip whose MASK is 1 in cycle S+4 of the frame reads as 0 instead (see
Configuration changes for when a write's MASK applies). Then the cluster
cut removes every 1 whose run of adjacent 1s among the 96 strips is wider
than the programmed cut C, so a masked strip ends a run like a strip
without a hit. Strips beyond 0 and 95 read as 0.

A hit that stays in its crossing appears in the last beat 9 cycles after
its strobe cycle, and a carried hit 12 cycles after, plus 3 cycles for each
crossing of delay when strobes come every third cycle.

The acceptance window compares the raw phase, as captured, with the
strip's window: the hit is inside when (phase - ``WIN_START``) mod 32 is at
most ``WIN_WIDTH_M1``. The histogram and the calibration result use the same
raw phase, so a calibrated start can be written to ``WIN_START`` unchanged.

Level-1 readout
---------------

Every frame is stored in the level-1 ring, at slot *n* mod 512 for the
frame of crossing *n*, as a 128-bit word.

===========  ==============================================
Bits         Content
===========  ==============================================
95:0         Frame bits, strip *i* in bit *i*
107:96       Crossing number of the frame
127:108      Number of 1s in the frame for each partition,
             5 bits each, partition 0 in bits 112:108
===========  ==============================================

An ``l1a`` that is high with an accepted strobe of crossing *c* is a
trigger for the frame of crossing *c* - L, with L the programmed
``L1_LATENCY`` (4 to 500), as it stands at the edge that samples the
``l1a``. The latency counts from the frame's crossing number, so a strip's
delay and carry are not compensated. A trigger whose frame was not written
since the last main reset is sent with the not-written flag, and its
payload is not defined. That is the case when fewer than L strobes have been
accepted since the reset, that is *c* < L with *c* counted from the reset
without the modulo. An ``l1a`` in the first crossing after reset is
therefore queued with the not-written flag and crossing number 4096 - L.

Up to 8 events wait in the event FIFO, the one on ``daq_data`` included. A
trigger is counted against the FIFO at the edge that samples its ``l1a``, and
an event leaves the FIFO at the edge that transfers its word 9. When both
happen at one edge, the event has left and the trigger is queued. A trigger
that finds 8 events in the FIFO is dropped and counted in ``DAQ_DROPPED``. It
takes no event number, and the next event queued carries the dropped flag,
however many triggers were dropped before it.

Each event is 10 words on ``daq_data``. A word is transferred at an edge
where ``daq_valid`` and ``daq_ready`` are both high. While ``daq_valid`` is
high and ``daq_ready`` is low, the word and ``daq_last`` hold, and
``daq_valid`` stays high until the word is transferred or a main reset
clears it. Events go out in the order of their triggers. The first event
after a main reset has event number 0.

Word 0 of the event of a trigger whose strobe is in cycle S is offered in
cycle S+6 when a strobe was also accepted in cycle S-6, as with a strobe
every third cycle, and in cycle S+5 otherwise, so never later than S+6 for
any strobe spacing. If the previous event's word 9 is still on
``daq_data`` in that cycle, word 0 is offered instead in the cycle after the
edge that transfers word 9. While ``daq_ready`` is high, the words of an
event and the events already queued follow each other without a gap.

=====  ===========================================================
Word   Content
=====  ===========================================================
0      [15:12] marker 4'hA, [11] not written, [10] dropped before,
       [9:0] event number (events queued since reset, modulo 1024)
1      [11:0] crossing number of the frame (*c* - L mod 4096), [15:12] 0
2-9    Ring word bits 16\ *k*\ +15 to 16\ *k* in word 2+\ *k*
=====  ===========================================================

``daq_last`` is high with word 9. A main reset in the middle of an event
ends it without ``daq_last``, and the next event begins with word 0, whose
marker tells the receiver where it starts.

AHB-Lite slave
--------------

The slave serves word transfers (``hsize`` = 2, ``haddr[1:0]`` = 0). Any
other size or alignment gets an ERROR response. IDLE and BUSY transfers get
a zero-wait OKAY response. ``hburst``, ``hprot`` and ``hmastlock`` are not
used. Each transfer inserts wait states until the ``clk`` side has answered.
The longest data phase is that of a partition read right after another
transfer, because the bridge first waits for the previous handshake to
return to zero. It lasts at most 13 ``hclk`` cycles, the last one with
``hreadyout`` high included, when each signal that crosses the bridge
takes the full 8 ns that the timing constraints allow it. In RTL
simulation, where the crossings take no time, it lasts at most 11 ``hclk``
cycles (10 wait states). An ERROR response is the usual two-cycle one.
``haddr[31:16]`` is not decoded.

The slave takes an address phase in a cycle in which ``hsel``, ``hready`` and
``htrans[1]`` are high. It uses the ``hready`` input as it is given and never
assumes that it follows ``hreadyout``. Transfers are performed one at a time
and in order, and a transfer ends OKAY only after its access has been
performed, so a read always sees every earlier write.

=================  ===============================================
Address            Target
=================  ===============================================
0x0000 - 0x0FFF    Top registers
0x1000 - 0x1FFF    Partition 0 bus, word address ``haddr[11:2]``
0x2000 - 0x2FFF    Partition 1
0x3000 - 0x3FFF    Partition 2
0x4000 - 0x4FFF    Partition 3
0x5000 - 0x5FFF    Write to all four partitions' registers at once
other              ERROR
=================  ===============================================

A read of the broadcast range, or a write to a bin address (partition word
address 0x000 to 0x2FF) in any partition range or the broadcast range, gets
an ERROR. Other writes through these ranges to read-only or unused
partition words are ignored with OKAY. A broadcast write reaches the four
partitions in the same ``clk`` cycle. In the top range, reads of unused
offsets return 0, and writes to them or to a read-only register are
ignored with OKAY.

Top registers
-------------

======  ===============  ====  ===========  ===============================================
Offset  Name             Type  Reset        Fields
======  ===============  ====  ===========  ===============================================
0x000   ``ID``           RO    0x4B464C42   Fixed identifier
0x004   ``HIST_CTRL``    RW    0            [0] RUN, [1] CLEAR (write 1 to start; reads 1
                                            while a clear runs). Every write is also written
                                            to ``HIST_CTRL`` of all four partitions
0x008   ``CAL_CTRL``     RW    0x020        [5:0] WIDTH W (1 to 32), [8] START (write 1;
                                            reads 1 while calibration runs)
0x00C   ``L1_LATENCY``   RW    4            [8:0] L, 4 to 500
0x010   ``DAQ_DROPPED``  RO    0            [15:0] triggers dropped, saturating
0x014   ``BX_ERRORS``    RO    0            [15:0] strobes ignored, saturating
0x018   ``BX_COUNT``     RO    0            [11:0] crossing number of the latest strobe
0x01C   ``EVENT_COUNT``  RO    0            [9:0] events queued since reset, modulo 1024
0x400   ``CAL_RESULT``   RO    0            One word for each channel *ch* = 0 to 95 at
+ 4ch                                       0x400 + 4\ *ch*: [4:0] START, [5] NO_HITS
======  ===============  ====  ===========  ===============================================

A write of WIDTH outside 1 to 32, or of L outside 4 to 500, gets an ERROR
and changes nothing. The top ``HIST_CTRL`` CLEAR bit reads 1 while a clear
runs in any partition, whichever range started it, and for 6 cycles after
it ends. A calibration uses the WIDTH written with START. A write of
``CAL_CTRL`` without START, while calibration runs or not, only changes the
WIDTH that reads back. The saturating counters stop at 0xFFFF.
``BX_COUNT`` reads the crossing number of the latest accepted strobe, and 0
before the first one.

Access rules
------------

The histogram SRAMs are shared by the engines, bin reads, calibration and
clear. The register bus keeps them apart by refusing these with ERROR, and
the refused access changes nothing:

* a bin read while RUN is 1 or a clear runs;
* a write of START while RUN is 1, while a clear runs, or while calibration
  runs;
* a write of ``HIST_CTRL`` with RUN or CLEAR set while calibration runs.

RUN and a running clear here mean those of the top or of any partition. The
rules apply alike to the top ``HIST_CTRL`` and to a write of a partition's
``HIST_CTRL`` through its own range or the broadcast range, because every
one of them reaches the same SRAM ports. A write to a partition's
``HIST_CTRL`` does not change the top ``HIST_CTRL``.

A clear lasts 384 cycles in each partition, in the cycles given under
Histogram. The register bus counts it as running from the partition's
request in cycle *t* to cycle *t*\ +391, which is what the top CLEAR bit
shows and what these rules use. It passes no CLEAR to a partition in that
time, so a CLEAR written through any range during a clear is ignored.
Updates stop during a clear. A write with RUN and CLEAR both set starts the
clear, and counting begins when the clear ends. Calibration first reads
``HIST_STATUS`` of each partition until both halves are idle, then computes
channels 0 to 95 in order. A bin read over AHB during calibration is served
between its reads, and their order is free. A read of ``CAL_RESULT`` during
calibration returns the old or the new value.

A bin read is served through port A while the half is idle. The register
bus never sends a partition a bin read while the half is busy, and a
partition that receives one returns undefined data.

Partition ports
---------------

================================  =====  ====================================================
Port                              Dir    Function
================================  =====  ====================================================
``clk``, ``rst_n``                in     Main clock, synchronized reset from the top
``bx_crossing``                   in     Accepted strobe, registered by the top at E0
``strip_hit[23:0]``               in     Hit flags of the partition's strips
``strip_phase[119:0]``            in     Phases, strip *i* in bits 5\ *i*\ +4 to 5\ *i*
``hit_out[23:0]``                 out    Frame bits after the cluster cut, sampled by the
                                         top at E6
``edge_lo_out[1:0]``              out    Own aligned strips 0 (bit 0) and 1 (bit 1) after the
                                         mask, sampled by the neighbour at E4
``edge_hi_out[1:0]``              out    Own aligned strips 22 (bit 0) and 23 (bit 1) after
                                         the mask, sampled by the neighbour at E4
``edge_lo_in[1:0]``               in     Lower neighbour's strips 22 (bit 0) and 23 (bit 1),
                                         0 in partition 0
``edge_hi_in[1:0]``               in     Upper neighbour's strips 0 (bit 0) and 1 (bit 1),
                                         0 in partition 3
``bus_valid``, ``bus_write``,     in     Bus request, one per cycle
``bus_addr[9:0]``,
``bus_wdata[31:0]``
``bus_rdata[31:0]``,              out    Read response
``bus_rvalid``
``scan_en``, ``test_mode``,       in     Scan controls and chain inputs
``scan_in[3:0]``
``scan_out[3:0]``                 out    Scan chain outputs
================================  =====  ====================================================

Every partition input is captured in a register at the pin, and every
output is driven from a register, except that ``edge_lo_out`` and
``edge_hi_out`` pass the strip mask's AND gate after the tap register. In
a steady configuration ``hit_out`` holds a frame for the three cycles S+6
to S+8 and the edge strips for S+4 to S+6. A MASK write can change them
in the second or third of those cycles, so the top and the neighbours
sample them only at E6 and E4. A write request in cycle *t* stores its
register at the edge that ends cycle *t*\ +1. A read request in cycle *t*
returns the register as it stands in cycle *t*\ +2, so it sees every
earlier write. The data is on ``bus_rdata`` with ``bus_rvalid`` high in
cycle *t*\ +4, in request order. Writes give no response. The bus must
carry no request while ``rst_n`` is low or in the first two cycles after
it rises. The top sends none then.

Partition registers
-------------------

==============  =================  ====  ==========  ===========================================
Word address    Name               Type  Reset       Fields
==============  =================  ====  ==========  ===========================================
0x000 - 0x2FF   ``BIN``            RO    --          Histogram count of strip *s*, phase *b* at
                                                     32\ *s* + *b*
0x300 + s       ``STRIP_CFG``      RW    0x00007C00  [4:0] OFFSET, [9:5] WIN_START,
                                                     [14:10] WIN_WIDTH_M1, [15] MASK,
                                                     [21:16] DELAY
0x318           ``CUT``            RW    0           [1:0] 0 or 3 off, 1 cut C = 1, 2 cut C = 2
0x319           ``RATE_GATE``      RW    10          [4:0] k, gate of 2\ :sup:`k` crossings,
                                                     k at most 20
0x31A           ``HIST_CTRL``      RW    0           [0] RUN, [1] CLEAR (reads 1 while clearing)
0x31B           ``HIST_STATUS``    RO    0           [0] half 0 busy, [1] half 1 busy,
                                                     [2] half 0 overflow, [3] half 1 overflow
0x31C           ``HIST_DROPPED0``  RO    0           Hits of strips 0 to 11 not served,
                                                     saturating at 2\ :sup:`32`-1
0x31D           ``HIST_DROPPED1``  RO    0           The same for strips 12 to 23
0x320 + s       ``RATE``           RO    0           [23:0] raw hits of strip *s* in the last
                                                     complete gate, saturating
==============  =================  ====  ==========  ===========================================

A DELAY above ``DELAY_DEPTH``-1 is stored as ``DELAY_DEPTH``-1, and a
RATE_GATE above 20 as 20. Reads of other addresses return 0, and writes to
them are ignored. A half is busy while RUN is 1 or a clear runs. Fields
outside those listed read 0.

A strip with MASK = 1 is 0 in ``hit_out`` and in the edge strips that the
neighbours receive, so it is 0 in the trigger frame, in the level-1 ring and
in DAQ events, and every cluster cut counts it as not hit. Its histogram
bins, ``RATE`` and the ``HIST_DROPPED`` counts go on counting its raw hits.
Release 1.0 has no MASK: it reads bit 15 as 0 and ignores writes to it.

Histogram
---------

Each half serves 12 strips: half 0 strips 0 to 11, half 1 strips 12 to 23.
At every crossing each hit (``strip_hit`` = 1) of the half's strips is
pending with its raw phase. One pending hit is served each cycle, in
round-robin order from the strip after the last one served. After a main
reset the order starts at the half's first strip, and a clear leaves it as
it is. The hits still pending at the next accepted strobe are dropped and
counted, so a half serves one hit for every cycle between two accepted
strobes. With a strobe every third cycle, each half serves 3 hits a
crossing. The served hit adds 1 to word 32\ *s* + phase.

When an update reads a count with bit 31 set, its own increment is written,
the half stops counting and sets its overflow flag, which only a main reset
or a clear removes. At most the two updates served after it are still
written, and hits dropped at a strobe while they are written may or may
not be counted in ``HIST_DROPPED``. A stopped half neither counts nor drops
hits.

The engines count only while RUN is 1. For a write of the partition's
``HIST_CTRL`` requested in cycle *t* at its bus (see Partition ports):

* With RUN = 1, the crossings whose strobe cycle is *t* or later count.
* With RUN = 0, the crossings whose strobe cycle is *t* or later do not
  count. The hits served up to cycle *t*\ +1 are counted, and the hits
  still pending after it are discarded without being counted as dropped.
* With CLEAR = 1, the clear runs in cycles *t*\ +2 to *t*\ +385. A CLEAR
  requested in cycles *t*\ +1 to *t*\ +384 is ignored, and one in cycle
  *t*\ +385 starts a new clear. Hits pending when the clear starts are
  discarded without being counted as dropped, and the hits of crossings
  during the clear are neither counted nor dropped. With RUN = 1, counting
  resumes with the crossings whose strobe cycle is *t*\ +384 or later.

A clear leaves both ``HIST_DROPPED`` counters as they are, and only a main
reset sets them to 0.

Rate counters
-------------

Each strip's counter adds its raw hits over a gate of 2\ :sup:`k` accepted
crossings. At the end of each gate the count is copied to ``RATE`` and the
counter restarts. Counts saturate at 2\ :sup:`24`-1. Gates are counted
from the main reset. With the accepted crossings numbered from 0 after the
reset, without the modulo, a gate ends with every crossing whose number plus
1 is a multiple of 2\ :sup:`k`. A write of ``RATE_GATE`` does not restart
the count, so the first gate after it runs from the end of the previous gate
to the next end under the new k, and may be shorter or longer than
2\ :sup:`k` crossings. A read of ``RATE`` at the end of a gate returns the
old or the new value.

Configuration changes
---------------------

A register write takes effect at the edge that stores it, at the step of
the pipeline that the field belongs to (below). When a strip's DELAY
changes while hits flow, the hits already in the delay line are read at
the new tap, so up to D crossings of that strip may be lost or repeated. A hit
carried before an OFFSET change still joins the next crossing.

The fields of one ``STRIP_CFG`` write take effect at different steps of
the pipeline. With W the edge that stores the word, OFFSET and the window
apply to the crossings aligned at an E2 edge after W, DELAY to the frames
whose tap is selected at an E3 edge after W, MASK to the frames whose own
and edge strips are captured at an E4 edge after W, and ``CUT`` to the
frames cut at an E5 edge after W. As for OFFSET, a new k of ``RATE_GATE``
applies to the crossings counted at an E2 edge after W. A write stored at
E2 of crossing *n*, for example, leaves crossing *n* with the old OFFSET
and window, and gives frame *n* the new DELAY and MASK. Counted from the
partition's request in cycle *t*, the first frame whose MASK changes is the
first whose strobe cycle is *t*-2 or later. With the strobe of frame *n* in cycle
S, a request in S, S+1 or S+2 changes MASK from frame *n* on, and one in
S+3 from frame *n*\ +1.

The delay line and the carry do not see MASK. Setting it also removes the
hits of that strip that are in the delay line or carried at W, and
clearing it delivers those that came while the strip was masked. With D =
4, MASK set at E4 of the frame of crossing 20 keeps the strip in frame 20
and removes it from frame 21 on, which holds the hits of crossing 17 on.
A main reset clears every MASK, and ``hresetn`` alone leaves them as they
are.

A broadcast write of ``STRIP_CFG`` writes the whole word, OFFSET, window
and DELAY included, into the strip of that number in every partition. Use
it to mask strips whose other fields are equal in all four partitions, and
otherwise write each partition's word with its own fields, read back first.

A change of ``CUT`` applies to the frames cut after the edge that stores
it. A broadcast write of ``CUT`` or ``STRIP_CFG`` reaches every partition in
the same cycle, so no frame is cut with the old value in one partition and
the new value in another. A change of ``L1_LATENCY`` applies to the triggers
sampled after it, and triggers already queued keep their frame. The
bridge delay is not fixed, so the crossing at which an AHB write lands is
known only to within a few crossings. A check of exact frames, counts or
events must keep the inputs quiet around such a write, or leave those
crossings out.

Resets
------

===========  =====================  ================================================
Reset        Minimum length         What it clears
===========  =====================  ================================================
``rst_n``    32 ``clk`` cycles      Every ``clk``-domain register: partitions, top
                                    registers, crossing number, ring fill state,
                                    event FIFO, DAQ output, calibration state and
                                    results. Histogram bins are kept, apart from
                                    a clear or update that the reset meets
                                    (below), and are not defined after power-up
``hresetn``  8 ``hclk`` cycles      The AHB slave and the ``hclk`` side of the
                                    bridge
===========  =====================  ================================================

A main reset stops a histogram clear where it is. The clear may zero up to
three more words after ``rst_n`` falls, and the words that it had not
reached keep their counts. The updates of hits already pending at the reset
may or may not be written. No word takes any other value. The minimum
length counts ``clk`` cycles, so ``clk`` must run while ``rst_n`` is low.

Each reset alone leaves the other domain running. While ``hresetn`` alone is
low, triggers, histograms, rate counters, DAQ events and every register keep
running and keep their values. While ``rst_n`` alone is low, the AHB slave
keeps answering. Both resets together clear both domains, and each must
still meet its own minimum length.

While ``rst_n`` is low, ``trig_valid``, ``trig_first``, ``trig_data``,
``daq_valid``, ``daq_last`` and ``daq_data`` are 0, and every AHB transfer
ends with ERROR. Transfers still get ERROR for a few ``hclk`` cycles after
``rst_n`` rises, until the ``hclk`` side has seen the release. A transfer
whose address phase comes 6 or more ``hclk`` cycles after ``rst_n`` rises is
served, because the release passes the 2-stage ``clk`` synchronizer, one
register and the 2-stage ``hclk`` synchronizer in at most 3 x 8.316 + 3 x 20
= 85 ns. A transfer that starts before the ``hclk`` side has seen the
release gets ERROR and changes nothing.

A strobe that comes 4 or more ``clk`` cycles after ``rst_n`` rises is
accepted, and the first one is crossing 0 with its strips and its ``l1a``.
The release takes 2 cycles through the synchronizer and one more through
the partition reset register. A strobe sampled at one of the first three
``clk`` edges after ``rst_n`` rises is ignored, and it is not counted in
``BX_ERRORS``.

While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is OKAY and no
transfer is accepted. A transfer whose address phase comes in the first
``hclk`` cycle after ``hresetn`` rises is accepted: its data phase is held
with ``hreadyout`` low until the slave is out of reset, and it is then
performed.

A transfer in flight when either reset asserts is performed whole or not at
all. A read may then end OKAY with data read before the reset. The outcomes,
in order of the step that the transfer has reached:

=====================================  =============================================
Transfer meets                         Outcome
=====================================  =============================================
``rst_n`` before the ``clk`` side      ERROR, access not performed
takes the request
``rst_n`` after the ``clk`` side took  ERROR, or OKAY if ``ack`` was raised before
the request                            the reset. The access was performed whole or
                                       not at all
``rst_n`` after the ``hclk`` side saw  OKAY, read data from before the reset
``ack``
``hresetn`` at any step                The transfer ends with ``hreadyout`` high and
                                       OKAY, the reset values, and ``hrdata`` is not
                                       defined. The ``clk`` side performs an access
                                       that it has taken whole, and never takes a
                                       request whose fields are changing
Both resets                            As ``hresetn``
=====================================  =============================================

After any of these a written register holds its old or its new value, never
another one.
