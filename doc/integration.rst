Knifefish-LBS integration notes
===============================

Knifefish-LBS is delivered as one hardened block, ``knifefish``. It holds the
top logic, the four level-1 ring SRAMs and four placements of one hardened
partition, ``channel_partition``. You place it in the chip as one macro and
connect it at its edges: the strips on the north and south edges, the AHB,
both clocks, the crossing controls and the scan inputs on the west edge, and
the trigger, DAQ and scan outputs on the east edge. What the block does at
its ports is given in the Knifefish-LBS interface document.

The coordinates in these notes are derived for the 1,064 um partition
outline from the flow's settings (``flow/knifefish/config.mk``,
``flow/channel_partition/config.mk``) and its floorplan, macro placement,
pin placement, power grid and H-tree scripts in ``flow/knifefish``. The
abstract of the release run gives the exact shapes. Figures that only a
built layout can give come from the release run of release 1.4, the block
as it now stands (run record of release 1.4): ``make signoff`` at commit
4f26e9c, with the top's post-route repair and sign-off run again at commit
97208f1. Release 1.4 holds the strip mask (``STRIP_CFG`` bit 15) and the
synchronized reset of the histogram SRAMs' drivers, and keeps release 1.0's
floorplan, outline, pins, supply and clock structure. Each histogram
overflow flag is clocked from a buffer of its own, fed where its SRAM's
write clock leaf is fed, and the ring SRAMs' read clocks lead the top's
registers by at most 0.3 ns.

Outline
-------

The die is 2,188 x 2,818 um (6.166 mm2). It is rectangular, and every
layer from Metal1 to TopMetal2 is used inside it, so nothing of yours may
overlap it.

==================================  ==========================================
Item                                Size and place (um)
==================================  ==========================================
Width                               10 + 1,064 + 40 + 1,064 + 10 = 2,188
Height                              25 + 1,064 + 640 + 1,064 + 25 = 2,818
Core                                9.6 inside the die edge
``u_partition0``                    (10, 1,729), R0
``u_partition1``                    (1,114, 1,729), R0
``u_partition2``                    (10, 25), MX
``u_partition3``                    (1,114, 25), MX
Spine                               y 1,089 to 1,729
Monitor keep-out                    x 212 to 882, y 1,179 to 1,639
Level-1 ring SRAMs (2 x 2)          x 1,134 to 1,997, y 1,143 to 1,675
East strip (output registers)       x 1,997 to 2,188
==================================  ==========================================

The north and south margins, 25 um each, hold one buffer for every strip
port and the north and south lines of the supply ring. The west and east
margins, 10 um each, hold only the ring.

Pins
----

Every signal pin is on the die edge. Strip pins stand straight above or
below their partition pins, so that each strip runs to its partition
through its port buffer alone. The other pins are spread evenly down the
spine's edges in the order listed, lowest bit first.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 30 16

   * - Ports
     - Side
     - Layer
     - Place (um)
     - Budget in ``func`` (ns)
   * - ``strip_hit[47:0]``, ``strip_phase[239:0]``
     - north
     - Metal2 for ``strip_hit`` and phase bits 1 and 3, Metal4 for phase
       bits 0, 2 and 4
     - x 21.32 to 1,062.36 (strips 0 to 23) and 1,125.32 to 2,166.36
       (strips 24 to 47), 7.28 pitch
     - 3.7 in
   * - ``strip_hit[95:48]``, ``strip_phase[479:240]``
     - south
     - as the north edge
     - x 21.32 to 1,062.36 (strips 48 to 71) and 1,125.32 to 2,166.36
       (strips 72 to 95), 7.28 pitch
     - 3.7 in
   * - ``clk``
     - west
     - Metal5
     - y 1,684
     - clock
   * - ``bx_strobe``, ``l1a``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[17:0]``
     - west
     - Metal3
     - 23 pins from y 1,675.6 down to 1,535.4, 6.375 pitch
     - 4.5 in (``bx_strobe``, ``l1a``, ``rst_n``), 2.0 in (test)
   * - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``,
       ``hmastlock``, ``htrans``, ``hsize``, ``hburst``, ``hprot``,
       ``haddr``, ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``,
       ``scan_in[18]``
     - west
     - Metal3
     - 117 pins from y 1,525.3 down to 1,097.7, 3.686 pitch
     - 8.0 in, 9.0 out (AHB), 2.0 in (``scan_in[18]``)
   * - ``trig_data[31:0]``, ``trig_valid``, ``trig_first``,
       ``daq_data[15:0]``, ``daq_valid``, ``daq_last``, ``daq_ready``,
       ``scan_out[18:0]``
     - east
     - Metal3
     - 72 pins from y 1,715.4 down to 1,102.6, 8.630 pitch
     - 4.2 out (trigger), 3.3 out (DAQ), 4.5 in (``daq_ready``), 2.0 out
       (scan)
   * - ``VDD``, ``VSS``
     - west, east
     - TopMetal2
     - ends of the supply straps, see `Power`_
     -

