Knifefish-LBS specification
===========================

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It
takes 96 RPC strips, each of which gives a hit flag and a 5-bit phase in
every bunch crossing. It aligns the hits in time, removes wide clusters and
sends the aligned hits to the trigger serializer as three 32-bit beats per
crossing. It also keeps a phase histogram and a hit rate for every strip,
finds the best phase window of every strip, and buffers 512 crossings for
level-1 readout over a 16-bit DAQ link. You configure and read it over a
32-bit AHB-Lite slave.

The design is built in IHP SG13G2 and runs at 120.24 MHz, which is three
main-clock cycles per bunch crossing (40.08 MHz). It is one channel
partition, hardened once and placed four times, plus top logic, in about
74,000 cells and 12 SRAMs.

What you see at the ports and registers, cycle by cycle, is given in the
Knifefish-LBS interface document. This specification gives the design
behind it: the data flow, the pipeline, the memories, the clocks, the
budgets and the floorplan.

Data flow
---------

The 96 strips enter the four partitions, 24 strips each, on their outer
edges. In every partition the same pipeline runs for all 24 strips:

1. The channel aligner adds the strip's phase offset, tests the acceptance
   window, moves a hit whose phase plus offset reaches 32 into the next
   crossing, and delays the result by a whole number of crossings.
   A strip whose ``MASK`` is set reads as not hit from this point on.
2. The cluster cut removes every hit that belongs to a run of adjacent hit
   strips wider than the programmed cut. It reads two edge strips from each
   neighbouring partition, so the result is the same as a flat 96-strip cut.
3. The 24 cut bits leave the partition on ``hit_out`` to the top.

In parallel, the raw phase of every hit goes to one of the partition's two
histogram engines, and its raw hit flag goes to the rate counters.

At the top, the trigger output sends the 96-bit frame as three beats on
``trig_data``, and the level-1 ring stores every frame. A level-1 accept
(``l1a``) copies the frame of an earlier crossing into the event FIFO, from
which the DAQ readout sends it as a 10-word event. The calibration engine
reads the histograms and finds, for each strip, the phase window with the
most hits. The AHB slave reaches all registers through a bridge to the main
clock and the register bus.

Levels, clocks and modes
------------------------

================  =======================  ==================================================
Item              Name                     Notes
================  =======================  ==================================================
Top level         ``knifefish``            Top logic and four partition instances
Partition level   ``channel_partition``    24 strips, hardened once, placed four times
Instances         ``u_partition0`` to      ``u_partition``\ *p* serves strips 24\ *p* to
                  ``u_partition3``         24\ *p*\ +23
Main clock        ``clk``                  8.316 ns, the only clock inside a partition
AHB clock         ``hclk``                 20 ns, asynchronous to ``clk``, top only
Functional mode   ``func``                 Both clocks at their own period, ``scan_en`` = 0,
                                           ``test_mode`` = 0
Shift mode        ``shift``                ``test_mode`` = 1, ``scan_en`` timed as an input
                                           (shift and capture), both clocks at
                                           40 ns (25 MHz)
Main reset        ``rst_n``                Active low, asserted asynchronously, released
                                           through a 2-stage synchronizer on ``clk``
AHB reset         ``hresetn``              Active low, released through a 2-stage
                                           synchronizer on ``hclk``
================  =======================  ==================================================

The bunch clock is not a clock in the design. ``bx_strobe`` is an input
synchronous to ``clk`` that is high in one cycle of every three, in the cycle
in which the samplers present a new crossing. Every unit counts crossings
from the accepted strobes. A strobe less than three cycles after the last
accepted one is ignored and counted, and a missing strobe gives no frame.
``l1a`` belongs to the crossing of the strobe that it accompanies. It is
sampled only in an accepted strobe cycle, so a source may hold it for all
three cycles of a crossing and still gives one trigger, while a pulse in
another cycle of the crossing is not seen.
The SDC names the clocks ``clk`` and ``hclk`` in both modes.

The sizing parameter is ``DELAY_DEPTH``, the number of stages in each
strip's delay line. It may be set from 16 to 48 and is 48, fixed once from
the first synthesis to bring the partition nearest 16,000 cells. The top
instantiates the partition without overriding it. It sets the alignment
range, not the throughput.

Pipeline and latency
--------------------

Edge E\ *k* is the ``clk`` edge that ends cycle S+\ *k*, where S is the
strobe cycle. The top registers ``bx_strobe`` at E0 and sends it to the
partitions as ``bx_crossing``.

======  =========  ===============================================================
Edge    Level      Step
======  =========  ===============================================================
E0      partition  Strip hit and phase captured in the input registers (every
                   cycle). The top registers ``bx_strobe`` as ``bx_crossing``
E1      partition  Second input stage, ``bx_crossing`` registered
E2      partition  Aligner: phase plus offset (the carry selects the next crossing),
                   acceptance window on the raw phase, raw phase to the histogram
E3      partition  Delay-line tap selected and registered, edge strips launched
                   on ``edge_lo_out`` and ``edge_hi_out`` through the strip mask
E4      partition  Neighbour edge strips captured, own hits registered again
                   through the strip mask
E5      partition  Cluster cut result in the output registers (``hit_out``)
E6      top        Beat 0 (strips 0 to 31) on ``trig_data`` straight from
                   ``hit_out``. The 96-bit frame register loads for beats 1 and 2
                   and for the level-1 ring
E7      top        Beat 1 on ``trig_data``
E8      top        Beat 2 on ``trig_data``
======  =========  ===============================================================

Latency is counted from the strobe cycle in which the sampler presents a hit
to the cycle in which the last beat of the frame that carries it is on
``trig_data``. The rule is:

* A hit that stays in its own crossing takes 9 cycles (beat 2 is on
  ``trig_data`` in cycle S+9).
* A hit that the offset carries into the next crossing joins that crossing
  at E2 and takes 12 cycles.
* Both add 3 cycles for every crossing of programmed delay D when strobes
  come every third cycle.

A carried hit therefore sits exactly at the latency limit of 12
cycles plus the delay. There are no spare cycles, so a stage added for
timing anywhere on this path must be taken out elsewhere on the same path.

Example: with offset 20 and raw phase 15 the sum is 35, so the hit is
carried. At D = 0 its last beat is on ``trig_data`` 12 cycles after its
strobe cycle. At D = 47 (``DELAY_DEPTH`` = 48) it is 12 + 3 x 47 = 153
cycles. With raw phase 11 the sum is 31, the hit stays, and it takes 9
cycles at D = 0.

Partition units
---------------

