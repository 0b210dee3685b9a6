Top routing closure
===================

Run T1 was the first routed top (:doc:`top_first_pass`). It routed with no violation, but sign-off timing of its
extracted layout missed setup by 2.27 ns, and the slew, capacitance, fanout and clock slew limits. Two more passes
took it to run T2, which meets setup and hold at every corner in both modes. Each pass ran ``make top-do-place``,
``top-do-cts``, ``top-do-route``, ``top-do-finish`` and ``top-do-gds`` on 4 threads with the partition views of
run P2, and then ``signoff run signoff/knifefish.toml --only timing -j 4 -D
partition_views=build/channel_partition/views``. Run T2 is the flow of commit f763fe2 on a netlist synthesized
from the RTL before commit e9c083f. Its clock tree stage ran before ``connect_supply_pins`` was added to
``post_cts.tcl``; the final hook tied the supplies instead.

The estimate reads the long nets low
------------------------------------

T1's worst path ran through the DAQ word mux, whose select and data nets cross the SRAM rows and go round the SRAM
block::

  7  251.1245  0.7985  0.7595   4.7732 ^ u_daq_readout/place7529/X (sg13g2_buf_2)
  6  291.2829  1.8366  1.6076   6.3808 ^ u_daq_readout/place7528/X (sg13g2_buf_1)

The same buffer's net read 0.185 pF in the global-route estimate. Over the 400 largest nets of the extracted
layout, the kit's nominal extraction read a median 1.60 times the estimate (10% of nets 1.12 or less, 10% 2.5 or
more), and sign-off adds 12% at the slow corner. So the flow's own repair saw slews and loads well inside the limits
and timing 0.3 ns clear, where sign-off found them far outside.

The second pass repaired slew and capacitance with margins of 45% and 25%, as the partition does, and setup with
0.2 ns of margin. It also built the tree with 150 um between buffers, which took the ``hclk`` root's fanout from
16 to 8, and routed the clock nets that cross an SRAM row on Metal5 and TopMetal1 (:doc:`top_global_route`), which
took the FIFO entries' clock slew under 150 ps. Sign-off then read::

  fail setup/func/slow_1p08V_125C: -1.0453 ns (at least 0), u_daq_readout/read_pointer[2]$_DFFE_PN0P_/Q to
       u_daq_readout/daq_data[1]$_DFFE_PN0P_/D; 17 of 6574 endpoints miss, by 7.936 ns in all

The third pass, run T2, reads the top's wires with ``flow/knifefish/parasitics.tcl``, which scales the platform's
wire capacitance by 1.8 at the slow corner and 1.4 at the fast corner, so that every repair from placement on sees
about what sign-off will extract. The stage reports are now pessimistic rather than optimistic::

  Clock tree repaired: slow setup WNS 0.148 ns TNS 0.000 ns, hold WNS 0.254 ns TNS 0.000 ns
  Global route: slow setup WNS -0.460 ns TNS -1.125 ns, hold WNS 0.188 ns TNS 0.000 ns

and sign-off met setup. The same pass buffers the top's scan inputs at their ports, which the chain stitching had
joined straight to a flop (``scan_in[17]``).

Results
-------

Sign-off timing, functional and shift modes at the slow, typical and fast corners, extracted parasitics, 5% OCV:

===============================================  ===================  ===================  ===================
Figure                                           T1                   Second pass          T2
===============================================  ===================  ===================  ===================
Setup WNS, func, slow                            -2.267 ns            -1.045 ns            +0.095 ns
Setup TNS, func, slow                            -10.08 ns            -7.94 ns             0
Hold WNS, worst corner (fast)                    +0.007 ns            +0.068 ns            +0.007 ns
Pins over slew, slow                             39                   3                    1
Pins over capacitance, slow                      31                   16                   1
Clock pins over 150 ps slew, typical             4                    0                    0
Clock nets over fanout 8                         1                    0                    0
Global route overflow                            0                    0                    0
Detailed route violations, antenna violations    0, 0                 0, 0                 0, 0
Standard cells, area                             17,413, 328,640 um2  --                   18,150, 345,273 um2
Detailed route time                              16 min               25 min               41 min
===============================================  ===================  ===================  ===================

Flat timing of both levels (``make flat-timing`` with sign-off's top extraction and the partition's) closes on T2:
setup +0.095 ns and hold +0.076 ns in the functional mode at the slow corner, hold +0.007 ns at the fast corner,
and the shift mode with more room. The latest of the 17,074 clock sinks arrives at 2.795 ns (limit 5.1 ns), the
spread over all of them, both levels, is 0.743 ns (limit 0.8 ns), and the four taps arrive within 5 ps at the slow
corner and 3 ps at the fast corner (1.125 to 1.130 ns, slow). Hold buffers take 1.58% of the top's cell area. In
the extracted layout the top's registers arrive at a mean of 2.570 ns and the partitions' at about 2.61 ns, and the
ring SRAMs' read clocks at 2.234 to 2.249 ns, 0.32 to 0.34 ns ahead of the top's mean rather than the planned 0.4 ns.

Open
----

Sign-off timing of T2 still fails ``electrical``:

* ``u_l1_ring/g_bank[2].u_ram/u_macro/A_DIN[24]`` has a slew of 1.053 ns at the slow corner against the SRAM's
  0.595 ns. The net runs from a buffer at the east end of the middle channel round the north-west SRAM to the
  south-west one. Antenna repair after detailed routing gave it a diode and a new route, after the last slew repair.
* ``u_daq_readout/place8973/X`` (``sg13g2_buf_1``) drives 344 fF against 300 fF, a select net with loads above,
  between and below the SRAM rows.
* 576 strip ports meet their partition pins with no buffer between. The strips run 10 um from the die edge to the
  partition, whose own input buffer sits at its pin, and the margin has no row for a buffer at the top.

The global route's report is now about 0.5 ns pessimistic at the slow corner, and detailed routing took two and a
half times as long as in T1 (28 iterations before the first clean result, then three rounds of antenna repair for
14, 5 and 1 nets). The DAQ word mux is spread over three channels of the spine by placement, and its select nets
remain the critical paths.

A rebuild of the top from synthesis with the RTL of commit e9c083f, on the same flow, stopped at global routing
with 2 of 811,275 edges over capacity next to the ring SRAM block (``GRT-0116``). Letting that route go on to
repair put buffers into the die margin, where detailed placement found no row (``DPL-0036``). So ``make signoff``
from a clean checkout does not yet reproduce T2; this is listed as open.