Strip *i* of partition *p* (*i* = 24\ *p* + *j*) has its ``strip_hit`` pin
at x = X\ :sub:`p` + 11.32 + 43.68\ *j*, and its five phase bits in the
next five places at 7.28 um each, where X\ :sub:`p` is 10 for partitions 0
and 2 and 1,114 for partitions 1 and 3. The placer may move a pin by a
fraction of a track.

Each budget is the maximum delay outside the block, counted from the mean
register arrival of the port's clock (see `Clock`_). The minimum is 0 ns
from the same arrival for every port. The AHB ports, ``hresetn``,
``scan_in[18]`` and ``scan_out[18]`` are on ``hclk`` (20 ns), and every
other port is on ``clk`` (8.316 ns). Inputs are timed with a
``sg13g2_buf_2`` driver and outputs with a 20 fF load. In scan shift every
port has 10 ns of the 40 ns period in each direction, and ``scan_en`` is
timed on ``clk`` at every scan flip-flop, the ``hclk`` chain's included.

Monitor keep-out
----------------

The keep-out for the dose and process monitor is 670 x 460 um at x 212 to
882, y 1,179 to 1,639. It covers 308,200 um2, 5.0% of the die, and is
centred at (547, 1,409), on the die's midline and a quarter of the die's
width from its west edge. It holds no cell of the block, and Metal1 to
TopMetal1 are blocked inside it. TopMetal2 is not blocked, because the
block's supply straps cross the keep-out from the west to the east die
edge. Place the monitor inside it on the layers up to TopMetal1 and leave
its TopMetal2 to the straps.

Its neighbours are the partitions 90 um above and below it, across the spine
channels, the AHB logic in the 212 um between it and the west edge, and
the H-tree's west arms 97 um east of it.

The block reserves no route out of the keep-out. The straps leave 22 um of
TopMetal2 between each other and carry nothing else, so the monitor's
wires can run west to the die edge in those gaps, over 212 um, if they
keep 5 um from the straps (the kit's TM2.bR). No such route has been drawn
or checked. The abstract (``knifefish.lef``) obstructs every layer over the
whole outline, the keep-out included, so you must fit the monitor against
the layout, not against the abstract.

Clock
-----

``clk`` enters the west edge on Metal5 and drives a scripted H-tree that
reaches the four partition clock pins through seven buffers, with its wires
on Metal5 and TopMetal1. The top's own registers and SRAMs are clocked from
the tree's centre through a delay line that is trimmed so that they arrive
with the partitions' registers. ``hclk`` has its own tree from its west pin to the
AHB slave and the ``hclk`` side of the bridge, west of the keep-out. The
tree is derived in the Knifefish-LBS specification, Clocking.

Every port budget counts from the mean register arrival of the port's
clock, not from the edge at the clock port. Your clock tree must therefore
bring the edge to the neighbours' registers (the samplers, the serializer,
the DAQ receiver and the AHB master) one insertion delay of this block
after it brings the edge to this block's clock pin. Balance them at every
corner, because the insertion delay scales with the corner.

=========  =====================  =====================  =====================
Clock      Slow (1.08 V, 125 C)   Typical (1.2 V, 25 C)  Fast (1.32 V, -40 C)
=========  =====================  =====================  =====================
``clk``    2.437 ns               1.554 ns               1.061 ns
``hclk``   0.567 ns               0.356 ns               0.233 ns
=========  =====================  =====================  =====================

These are the release run's insertion delays from the clock port to the mean
register arrival, in both modes. Each is sign-off's mean, over the top's
own registers, of the clock latency midway between its early and late
value with the 5% derates, which the constraints use as the reference of
every port budget (sign-off records them as
``clock_arrival_clk_func_slow_1p08V_125C_ns`` and so on). The partitions'
registers arrive at the same mean. In the release run's flat timing at the
slow corner, with the late derate, the 14,468 partition sinks arrive
between 2.318 and 2.982 ns and the 2,719 top sinks between 2.301 and
2.686 ns.