=======================  ===================================================  ===========================
Unit                     Function                                             Size driver
=======================  ===================================================  ===========================
``channel_aligner``      Per strip: 5-bit offset added modulo 32 with carry   Delay line of
                         to the next crossing, circular acceptance window     ``DELAY_DEPTH`` stages per
                         on the raw phase (start, width 1 to 32), whole-      strip, shifted once per
                         crossing delay D of 0 to ``DELAY_DEPTH``-1           crossing behind a clock gate
``cluster_cut``          Removes every hit in a run of adjacent hits wider    Reads five strips
                         than the cut C (1 or 2, or off)
``histogram_engine`` x2  12 strips each, one update per cycle, 3 per          One two-port SRAM each
                         crossing, round-robin over pending hits
``rate_counters``        24-bit raw-hit count per strip over a gate of        48 registers of 24 bits
                         2\ :sup:`k` crossings, copied at the gate's end
``partition_registers``  Configuration, strip masks and status on the
                         partition bus
=======================  ===================================================  ===========================

Channel aligner
~~~~~~~~~~~~~~~

The window compares the raw phase, as captured, with the strip's window, so
the histogram, the calibration result and the window all refer to the same
phase. A calibrated start can be written to ``WIN_START`` unchanged. The
offset only decides whether the hit is carried into the next crossing.

Example: with offset 8, hits at raw phases 10 to 13 and a calibration width
of 4, calibration returns start 10. The window start 10 with
``WIN_WIDTH_M1`` = 3 then accepts raw phases 10 to 13 and rejects 9 and 14.
The aligned phases 18 to 21 stay below 32, so none of these hits is carried.

The delay line holds the aligned bit of each of the last ``DELAY_DEPTH``
crossings, and the tap selects the bit D crossings back. A change of D
takes effect at the next tap selection, so hits already in the line are read
at the new tap.

Cluster cut
~~~~~~~~~~~

For C = 1 a hit survives only if neither neighbour is hit. For C = 2 a hit
survives unless it has hits on both sides, or two hits in a row on one side.
Strip *i* therefore reads strips *i*\ -2 to *i*\ +2. Each partition sends its own
aligned strips 0, 1, 22 and 23 at E3 and receives the neighbours' two
nearest strips at E4, so the cut sees the whole 96-strip frame. Partition 0's
``edge_lo_in`` and partition 3's ``edge_hi_in`` are tied low, so strips
beyond 0 and 95 read as not hit. Each partition applies its own ``CUT`` to
its own strips.

==========================  =====  =================================================
Hit strips                  Cut    Result
==========================  =====  =================================================
22, 23, 24                  2      All removed (a run of 3 across partitions 0 and 1)
23, 24                      2      Both kept
23, 24                      1      Both removed
46, 47, 48                  2      All removed (partitions 1 and 2)
0, 1                        2      Both kept (strip -1 reads as not hit)
93, 94, 95                  2      All removed
94, 95                      1      Both removed
23, 24, partition 0 off,    --     Strip 23 kept, strip 24 removed
partition 1 at C = 1
==========================  =====  =================================================

Strip mask
~~~~~~~~~~

``MASK`` (``STRIP_CFG`` bit 15) takes a noisy strip out of the trigger and
leaves it visible in the histograms and rates. The mask is an AND gate on
the tap register's output, between E3 and E4. A masked strip's aligned bit
reads 0 at the partition's own cut register and on ``edge_lo_out`` or
``edge_hi_out``, so the strip is 0 in its ``hit_out`` bit, in the trigger
frame, in the level-1 ring and in DAQ events, and both its own partition's
cut and the neighbour's cut count it as not hit. The histogram engines and
the rate counters take the raw hits from the second input stage, ahead of
the aligner, so the strip's bins, ``RATE``, ``HIST_DROPPED`` and its
calibration result are the same as without the mask.

The mask acts on frames, not on hits. The delay line and the carry ignore
it, and every frame is cut with the ``MASK`` value held in the cycle between
its E3 and E4 edges. When ``MASK`` is stored at edge W, the first frame that
it changes is the first whose E4 edge comes after W. Setting ``MASK``
therefore also removes the hits that were already in the delay line or had
been carried, and clearing it delivers the hits that came while the strip
was masked, as long as their frames are cut after W. The gate adds no
register, so the latency stays at 12 cycles plus the programmed delay.

Example, with strip 7 hit in every crossing at a raw phase that stays in
its crossing, D = 4 and a strobe every third cycle:

=========================================  =============================================
``MASK`` write of strip 7                  Frames with strip 7
=========================================  =============================================
Set, stored at E4 of the frame of          Up to crossing 20. Frame 21, which holds the
crossing 20                                hit of crossing 17, is the first without it
Set, stored at E3 of the frame of          The same: frame 21 is cut with the new value
crossing 21
Cleared, stored at E4 of the frame of      From crossing 31, which holds the hit of
crossing 30                                crossing 27, made while the strip was masked
=========================================  =============================================

A hit of crossing 16 that the offset carries into crossing 17 is in frame
21, so it is removed by either of the first two writes.

A broadcast write of ``STRIP_CFG`` stores ``MASK`` in all four partitions at
the same edge, so strips *s*, *s*\ +24, *s*\ +48 and *s*\ +72 change in the
same frame. A main reset clears every ``MASK``. The mask flip-flops are on
the scan chains like the other configuration registers, so the tester must
give a main reset after a scan test.

Release 1.0 has no mask: it reads ``STRIP_CFG`` bit 15 as 0 and ignores
writes to it.

Histogram engine
~~~~~~~~~~~~~~~~

Each partition has two engines, one per half of its strips. Each owns one
two-port SRAM at address {strip[3:0], phase[4:0]}, so 384 of its 512 words
are used. Port A reads at edge *k*, and port B writes the incremented count at
edge *k*\ +1 to the address read at *k*. The loop is one cycle at the SRAM
pins.

At every crossing each raw hit of the half's strips becomes pending. One
pending hit is served each cycle, in round-robin order from the strip after
the last one served, starting at the half's first strip after reset. Hits
still pending at the next accepted strobe are dropped and counted. With a
strobe every third cycle each half serves 3 hits per crossing, so a partition
makes 6 updates per crossing. A longer gap between strobes gives one more
service cycle per extra cycle.

The same-bin bypass covers two updates of one word in consecutive cycles.
The engine registers the old value R used by each update, with a valid bit.
When the next update has the same address, its new value is R+2, computed
from the register, and port A does not read in that cycle, so a read never
meets a write of the same word. The valid bit is cleared by a clear, when
the half stops or RUN goes to 0, and by reset.