The hand-off constraints write these arrivals into every port delay, so
that each delay is a number from the edge at the clock port. Their header
names the mean arrival and the register that stands for it.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 32 40

   * - Reset
     - Minimum length
     - At the port
     - What it clears alone
   * - ``rst_n``
     - 32 ``clk`` cycles (266 ns)
     - Active low. Asserts asynchronously and is released through a 2-stage
       synchronizer on ``clk``. Timed as a 4.5 ns input
     - Every ``clk``-domain register: the partitions, the top registers, the
       crossing number, the ring fill state, the event FIFO, the DAQ output
       and the calibration state and results. Histogram bins are kept,
       except that a histogram clear stops where it is and an update in
       flight may or may not be written (Knifefish-LBS interface, Resets).
       ``clk`` must run during the reset
   * - ``hresetn``
     - 8 ``hclk`` cycles (160 ns)
     - Active low, synchronous to ``hclk``. Timed as an 8 ns input
     - The AHB slave and the ``hclk`` side of the bridge. The main domain
       runs on

``rst_n`` must last until the ``hclk`` side has seen the main reset through
its own synchronizer and an access that the ``clk`` side had already taken
has ended, about 22 cycles in all. ``hresetn`` must cover such an access
(up to 12 ``clk`` cycles, 99.8 ns) and its acknowledge through the 2-stage
synchronizer (40 ns), 139.8 ns in all. Each reset alone leaves the other
domain running, and both together clear both domains if each meets its own
minimum.

After ``rst_n`` rises, the first strobe that is accepted comes 4 or more
``clk`` cycles later and is crossing 0. AHB transfers end with ERROR until
the ``hclk`` side has seen the release, and a transfer whose address phase
comes 6 or more ``hclk`` cycles after ``rst_n`` rises is served. A transfer whose address phase comes in the first ``hclk`` cycle
after ``hresetn`` rises is held and then performed. The full rules are in
the Knifefish-LBS interface, Resets.

With ``test_mode`` high both synchronizers are bypassed, and the resets act
on the registers directly.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply
(``VDDARRAY!``) is tied to ``VDD`` inside it. The supply pins are the
block's TopMetal2 lines, and your grid meets them only at the west and east
die edges. Every TopMetal2 line of both nets, each strap and the ring's
north and south lines, runs from the west to the east die edge and is fed
at both of its ends. ``scripts/power_sources.tcl`` reads the feed points
from the floorplan for sign-off's IR analysis, and it fails if any line ends
more than 10 um inside either edge.

=============  =====================  ===================================================
Level          Layer                  Lines
=============  =====================  ===================================================
Top            TopMetal2              Straps 8.0 um wide, east to west across the whole
                                      die and the keep-out, one ``VDD`` and one ``VSS``
                                      in every 60 um, 22 um apart
Top            TopMetal2, TopMetal1   Ring 2 um outside the core, two 2.5 um lines
                                      2.0 um apart, TopMetal2 along the north and south
                                      edges and TopMetal1 along the west and east edges
Top            TopMetal1              Stripes 2.2 um wide at a 75.6 um pitch, north to
                                      south, down to the ring
Top            Metal1                 Rails 0.44 um wide along the rows
Ring SRAMs     Metal5, TopMetal1      2.0 um at a 15 um pitch and 2.2 um at a 37.8 um
                                      pitch over each SRAM
Partition      TopMetal1              Straps 3.2 um wide at a 75.6 um pitch, north to
                                      south, 14 of each net, joined to the top's
                                      TopMetal2 straps where they cross
Partition      Metal5                 2.2 um at a 20 um pitch across the SRAM supply
                                      pins
=============  =====================  ===================================================

A TopMetal2 line wider than 5 um must keep 5 um from any TopMetal2 line that
runs beside it for more than 50 um (TM2.bR). Leave that space next to the
straps and the ring to your own TopMetal2 wiring.

Static IR drop adds across the levels, so the 3% allowed on each rail is
shared out as 1.5% inside the partition and 1.5% at the top.