For example, if strips 3, 4 and 5 of half 0 are hit in one crossing with
strip 5 at phase 17, and only strip 5 at phase 17 in the next, then strip 5
is served in the last cycle of the first crossing and in the first cycle of
the next, both on word 177. The word then holds 2 more.

Counts never wrap, so there is no saturation logic on the loop. When an
update reads a count with bit 31 set, its increment is still written, the
half stops counting and it raises a sticky overflow flag. At most the two
updates after it are still written before the half stops, far below
2\ :sup:`32`. Hits dropped at a strobe while those updates are written may
or may not be counted in ``HIST_DROPPED``. A stopped half neither counts
nor drops hits.

A clear writes zeros to all 384 words through port B in 384 cycles while
updates stop. It also clears the overflow flags and the bypass valid bit,
but not the ``HIST_DROPPED`` counters, which only a main reset clears. Run
and clear are global controls held at the top and written to every
partition.

The loop is the hardest path of the design. Its budget and layout are given
under `Histogram loop`_.

Rate counters
~~~~~~~~~~~~~

Each strip's counter adds its raw hits over a gate of 2\ :sup:`k` accepted
crossings, with k from 0 to 20. At the end of the gate the counts go to the
``RATE`` holding registers and the counters restart. Gates are aligned to
the crossings counted since reset, so a write of ``RATE_GATE`` does not
restart the gate, and the first gate after it can be longer or shorter than
2\ :sup:`k`. Even that gate spans fewer than 2\ :sup:`21` crossings, so a
21-bit count is enough and the 24-bit saturation is never reached.

Top units
---------

======================  =================================================================
Unit                    Function
======================  =================================================================
``ahb_slave``           32-bit AHB-Lite slave on ``hclk``. Word transfers only, wait
                        states until the ``clk`` side answers
``ahb_bridge``          4-phase request and acknowledge between ``hclk`` and ``clk``,
                        with address, write data and read data held while the request
                        is up
``register_bus``        Top registers, partition buses, broadcast writes, bin reads and
                        the access rules
``calibration_engine``  Best window of width W for each of the 96 channels, results in
                        a 96 x 6-bit table
``trigger_output``      96-bit frame to three 32-bit beats with ``trig_valid`` and
                        ``trig_first``
``l1_ring``             Four single-port SRAMs as one 128-bit word per crossing,
                        512 crossings deep
``daq_readout``         Level-1 latency, 8-event FIFO and the 16-bit valid/ready output
======================  =================================================================

Calibration engine
~~~~~~~~~~~~~~~~~~

For each channel the engine finds the circular window of W bins (1 to 32)
with the most hits, with ties going to the lowest start. The sum for start
*s* covers bins *s* to *s*\ +W-1 modulo 32. The engine forms the first sum,
then slides it one bin at a time by adding bin *s*\ +W and subtracting bin
*s*, in a 37-bit register (32 bins of 32 bits). A channel whose 32 bins are
all zero gets start 0 and the no-hits flag. Results are a 96 x 6-bit table
(start and no-hits flag) read over AHB.

====================================  ===  ====================
Bins with hits                        W    Result
====================================  ===  ====================
5 hits at phase 5, 5 hits at 20       1    start 5 (tie, lowest)
1 hit each at 30, 31, 0, 1            4    start 30 (wraps)
1 hit each at 30, 31, 0, 1            2    start 0 (tie of 30, 31 and 0)
none                                  4    start 0, no hits
any                                   32   start 0 (every sum is equal)
raw phases 10 to 13, offset 8         4    start 10
====================================  ===  ====================

Calibration starts only after every partition reports both engines idle,
and it reads the bins over the partition buses in channel order.

Level-1 ring and DAQ readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame is written as one 128-bit word into slot *n* mod 512 for the
frame of crossing *n*: the 96 frame bits, the 12-bit crossing number and four
5-bit partition hit counts. The four single-port SRAMs share one address.
Of the three cycles of a crossing, the first after the frame register loads
is the write slot and the other two are read slots, so a read never meets a
write.

The latency L counts crossings from the frame's crossing number to the
crossing of the ``l1a``. A strip's delay and carry are not compensated, so a
trigger at crossing *c* returns the frame of crossing *c*-L whatever the
strips' delays. This is what makes a frame with mixed delays readable.

Example: strip 5 has D = 0 and a hit at crossing 200, strip 40 has D = 10 and
a hit at crossing 190. Both hits are in the frame of crossing 200. An
``l1a`` at crossing 300 with L = 100 returns that frame with bits 5 and 40
set and crossing number 200 in word 1. A hit of strip 40 at crossing 200
appears in the frame of crossing 210 and is not in this event.

L runs from 4 to 500. The word of crossing *n* is written at E7 of its own
crossing. An ``l1a`` is registered at E0 of crossing *n*\ +L and read in the
next read slot, which comes after that write for every L of 2 or more, so
the minimum of 4 leaves two crossings of margin. At L = 500 the slot is
rewritten 12 crossings (36 cycles) after its trigger. An event takes at
least 10 cycles on ``daq_data``, so if the ring were read only when an
event's turn came, the sixth of eight back-to-back events would find its
slot rewritten. The word is therefore copied into the FIFO in the first read
slot after the trigger, and the FIFO holds data, never slot numbers.

The FIFO holds 8 events. A trigger that finds 8 events in it is dropped,
counted in ``DAQ_DROPPED``, and the next event that is queued carries the
dropped flag. An event leaves the FIFO when its last word is transferred.
The fill counter, cleared by reset and saturating at 512, tells which slots
have been written since reset. A trigger whose frame was not written since
reset is queued with the not-written flag.

Example: at L = 4 the triggers at crossings 0 to 3 after reset are queued
with the not-written flag and carry crossing numbers 4092 to 4095. The
trigger at crossing 4 returns the frame of crossing 0. With ``daq_ready``
held low, nine triggers give eight queued events and one drop. The first
event queued after the FIFO drains has event number 8 and the dropped flag.