==========================  ======  ==========================  ==========================
Level                       Share   Release run, ``VDD``        Release run, ``VSS``
==========================  ======  ==========================  ==========================
Partition                   1.5%    0.063% (0.760 mV)           0.069% (0.826 mV)
Top                         1.5%    0.196% (2.35 mV)            0.217% (2.60 mV)
Both levels                 3%      0.259%                      0.286%
==========================  ======  ==========================  ==========================

Sign-off computes the static drop at the typical corner, 1.2 V. It takes
the feed points at the die edges as ideal supplies for the top, and the
partition's TopMetal1 pins for the partition, so the drop in your grid up
to the feed points is not in these figures. On the sustained workload at
the typical corner the block draws 72.8 mW in the release run, 14.1 mW of
it in each partition. The top's worst drop lies just east of the keep-out
(x = 924 to 964 um, y = 1,406 to 1,471 um), the point of the spine farthest
along the straps from both die edges. In run T5 the straps at the keep-out's
height were cut by it and fed beside it, inside the die. They now cross it
and are fed at the die edges only.

Scan
----

Full scan uses muxed scan flip-flops in 19 chains. No chain mixes clocks,
and none ends on the first stage of a synchronizer.

=============================  =========  ============================  =======================
``scan_in``, ``scan_out`` bit  Clock      Flip-flops                    Release run
=============================  =========  ============================  =======================
4\ *p* to 4\ *p*\ +3           ``clk``    Partition *p*, four chains    904, 904, 904 and 901
16 and 17                      ``clk``    Top logic                     1,358 and 1,357
18                             ``hclk``   Every ``hclk`` flip-flop      108
=============================  =========  ============================  =======================

The release run has 3,613 flip-flops in each partition and 2,823 in the
top, 17,275 in all. Shift runs at 25 MHz (40 ns) on both clocks, so the longest chain
takes 1,358 x 40 ns = 54.3 us to load.

To test the block:

1. Hold ``test_mode`` high for the whole test. It bypasses both reset
   synchronizers, so hold ``rst_n`` and ``hresetn`` high unless you mean to
   reset the registers.
2. Raise ``scan_en`` and shift on ``clk`` and ``hclk`` together, with both
   clocks on the same edges, as the shift simulation does. ``scan_en`` also
   opens every clock gate, since it drives their test enables.
3. Give every scan port 10 ns of the period outside the block, counted
   from the mean register arrival of its clock (2.437 ns after the edge at
   ``clk`` at the slow corner in the release run). An input, ``scan_en``
   included, must therefore change within 10 ns of that arrival, and an
   output is valid 10 ns before the next one. The shift simulation changes
   ``scan_in`` and ``scan_en`` at that point, 10 ns after the rising edge at
   the top and 20 ns at a partition, since its cells have no delay.
4. Lower ``scan_en`` for the capture edges, and raise it again to unload.
   ``scan_en`` fans out to every scan flip-flop and needs about 5.4 ns to
   reach them in each partition, which the shift timing includes. Change
   ``test_mode`` only with a whole 40 ns period before the next edge.
5. Pulse ``clk`` and ``hclk`` in separate capture cycles. The shift
   constraints waive hold between the two clocks' registers, as the
   functional ones do. Timed without that waiver on the e29beb8 layout, the
   bridge's ``hclk`` to ``clk`` crossings missed hold by up to 0.62 ns with
   both clocks on one edge.
6. After the last unload, lower ``test_mode`` and hold ``rst_n`` low for 32
   ``clk`` cycles, and ``hresetn`` for its own minimum, before functional
   use. Shifting leaves scan data in every register, the configuration
   registers and the ``MASK`` bits included.

The shift constraints are ``knifefish_shift.sdc`` and
``channel_partition_shift.sdc``. ``make scan-check`` shifts a pattern through
every chain of the built netlist and checks what comes out, and it passed in
the release run. The shift mode holds ``test_mode`` at 1 and leaves
``scan_en`` free, so it times the scan enable tree to every scan select pin
and clock-gate test enable, in setup and hold, and the capture edge after
``scan_en`` falls, at the 40 ns period. In the release run's flat timing,
``scan_en`` keeps +14.974 ns of setup (to a partition clock gate) and
+0.355 ns of hold (to a scan select pin of the top). Between ``clk`` and ``hclk`` its
exceptions start at each clock's registers, so that ``scan_en`` keeps its
setup and hold checks at the ``hclk`` chain.

SRAMs
-----