Events go out as 2 header words (word 0 with the marker 4'hA) and 8 payload
words, with ``daq_last`` on the last. A main reset in the middle of an event
cuts it short without ``daq_last``, and the marker in word 0 of the next
event tells the receiver where that event starts.

AHB slave, bridge and register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge is the only crossing between ``hclk`` and ``clk``. The ``hclk``
side raises ``req`` with the address, write flag and write data in hold
registers. The ``clk`` side captures those fields in the cycle in which it
sees ``req`` rise, having seen it low since its own reset. It performs the
access once, loads the read data and error flag into hold registers and
raises ``ack``. The ``hclk`` side drops ``req`` on ``ack``, and the ``clk``
side drops ``ack`` when it sees ``req`` low. Every ``clk``-side access ends
within 12 ``clk`` cycles.

Only ``req``, ``ack`` and the two state machines are reset. The hold
registers and the synchronizer stages have no reset, so a reset of one side
never changes a field while the other side samples it. The ``hclk`` side also
sees a synchronized copy of the main reset, and ends every transfer with
ERROR while the main domain is in reset. After its own reset the ``hclk``
side starts no request until it has seen its synchronized ``ack`` low.

The AHB address phase is taken in registers reset directly by ``hresetn``,
not by the synchronized reset. A transfer whose address phase comes in the
first ``hclk`` cycle after ``hresetn`` rises is then held with ``hreadyout``
low until the internal reset ends, and performed. The slave takes an address
phase only when ``hready`` is high, and never assumes that ``hready``
follows its own ``hreadyout``.

The register bus keeps the histogram SRAM ports apart. It refuses with
ERROR a bin read or a calibration start while a histogram runs or clears,
and a write that sets run or clear while calibration is busy. It applies
these rules to writes of a partition's ``HIST_CTRL`` through the partition
and broadcast ranges as well as to the top ``HIST_CTRL``, because each of
them reaches the same SRAM ports. It counts each partition's clear as
running for 392 cycles from the partition's request, the 384 cycles of the
clear plus the partition bus latency on both sides, so that its count never
ends first. It passes no CLEAR to a partition while it counts, and the top
CLEAR bit reads 1 while any of the four counts runs.

Memories
--------

=====================  =====================================  =====  =========================================
Wrapper                Macro                                  Count  Use
=====================  =====================================  =====  =========================================
``sram_2p_512x32``     ``RM_IHPSG13_2P_512x32_c2_bm_bist``    8      One per histogram half
``sram_1p_512x32``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``    4      Level-1 ring, one 32-bit slice each
=====================  =====================================  =====  =========================================

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and hold the BIST inputs off.
The two-port wrapper asserts that the two ports never address one word on
one edge, because the macro has no conflict handling and the behavioural
model does not show a conflict.

Every port of a histogram SRAM has one owner at a time:

===============================  =====================  =================
Requester                        Port A (read)          Port B (write)
===============================  =====================  =================
Engine update, RUN = 1           Read at edge *k*       Write at *k*\ +1
Engine bypass cycle              No read                Write R+2
Clear                            Idle                   384 writes of 0
Bin read over AHB                While the half idles   --
Calibration read                 While the half idles   --
===============================  =====================  =================

A bin read and a calibration read can both be pending while the half is
idle. The register bus serves the AHB read between two calibration reads,
and their order is free. The level-1 ring SRAMs are used only by the ring,
in the write and read slots given above.

Clock gates are behind ``clock_gate`` (``sg13g2_slgcp_1``, with its test
enable from ``scan_en``), and synchronizers behind ``sync_2ff``.

Resets
------

A main reset clears every partition, the top registers, the crossing number,
the ring fill counter and pointers, the event FIFO, the DAQ output and the
calibration state and results. Histogram bins are kept, as below. An AHB reset clears
only the AHB slave and the ``hclk`` side of the bridge, and the main domain
runs on. Partitions get the synchronized main reset from a top register and
time it as a synchronous input. In ``test_mode`` the synchronizer outputs are
bypassed so that the tester drives the resets.

The histogram SRAMs allow no input change inside their setup and hold
windows, and ``rst_n`` can fall at any moment. So that their inputs change
only at ``clk`` edges, each partition passes the main reset through a
2-stage synchronizer (``u_sync_reset``) to the registers whose outputs
reach a histogram SRAM pin, as a synchronous reset: the engines' pending
flags, service pointer, write valid flag, clear flag and overflow flag, and
the partition registers' request valid and write flags and ``RUN``. The
registers that these sample have no reset, so that a main reset never
changes their inputs between edges either: the phases held for a crossing,
the write address, the bypass select and the old count, the request's
address and data, the strip capture and second-stage registers and the
crossing flag, and at the top the partition bus's write flag, address and
data. The synchronized reset asserts at the second or third rising edge
after ``rst_n`` falls and ends two edges after the partition's reset ends.
A partition therefore takes a bus request only from the third cycle after
its ``rst_n`` rises, and the top's first request reaches it in the fourth
at the earliest, since the bridge's ``clk`` side first passes its sync and
idle states. A clear that a main
reset meets therefore zeroes up to three more words and stops, and the
words that it had not reached keep their counts. The updates of hits that
were pending at the reset may or may not be written, and no word takes any
other value. The synchronizer is not bypassed in ``test_mode``. Its
registers need ``clk`` to run, as does every minimum reset length below.

The level-1 ring's SRAMs are not protected this way, and a main reset can
leave any ring word undefined. No event carries such a word as a written
frame. The crossing number and the fill counter restart at the reset, so a
trigger at crossing *c* without the not-written flag reads the frame of
crossing *c* - L, which the ring wrote after the reset ended.

The minimum lengths are set by what each reset must clear:

* ``rst_n``: 32 ``clk`` cycles. The ``hclk`` side must see the main reset
  through its synchronizer (3 ``hclk`` cycles, 7.2 ``clk`` cycles) after the
  ``clk`` synchronizer and the partition reset register (3 cycles). A
  request that the ``clk`` side has taken may need 12 more cycles to end.
  That is 22.2 cycles, and 32 leaves about 10 cycles of margin.
* ``hresetn``: 8 ``hclk`` cycles (160 ns). A ``clk``-side access already
  taken runs to the end (12 x 8.316 = 99.8 ns) and its ``ack`` must pass the
  2-stage synchronizer (40 ns) before the ``hclk`` side may start again.
  That is 139.8 ns.

The outcome of a transfer that meets a reset is given in the Knifefish-LBS
interface, Resets.

Clocking
--------

A scripted H-tree (``flow/knifefish/htree.tcl``) carries ``clk`` from the
west port to one tap buffer per partition. The script finds the four
partition clock pins in the placed top, takes the centre midway between
them and places every buffer at a planned point, so the whole tree follows
from the outline. At the 1,064 um partition outline the points are these:

* The partition clock pin is at the middle of the inner-edge pin zone, at
  x = 1,064 - 10 - 170 / 2 = 969 in the partition frame. In the die the
  pins are at x = 10 + 969 = 979 and 1,114 + 969 = 2,083, on the
  partitions' inner edges at y = 1,729 and 1,089.
* The centre is at ((979 + 2,083) / 2, (1,729 + 1,089) / 2) = (1,531,
  1,409), on the die's midline.
* The ``clk`` port is at (0, 1,684) on Metal5, in the upper spine channel
  midway between the keep-out's top edge at 1,639 and the north partitions
  at 1,729.

==========  ==============================  ===========  =========  ===========================================
Segment     From and to (um)                Length (um)  Layer      Driving buffers
==========  ==============================  ===========  =========  ===========================================
Feed        (0, 1,684) to (1,531, 1,684)    1,531        Metal5     ``htree_port`` 2 um inside the core's west
                                                                    edge, ``htree_feed_1`` and ``htree_feed_2``
                                                                    at x = 510 and 1,021, ``sg13g2_buf_16``
Drop        (1,531, 1,684) to the centre    275          TopMetal1  ``htree_corner``, ``sg13g2_buf_16``
Bar         Centre to x = 979 and 2,083     552 each     Metal5     ``htree_centre``, ``sg13g2_buf_16``
Arms        From the bar up to y = 1,729    320 each     TopMetal1  ``htree_arm_west`` and ``htree_arm_east``,
            and down to y = 1,089                                   ``sg13g2_buf_16``
Tap nets    Tap buffer to the clock pin     10           Signal     ``htree_tap_0`` to ``htree_tap_3``,
                                                         layers     ``sg13g2_buf_8``
==========  ==============================  ===========  =========  ===========================================

The feed is cut into ceil(1,531 / 600) = 3 segments of about 510 um, at
most ``HTREE_SEGMENT_UM`` = 600 um each. Every branch from the centre is
552 + 320 = 872 um with one ``sg13g2_buf_16`` and one ``sg13g2_buf_8``, so
the four taps match by construction. Each tap buffer stands
``HTREE_TAP_INSET_UM`` = 10 um inside the spine from its pin, a row clear
of the partition's halo, and its net reaches the pin on the signal layers.
From the port to a partition pin the edge passes seven buffers and about
2,680 um of wire.

The trunk, which is every net from the port to the arm buffers, has a
non-default rule of twice the width and twice the spacing, which gives
0.4 um and 0.42 um on Metal5 and 3.28 um and 3.28 um on TopMetal1. It is routed alone on
those two layers before the other nets, and its buffers and nets are kept
from timing repair.

The west arms run at x = 979 and the keep-out's east edge is at
2,188 / 4 + 670 / 2 = 882, so the arms, and the west end of the bar, pass
97 um clear of it. The feed runs 45 um above it. The script stops the build
if a change of outline brings the arms within ``HTREE_KEEPOUT_CLEARANCE_UM``
= 90 um of the keep-out.

The top's own registers and SRAMs hang from the centre buffer through a
line of ``sg13g2_buf_4`` (``TOP_DELAY_STAGES`` = 4 to start), which
``flow/knifefish/post_cts.tcl`` trims a stage at a time until the top
registers' mean arrival matches the partitions'. The partitions' mean is
taken as the tap arrival plus the partition's insertion from its slow
Liberty view. The tree builder makes the top's trees below the line.

The tap arrivals below are from run T6, as rebuilt by release 1.0,
``make signoff`` from an empty build at commit f73c6bf.
They are late arrivals at the partition clock pins from the ``clk`` port,
with the 5% late derate, measured by ``make target-clock-taps`` on the
routed top with sign-off's extraction.

=========  ============================  ============================  ===========  ==========================
Corner     Run T6, partitions 0 and 2    Run T6, partitions 1 and 3    Spread       Assumed by the partition
                                                                                    constraints
=========  ============================  ============================  ===========  ==========================
Slow       1.138 and 1.139 ns            1.142 and 1.143 ns            5 ps         1.25 ns
Typical    0.734 ns                      0.737 and 0.738 ns            4 ps         0.85 ns
Fast       0.508 ns                      0.511 ns                      3 ps         0.65 ns
=========  ============================  ============================  ===========  ==========================

In run T5 the edge left the centre buffer 0.78 ns after the port at the
slow corner, against the first estimate of 0.8 ns for the feed, and each
branch took about 0.30 ns.

==========================================  =====================  ==============================  ==============================
Budget                                      Target                 First estimate, slow corner     Run T6
==========================================  =====================  ==============================  ==============================
Insertion to any flip-flop or SRAM          5.1 ns                 Feed 0.8, H 0.4, partition      2.898 ns, latest sink, flat
                                                                   tree 1.8 ns, 3.0 ns mean        timing at the slow corner
Tap spread                                  100 ps                 Matched branches of 872 um      5 ps at the slow corner, 3 ps
                                                                                                   at the fast corner
Port registers from the mean arrival        300 ps (500 ps with                                    209 ps at the top, 225 ps in
                                            an SRAM on the path)                                   the partition
Skew over all sinks                         0.8 ns                                                 0.763 ns, flat timing at the
                                                                                                   slow corner
SRAM read clocks                            0.4 ns ahead           About 2.6 ns                    0.642 ns ahead of ``B_CLK`` at
                                                                                                   the histogram SRAMs, slow corner
==========================================  =====================  ==============================  ==============================

Every chip port budget counts from the mean clock arrival at the registers,
as the specification's limits define it, not from the edge at the ``clk``
port. The trigger outputs therefore have 8.316 - 0.25 - 4.2 = 3.87 ns from
the edge at their own registers for clock-to-output, the port buffer, the
wire and OCV, about 1 ns of which is used. The registers on port paths must
arrive within 300 ps of the mean (500 ps with an SRAM on the path), so the
trigger and DAQ output registers are clocked with the rest of the top's
logic and take no branch of their own. An early branch for the trigger
registers would only move them out of that window.

Every SRAM read clock is clocked about 0.4 ns ahead of its own logic, and
the histogram write clock ``B_CLK`` with the logic. This gives the read
paths and the histogram loop that margin, and it pays most of the SRAM input
hold on the read ports, which is 0.85 to 1.03 ns at the slow corner and 0.34
to 0.40 ns at the fast corner. The write port's address and control pay
their hold with buffers.

The ring SRAMs are the earliest sinks of the chip and the partitions'
``B_CLK`` pins and overflow flags the latest, about 0.27 ns after the
partition registers' mean. So the top's repair after routing holds each
ring SRAM's lead to at most 0.3 ns over the top registers' mean, with one
more buffer or delay cell at its ``A_CLK`` where the routed tree gives more.
The ring read paths have over 1 ns of setup to spare, and hold repair pays
the rest of the read port's input hold.

``hclk`` has its own tree from the west port to the AHB slave and the
``hclk`` side of the bridge, in the spine west of the keep-out.

The H-tree trunk, and every top clock net with pins on both sides of an SRAM
row, are routed on Metal5 and TopMetal1 ahead of the other nets, and those
routes are kept. The other clock nets take the signal layers. A clock net
whose global route runs more than twice its pins' half perimeter, and 300 um
more, is routed again alone on Metal5 and TopMetal1, and takes that route
where it is at least a quarter shorter. The router can otherwise take a
tree net round a partition when the channel along its pins is full, and the
leaf at its far end then arrives late enough to break the skew limit. The flow
scales the platform's wire capacitance at the top by 1.8 at the slow corner
and 1.4 at the fast corner, because the top's long nets round the SRAM block
extract at about 1.6 times the estimate, and repairs made on the estimate
alone missed setup by 2.27 ns.

Timing budgets
--------------

Uncertainty is 250 ps for setup and 50 ps for hold, with 5% OCV, in both
modes. Crossings between ``clk`` and ``hclk`` are bounded by
``set_max_delay -ignore_clock_latency`` of 8 ns with ``set_false_path
-hold``, because every crossing goes through the bridge's hold registers
and synchronizers.

Chip ports
~~~~~~~~~~

===================================  =========  =====  ==================  ===================
Ports                                Direction  Side   Budget (max)        Clock
===================================  =========  =====  ==================  ===================
``strip_hit``, ``strip_phase``       in         N, S   3.7 ns              ``clk``
``bx_strobe``, ``l1a``, ``rst_n``    in         W      4.5 ns              ``clk``
``daq_ready``                        in         E      4.5 ns              ``clk``
``trig_data``, ``trig_valid``,       out        E      4.2 ns              ``clk``
``trig_first``
``daq_data``, ``daq_valid``,         out        E      3.3 ns              ``clk``
``daq_last``
AHB inputs and ``hresetn``           in         W      8 ns of 20          ``hclk``
AHB outputs                          out        W      9 ns of 20          ``hclk``
``scan_en``, ``test_mode``,          in         W      10 ns in shift,     both
``scan_in``                                            2 ns in ``func``
``scan_out``                         out        E      10 ns in shift,     both
                                                       2 ns in ``func``
===================================  =========  =====  ==================  ===================

Strips 0 to 47 enter the north edge and 48 to 95 the south edge. ``daq_ready``
has no budget of its own in the specification's targets and gets the 4.5 ns
of the other control inputs. Minimum input and output delays are 0 ns.
Every port is driven by ``sg13g2_buf_2`` and loaded with 20 fF.

Partition ports
~~~~~~~~~~~~~~~

Every partition input is captured in a register at the pin, and every output
is driven from a register. One constraint set serves all four placements,
because the taps arrive within 100 ps and the south pair is only mirrored.
Partition delays count from the mean clock arrival at the partition's own
registers, as the chip's do.

=====================================  =====================  =====================
Ports                                  Maximum                Minimum
=====================================  =====================  =====================
``strip_hit``, ``strip_phase``         3.9 ns input           minus the tap arrival
                                                              (-1.25 ns slow,
                                                              -0.85 ns typical,
                                                              -0.65 ns fast)
``bx_crossing``, ``rst_n``,            4.5 ns input           -0.4 ns
``bus_*`` in, ``edge_lo_in``,
``edge_hi_in``, ``scan_in``
``hit_out``, ``edge_lo_out``,          4.5 ns output          0 ns
``edge_hi_out``, ``bus_rdata``,
``bus_rvalid``, ``scan_out``
=====================================  =====================  =====================

The strip maximum is the chip's 3.7 ns plus about 0.2 ns of top routing to
the partition pin. At the chip ports the strip minimum is 0 ns from the mean
arrival. The partition holds its strip minimum one tap arrival below that,
so that strip data may also change as early as a sampler clocked at the
H-tree's entry would change it. The hold repair that this needs is made
inside the partition, next to its outer edge, because the top's strip
margin holds only one port buffer for each strip.
At about 0.7 ns per ``sg13g2_dlygate4sd3_1`` (16.3 um2) the margin costs
about two cells on each of the 144 strip inputs at the slow corner, about
300 cells and 4,700 um2, or 1.4% of the partition's synthesized area.

Edge-strip and partition-to-top paths have most of about 4 ns of clock path
unshared, so OCV adds about 0.4 ns of hold, which the receiving side pays.
The inner-edge and top inputs therefore have a minimum of -0.4 ns. The
partition-1-to-partition-2 edge path runs diagonally through the spine,
about 1.7 mm, register to register. All partition budgets are checked, and rewritten from the
measured tap arrivals, by flat timing with extracted parasitics at both
corners.

Histogram loop
~~~~~~~~~~~~~~

At the slow corner with real slews the read data arrives 6.63 ns after
``A_CLK``, 6.97 ns with the 5% derate, and ``B_DIN`` setup is -0.74 to
-0.83 ns. With both clocks at one arrival the loop has 8.316 - 0.25 - 6.97 +
0.74 = 1.84 ns for the increment and the bypass mux. A saturating increment,
whose all-ones term gathers across the pin row and fans back out, needs about
1.84 ns and does not fit. These measures close the loop:

* The data path is a plain 32-bit prefix incrementer and one final 2:1
  bypass mux in front of ``B_DIN``, and nothing else is on it.
* ``A_DOUT`` bit *i* and ``B_DIN`` bit *i* sit side by side, but the row spans
  657 um (bit 0 at x = 19, bit 31 at x = 666), so the carry tree crosses it.
  The tree's root sits at the middle of the row next to the clock and address
  pins.
* ``A_CLK`` is clocked ahead of ``B_CLK``, by at least 0.45 ns at the clock
  tree's estimate, which raises the budget to at least 2.29 ns. Routing adds
  0.08 to 0.19 ns to the lead (0.642 ns in run P3). The read data to the
  overflow flag needs about 0.53 ns of routed lead, and the skew limit caps
  it near 0.7 ns. Each overflow flag has a clock buffer of its own beside
  it, fed from the net that feeds its SRAM's ``B_CLK`` leaf and sized to
  bring the flag nearest ``B_CLK``, so that it has the same lead. On the
  ``B_CLK`` net itself, about 650 um from the flag, the flag's clock slew
  needed a buffer after routing, which made it 0.2 ns later than ``B_CLK``.

A placed trial of the engine against the real pin positions is timed at the
slow corner in the first trial netlist.

Level-1 ring read
~~~~~~~~~~~~~~~~~

The ring's read data arrives 6.38 ns after its clock and is captured in
registers next to the SRAM pins, with the read clock 0.4 ns ahead.

Floorplan
---------

The floorplan below is derived from the first area estimate. Every figure
is recomputed from the first synthesis with the same rules.

Partition outline
~~~~~~~~~~~~~~~~~

The partition outline is sized from area, not from cell count.
Utilization is the standard-cell area (clock tree and repair buffers
included, filler excluded) over the core area less the SRAM footprints. The
synthesized area times 1.2, for clock tree and repair, must be at most 52%
of that free core.

=============================================  ==============================
Quantity                                       Value
=============================================  ==============================
Synthesized area (16,000 cells, 3,100 scan     about 330,000 um2
flip-flops)
After clock tree and repair (x 1.2)            396,000 um2
Two SRAM footprints (685.49 x 219.77 um)       301,300 um2
Free core needed (396,000 / 0.52)              761,538 um2
Core needed                                    1,062,839 um2, 1,031 um square
Outline with a 10 um core margin               1,051 um
Outline at the 52% goal                        1,064 um
Free core at 1,064 um (1,048 x 1,047 um core)  796,350 um2
Utilization at 1,064 um, first estimate        49.7%
=============================================  ==============================

The first build used a 1,070 um outline and routed 412,337 um2 of standard
cells, 50.9% of that outline's free core. The outline is therefore set to
1,064 um, where the same area fills 51.8%. The next smaller outline on the
site grid, 1,062 um, would run at 52.2%.

Inside a partition, in its own frame with the inner edge at y = 0, the two
SRAMs sit in the inner west corner. The lower one is flipped (MX) so that
both pin rows face a 90 um channel between them, which holds the two
histogram engines. The SRAM backs face the inner edge. Aligners and rate
counters sit along the outer edge with the strip-input hold buffers, the
delay lines fill the middle, and the cluster cut and output registers sit
next to the pin zone.

Die
~~~

============================================  =====================================================
Item                                          Size and place (um)
============================================  =====================================================
Die                                           2,188 x 2,818 (6.166 mm2)
Width                                         10 + 1,064 + 40 + 1,064 + 10 = 2,188
Height                                        25 + 1,064 + 640 + 1,064 + 25 = 2,818
Core                                          9.6 um inside the die edge
``u_partition0``                              (10, 1729), R0
``u_partition1``                              (1114, 1729), R0
``u_partition2``                              (10, 25), MX
``u_partition3``                              (1114, 25), MX
Channel between west and east partitions      40
Strip margins, north and south                25, two rows of port buffers
Supply ring                                   two 2.5 um lines, 2 um outside the core
Spine                                         y 1,089 to 1,729, 640 high
Keep-out                                      670 x 460, x 212 to 882, y 1,179 to 1,639
Spine channels                                90 above and 90 below the keep-out
Top SRAMs                                     2 x 2 block, 863 x 533 at x 1,134 to 1,997,
                                              y 1,143 to 1,675
East strip                                    x 1,997 to 2,188
============================================  =====================================================

The keep-out holds the dose and process monitor. It is 670 x 460 =
308,200 um2, which is 5.0% of the die, centred at (547, 1409): on the
midline and a quarter of the die width in from the west edge. It takes no
cells and no signal wires. The spine height is the keep-out height plus two
90 um channels. The 2 x 2 block of single-port SRAMs (416.64 x 191.34 um
each) is 2 x 416.64 + 30 = 863 um wide and 2 x 191.34 + 150 = 533 um high,
with the pins of all four facing the 150 um middle channel. The channel and
the 30 um gap between the columns carry the 128 read words out of the block.
At about 3.3 horizontal tracks per um on Metal3 and Metal5 after the
routing reserves, those need about 40 um more than the 120 um channel and
20 um gap of the first build.

The AHB slave and the ``hclk`` domain sit in the spine west of the keep-out.
The register bus and the calibration engine sit between the keep-out and the
SRAM block, under the west pin zones. The level-1 ring logic sits in the
SRAM block's middle channel. The 128 registers that sample the SRAM outputs
are fixed before placement in two rows under each bank's pin row, each under
its own pin, at least 10 um from the SRAM edge. The trigger and DAQ output registers sit in
the east strip next to their ports. The ``clk`` side of the AHB bridge and
the main reset synchronizer are placed just east of the keep-out, next to the
register bus. West of it they arrived 0.25 ns after the top's other registers.

Each strip port meets a buffer before its partition pin. The north and
south strip margins, 25 um high, hold these 576 buffers in two rows
between the supply ring and the partitions' 5 um halo, each within 1 um of
its port. The partitions cut the margins off from the spine's grid, so a
ring of two 2.5 um lines, on TopMetal2 along the north and south edges and
on TopMetal1 along the west and east edges, runs 2 um outside the core. The
die-wide TopMetal2 straps feed it where they cross it at the west and east
edges, and short TopMetal1 stripes bring it down to the rows' Metal1 rails.
The west and east margins, 10 um wide, hold only the ring. Short routing
blockages on Metal3 and Metal5 between the strip pin groups stop any other
net from running along a strip margin, which the router had used to take
edge strips round a partition.

Pin zones
~~~~~~~~~

=====================  =====================================  ===============================
Interface              Partition pins                         Place
=====================  =====================================  ===============================
Strips                 ``strip_hit[23:0]``,                   Outer edge, strip order west
                       ``strip_phase[119:0]``                 to east, 144 pins at 7.3 um
Trigger                ``hit_out[23:0]``                      Inner-edge pin zone
Edge strips            ``edge_lo_out``, ``edge_hi_out``,      Inner-edge pin zone
                       ``edge_lo_in``, ``edge_hi_in``
Bus                    ``bus_*`` (77 pins)                    Inner-edge pin zone
Control                ``clk``, ``rst_n``, ``bx_crossing``,   Inner-edge pin zone, ``clk``
                       scan (13 pins)                         at x = 969
=====================  =====================================  ===============================

The inner-edge pin zone is 170 um wide and ends 10 um from the partition's
east edge, from x = 884 to 1,054 in the partition frame at the 1,064 um
outline, with ``clk`` in its middle. It holds 24 + 8 + 77 + 13 = 122 pins,
an average pitch of 1.4 um on Metal2 and Metal4. In the west placements the
zone lies at die x 894 to 1,064, clear of the keep-out's east edge at 882 in
both, so no net turns inside the channel that carries the clock feed.

At the die, strips enter the north and south edges above their partitions.
AHB, clocks, ``bx_strobe``, ``l1a``, ``rst_n`` and the scan inputs enter the
west edge of the spine. Trigger, DAQ and the scan outputs leave the east
edge of the spine, next to the east strip. Edge strips go from partition 0
to 1 and 2 to 3 along the spine channels, and from partition 1 to 2
diagonally through the spine.

Routing layers
~~~~~~~~~~~~~~

Partitions route Metal1 to Metal5, with their power grid on Metal5 and
TopMetal1. The top routes to TopMetal1 and carries power on TopMetal2.

Power
-----

The chip's supply reaches this block only at its west and east die edges.
The top's TopMetal2 straps, 8 um wide at a 60 um pitch, run the whole die
width, across the monitor keep-out too, since the keep-out excludes cells
and signal wires but not supply, and each is fed at both of its ends. They
connect to each partition's TopMetal1 grid. The supply ring is fed at the
ends of its north and south lines too, and through the straps that cross
its west and east lines. ``scripts/power_sources.tcl`` writes the feed
points of the sign-off configuration from the floorplan and stops on any
strap end more than 10 um from a die edge. TopMetal2 lines wider
than 5 um keep 5 um of space where they run side by side for more than
50 um (the kit's TM2.bR), in straps and rings alike.

Static IR drop adds across the levels, so the specification's 3% per rail is
shared out as 1.5% inside the partition and 1.5% at the top. Each level is
checked against its own share.

Scan
----

Full scan uses muxed scan flip-flops.

=========================  ======  ========================================
Chains                     Count   Length as built
=========================  ======  ========================================
Per partition              4       904, 904, 904 and 901 (3,613 flip-flops)
Top, ``clk``               2       1,358 and 1,357 (2,715 flip-flops)
Top, ``hclk``              1       108, every ``hclk`` flip-flop
Total                      19
=========================  ======  ========================================

The first estimate was about 780 flip-flops a chain. At ``DELAY_DEPTH`` = 48
the partition has 3,613 flip-flops, and the top's event FIFO and frame
registers give it 2,715 on ``clk``, so the chains are longer than planned.
The port count stays at 19. The longest chain shifts in 1,358 x 40 ns =
54 us at 25 MHz.

The partition chains pass to top ports directly, on ``scan_in`` and
``scan_out`` bits 4\ *p* to 4\ *p*\ +3 for partition *p*, with 16 and 17 the
top ``clk`` chains and 18 the ``hclk`` chain. No chain mixes clocks, and no
chain ends on a synchronizer's first stage. Shift runs at 25 MHz.

Verification
------------

The reference model (``model/knifefish_model.py``) implements this
specification at the level of crossings and events. You give it the strips'
hits and phases for each strobe cycle, the strip configuration, the cuts, L
and the triggers, and it returns the trigger frames with their beat cycles,
the histogram bins with round-robin service and drop counts, the rate
counts, the 10 words of every DAQ event and the calibration results. Its
directed checks (``tests/test_model.py``) run the examples of this
specification. You run them with ``python3 tests/test_model.py``, and
``--self-test`` shows that a wrong expected value is reported as a failure.

The model has no cycles inside a crossing, so it settles the points that
depend on them as follows:

* A register write between two strobes lands on the crossing boundary, and
  a clear or a calibration completes at once.
* The FIFO drains at once unless you pass, with each strobe, the number of
  events whose word 9 has been transferred up to that edge.
* After an overflow it writes only the update that saw bit 31 and counts
  no drops of that crossing. The RTL may write up to two more updates and
  count the hits dropped at a strobe in the meantime, so compare an
  overflowed half with that allowance.

The self-checking top-level testbench is written from this specification
and the interface document by someone other than the RTL's author, and it
serves both levels. Its sustained workload drives a hit on every strip in
every crossing and prints ``FIGURE trigger_strips_per_crossing`` (correct
trigger bits delivered per crossing, target 96) and ``FIGURE
histogram_updates_per_crossing`` (the lowest partition's histogram count,
read back over AHB, per crossing, target 6).

===========================  =================================================================
Run                          Covers
===========================  =================================================================
1 ``workload``               Hits on every strip in every crossing with the cut off: 96 trigger
                             bits and 6 histogram updates per crossing, activity for power
2 ``histogram_same_bin``     Same strip and phase in the last slot of one crossing and the
                             first of the next, in every partition and half, counts past 256
                             and 512, a clear after counting from the power-up contents (R1)
3 ``access_rules``           Bin read and calibration start while running or clearing, run or
                             clear while calibrating, through the top, partition and broadcast
                             ranges, each refused with nothing changed (R4)
4 ``latency_carry``          Every strip of all four partitions, carried and staying hits at
                             D = 0 and D = ``DELAY_DEPTH``-1, at most 12 + 3D cycles and equal
                             for all strips (R5)
5 ``bridge_resets``          Each reset asserted in each ``hclk`` and ``clk`` cycle of a
                             transfer and of a partition write, response and register
                             contents checked (R6)
6 ``l1_latency``             Triggers at L = 4, 100 and 500, right after reset, with mixed
                             delays, ``l1a`` held for a whole crossing and pulsed outside the
                             strobe cycle (R7, R8, R15, R17)
7 ``fifo_backpressure``      Eight triggers at L = 500 with ``daq_ready`` low for 1,000 cycles,
                             then a ninth: drop, count and flag (R9)
8 ``reset_mid_event``        Main reset after five words of an event (R11)
9 ``resets``                 Each reset alone and both together, in mid-traffic, at the minimum
                             length, from a random start state, with an access in the first
                             cycle after release, and strobes 1 to 4 cycles after release
10 ``first_access``          AHB transfer in the first ``hclk`` cycle after ``hresetn``, with
                             ``hready`` driven apart from ``hreadyout``
11 ``calibration``           Ties, wrap-around, no hits, and a calibrated narrow window with a
                             nonzero offset
12 ``cluster_edges``         Cuts across partition edges and at strips 0 and 95, strobe errors,
                             missing strobes, rate counters of all 96 strips, and bins and
                             rates past 16,384 in a 16,400-crossing run
``reset_within_cycle``       Extra run: the main reset a quarter and three quarters into each
                             cycle of a histogram update, bins read back after each
``histogram_engine``         Unit bench: counts near 2\ :sup:`31`, same-bin chains, same-bin
                             right after a clear (R2)
``sram_2p_512x32``           Assertion that the ports never meet on one word, in every run (R1)
``test-sram-inputs``         Runs ``reset_within_cycle`` and ``resets`` with a watch on every
                             histogram SRAM input, which must change only at a rising ``clk``
                             edge (S1)
===========================  =================================================================

Besides the testbench, the flow checks the items that it alone can show:
the placed trial of the histogram loop (R3), the top's output-path timing
and flat timing across both levels, the partition constraints against the
measured tap arrivals, a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, and
the floorplan check of utilization, keep-out, pin sides, macro orientation,
chains and routing layers (R12, R13).