============================================  =====  ================================  ===========================
Macro                                         Count  Place                             Use
============================================  =====  ================================  ===========================
``RM_IHPSG13_2P_512x32_c2_bm_bist``           8      Two in each partition             Histogram, one per half
``RM_IHPSG13_1P_512x32_c2_bm_bist``           4      2 x 2 block in the spine          Level-1 ring
============================================  =====  ================================  ===========================

The macros are instantiated in the wrappers ``rtl/sram_2p_512x32.sv`` and
``rtl/sram_1p_512x32.sv``, which tie their test and unused pins as follows:

* Every BIST input is tied low: ``*_BIST_EN``, ``*_BIST_CLK``,
  ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``,
  ``*_BIST_DIN`` and ``*_BIST_BM``, on both ports of the two-port macro and
  on the single port.
* ``A_DLY`` and ``B_DLY`` are tied high.
* In the two-port macro, port A only reads (``A_WEN`` = 0, ``A_DIN`` = 0,
  ``A_BM`` = 0) and port B only writes (``B_REN`` = 0, ``B_BM`` all ones).
  In the single-port macro ``A_BM`` is all ones.

The arrays therefore have no BIST access, and scan does not reach them.
You can test them only through their function: the histogram bins are
written by the engines, cleared, and read over the AHB, and the ring words
come out in DAQ events. Their contents are not defined after power-up. The
histogram bins are kept through both resets, apart from a histogram clear or
update that a main reset meets. A main reset can leave any ring word
undefined, but no event reads one as a written frame before the ring has
written it again.

Partition budgets
-----------------

The partition is hardened once and placed four times with one constraint
set. Its inner-edge pins are in a zone from x = 884 to 1,054 in its own
frame (inner edge at y = 0), 122 pins on Metal2 and Metal4 with ``clk`` on
Metal4 at x = 969. Its 144 strip pins are on the outer edge at a 7.28 um
pitch. You need the budgets below only if you time the block from the
partition views rather than flat.

Every budget counts from the mean clock arrival at the partition's own
registers at the corner being timed. Sign-off and the flow's checks read
each corner in a session of its own (``read_corner_constraints`` in
``flow/lib/corners.tcl``), which sets the corner's role so that the strip
minimum takes that corner's tap arrival. A session that loads several
corners takes the slow figure, the largest.

.. list-table::
   :header-rows: 1
   :widths: 8 32 6 9 9 9 9 9 9

   * - Mode
     - Ports
     - Dir.
     - Slow min
     - Slow max
     - Typ. min
     - Typ. max
     - Fast min
     - Fast max
   * - func
     - ``strip_hit[23:0]``, ``strip_phase[119:0]``
     - in
     - -1.25
     - 3.9
     - -0.85
     - 3.9
     - -0.65
     - 3.9
   * - func
     - ``rst_n``, ``bx_crossing``, ``bus_valid``, ``bus_write``,
       ``bus_addr[9:0]``, ``bus_wdata[31:0]``, ``edge_lo_in[1:0]``,
       ``edge_hi_in[1:0]``, ``scan_in[3:0]``
     - in
     - -0.4
     - 4.5
     - -0.4
     - 4.5
     - -0.4
     - 4.5
   * - func
     - ``hit_out[23:0]``, ``edge_lo_out[1:0]``, ``edge_hi_out[1:0]``,
       ``bus_rdata[31:0]``, ``bus_rvalid``, ``scan_out[3:0]``
     - out
     - 0
     - 4.5
     - 0
     - 4.5
     - 0
     - 4.5
   * - func
     - ``scan_en``, ``test_mode``
     - in
     - held at 0
     -
     - held at 0
     -
     - held at 0
     -
   * - shift
     - ``scan_in[3:0]``, ``scan_en``
     - in
     - -0.4
     - 20.0
     - -0.4
     - 20.0
     - -0.4
     - 20.0
   * - shift
     - ``scan_out[3:0]``
     - out
     - 0
     - 20.0
     - 0
     - 20.0
     - 0
     - 20.0
   * - shift
     - ``test_mode``
     - in
     - held at 1
     -
     - held at 1
     -
     - held at 1
     -

All figures are in ns. In the shift mode (40 ns) the strip, inner-edge
input and output ports keep their functional budgets. The flow leaves
``scan_en`` and ``test_mode`` free in the functional mode, with 0 ns
maximum and -0.4 ns minimum, so that placement and hold repair also see
the shift paths.

The strip maximum is the chip's 3.7 ns plus about 0.2 ns of top wiring from
the port to the partition pin. The strip minimum lets strip data change as
early as a sampler clocked at the ``clk`` port would change it, which is one
tap arrival before the edge reaches the partition's clock pin.

=========  ===================  ============================  ============================
Corner     Tap arrival that     Release run, partitions       Release run, partitions
           the strip minimum    0 and 2                       1 and 3
           assumes
=========  ===================  ============================  ============================
Slow       1.25 ns              1.131 ns                      1.132 and 1.133 ns
Typical    0.85 ns              0.729 ns                      0.731 ns
Fast       0.65 ns              0.504 and 0.505 ns            0.506 ns
=========  ===================  ============================  ============================

A tap arrival is the late arrival at a partition's clock pin from the
``clk`` port, with the 5% late derate. The assumed arrivals are later than
the release run's,
by 0.12 ns at the slow and typical corners and 0.14 ns at the fast corner,
so the partition's strip hold repair covers the built tree.

The one constraint set holds in all four placements for these reasons:

* The taps arrive within 2 ps of each other in the release run, against
  100 ps allowed, and every budget counts from the partition's own mean
  arrival.
* The south pair is only mirrored about the x axis, so every pin keeps its
  place along its edge and its distance from the spine.
* The inner-edge inputs have a minimum of -0.4 ns, because edge-strip and
  partition-to-top paths have about 4 ns of clock path that the two ends do
  not share, and 5% OCV on each end adds about 0.4 ns of hold. The longest
  such path, from partition 1 to partition 2 across the spine, is about
  1.7 mm, register to register.

Flat timing of both levels with sign-off's extraction closes in the release
run in both modes at the slow and fast corners (functional setup +0.064 ns
and hold +0.097 ns at the slow corner, hold +0.030 ns at the fast corner).

Hand-off views
--------------

``make handoff`` collects the views of the last ``make signoff`` in
``build/handoff`` and lists each one, with the database that it was taken
from, in ``manifest.txt``. It builds nothing, so a view that is missing or
older than its database fails the hand-off.

==============================================  ==================================================
View                                            Contents
==============================================  ==================================================
``knifefish.gds``                               Layout with the partitions' and SRAMs' layouts
``knifefish.lef``                               Abstract, supply pins on TopMetal2
``knifefish.v``                                 Netlist with antenna diodes, partitions as
                                                instances
``knifefish_CORNER.spef``                       Sign-off's extraction at each corner (slow, typ,
                                                fast)
``knifefish_MODE_CORNER.sdc``                   Constraints for each mode (func, shift) and
                                                corner, with the port delays as numbers from the
                                                clock port's edge
``channel_partition.gds``, ``.lef``, ``.v``     Partition layout, abstract and netlist
``channel_partition_CORNER.lib``                Partition timing model at each corner
``channel_partition_CORNER.spef``,              Partition extraction and constraints, as for the
``channel_partition_MODE_CORNER.sdc``           top
``htree.tcl``                                   The H-tree script
==============================================  ==================================================

No timing model of the whole block is handed off. Time it in your chip from
its netlists and extraction, flat or with the partition models.

What was not checked
--------------------

* The flow builds and repairs the top at the slow and fast corners only,
  and the typical corner is timed by sign-off and by the tap check alone.
* Flat timing across both levels was run at the slow and fast corners, not
  at the typical corner.
* No ATPG was run, so the fault coverage is not known. Capture is timed
  only at the 40 ns shift period.
* The SRAM arrays have no test access (see `SRAMs`_).
* No monitor was placed in the keep-out, and no route out of it was drawn,
  checked for DRC or taken into the IR analysis.
* The IR analysis is static, with ideal supplies at the feed points.
  Dynamic drop was not analysed. Electromigration is bounded on the supply
  nets only, from the static analysis's average currents against the
  technology LEF's limits without derating (``make supply-em``, worst 68.2%
  of the Metal1 limit). Signal nets were not checked.
* The top abstract carries no antenna figures on its pins, so your
  router's antenna check cannot see the gates behind them. Inside the block,
  a stricter reading of the kit's antenna deck (``make top-antenna-strict``)
  finds no SRAM inputs at a metal ratio between 200 and 220.
* The port budgets assume that your tree brings the neighbours' clocks to
  this block's mean arrival. The chip-level paths to the samplers, the
  serializer, the DAQ receiver and the AHB master were not timed.
