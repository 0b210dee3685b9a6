Flat timing by path group
=========================

``make flat-timing`` times the top and its four partition instances flat, from both levels' netlists and extracted
parasitics, in one session for each mode (``func``, ``shift``) and corner (slow, fast). Besides the slack of the
whole design, each session prints the worst path of nine groups of paths that cross a partition edge or a top port,
and writes each of these paths in full to ``build/targets/flat/MODE_CORNER_groups.rpt`` beside its log. The slow
sessions report setup and the fast sessions hold. Hold between ``clk`` and ``hclk`` is a false path in both modes,
so the bridge crossings report their 8 ns max delay at both corners. A group that matches no pin, port or clock, or
that has no timed path, fails the check ``flat_groups_MODE_CORNER``.

The figures below are an excerpt of one run on the routed databases and sign-off corner extraction of run T5
(commit d803e30), in a checkout whose ``build`` folders hold that run's results::

  make flat-timing TARGETS_THREADS=4 FLAT_TOP_SPEF=build/signoff/knifefish/parasitics/%.spef \
    FLAT_PARTITION_SPEF=build/signoff/channel_partition/parasitics/%.spef

Path groups
-----------

==================  ===============================================================================================
Group               Paths
==================  ===============================================================================================
strip_inputs        from the ``strip_hit`` and ``strip_phase`` ports
partition_to_top    through every partition output but the edge strips (``hit_out``, ``bus_rdata``, ``bus_rvalid``,
                    ``scan_out``)
top_to_partition    through every partition input but ``clk``, the strips and the edge strips
edge_strips         through ``edge_lo_out`` and ``edge_hi_out`` of each partition instance
bridge_crossings    from ``clk`` to ``hclk``, and from ``hclk`` to ``clk``
ring_reads          through ``A_DOUT`` of the ring SRAMs (``u_l1_ring/g_bank[*].u_ram/u_macro``)
trigger_outputs     to ``trig_data``, ``trig_valid`` and ``trig_first``
daq_outputs         to ``daq_data``, ``daq_valid`` and ``daq_last``
ahb_outputs         to ``hrdata``, ``hreadyout`` and ``hresp``
==================  ===============================================================================================

Worst slack of each group
-------------------------

==================  ==============  ==============  ==============  ==============
Group (ns)          func, slow      shift, slow     func, fast      shift, fast
==================  ==============  ==============  ==============  ==============
strip_inputs        +0.245          +25.629         +0.969          +0.969
partition_to_top    +2.964          +27.174         +0.188          +0.188
top_to_partition    +2.123          +24.604         +0.639          +0.639
edge_strips         +3.139          +34.823         +1.176          +1.176
bridge_crossings    +4.794 (max)    +4.794 (max)    +6.761 (max)    +6.761 (max)
ring_reads          +0.164          +31.848         +1.964          +1.964
trigger_outputs     +3.145          +29.029         +0.110          +0.110
daq_outputs         +4.142          +29.126         +0.073          +0.073
ahb_outputs         +9.799          +28.799         +0.191          +0.191
==================  ==============  ==============  ==============  ==============

The functional sessions print::

  Flat timing: func slow group strip_inputs setup slack 0.245 ns, endpoint u_partition0/hit_capture[10]$_DFF_PN0_/D, startpoint strip_hit[10]
  Flat timing: func slow group partition_to_top setup slack 2.964 ns, endpoint u_ahb_bridge/done_rdata[30]$_DFFE_PP_/D, startpoint u_partition3/u_registers.bus_rdata[30]$_DFF_PN0_/Q
  Flat timing: func slow group top_to_partition setup slack 2.123 ns, endpoint u_partition0/u_histogram1.old_count[6]$_DFF_PN0_/SCD, startpoint scan_in[0]
  Flat timing: func slow group edge_strips setup slack 3.139 ns, endpoint u_partition2/u_cut.upper[1]$_DFF_PN0_/D, startpoint u_partition3/u_aligner.aligned[1]$_DFF_PN0_/Q
  Flat timing: func slow group bridge_crossings max delay slack 4.794 ns, endpoint u_ahb_slave/hrdata[19]$_DFFE_PN0P_/D, startpoint u_ahb_bridge/hold_error$_DFFE_PP_/Q
  Flat timing: func slow group ring_reads setup slack 0.164 ns, endpoint u_l1_ring/read_word[90]$_DFF_P_/D, startpoint u_l1_ring/g_bank[2].u_ram/u_macro/A_DOUT[26]
  Flat timing: func slow group trigger_outputs setup slack 3.145 ns, endpoint trig_data[17], startpoint u_trigger_output/trig_data[17]$_DFF_PN0_/Q
  Flat timing: func slow group daq_outputs setup slack 4.142 ns, endpoint daq_valid, startpoint u_daq_readout/daq_valid$_DFFE_PN0P_/Q
  Flat timing: func slow group ahb_outputs setup slack 9.799 ns, endpoint hrdata[8], startpoint u_ahb_slave/hrdata[8]$_DFFE_PN0P_/Q
  CHECK PASS flat_groups_func_slow: 9 groups timed, worst slack 0.164 ns (setup) in ring_reads

  Flat timing: func fast group strip_inputs hold slack 0.969 ns, endpoint u_partition3/phase_capture[16]$_DFF_PN0_/D, startpoint strip_phase[376]
  Flat timing: func fast group partition_to_top hold slack 0.188 ns, endpoint u_trigger_output/frame[80]$_DFF_P_/D, startpoint u_partition3/u_cut.hit_out[8]$_DFF_PN0_/Q
  Flat timing: func fast group top_to_partition hold slack 0.639 ns, endpoint u_partition2/u_registers.request_wdata[17]$_DFF_PN0_/D, startpoint u_register_bus/bus_wdata[82]$_DFFE_PN0P_/Q
  Flat timing: func fast group edge_strips hold slack 1.176 ns, endpoint u_partition0/u_cut.upper[0]$_DFF_PN0_/D, startpoint u_partition1/u_aligner.aligned[0]$_DFF_PN0_/Q
  Flat timing: func fast group bridge_crossings max delay slack 6.761 ns, endpoint u_ahb_slave/hrdata[21]$_DFFE_PN0P_/D, startpoint u_ahb_bridge/hold_error$_DFFE_PP_/Q
  Flat timing: func fast group ring_reads hold slack 1.964 ns, endpoint u_l1_ring/read_word[9]$_DFF_P_/D, startpoint u_l1_ring/g_bank[0].u_ram/u_macro/A_DOUT[9]
  Flat timing: func fast group trigger_outputs hold slack 0.110 ns, endpoint trig_first, startpoint u_trigger_output/trig_first$_DFF_PN0_/Q
  Flat timing: func fast group daq_outputs hold slack 0.073 ns, endpoint daq_last, startpoint u_daq_readout/daq_last$_DFFE_PN0P_/Q
  Flat timing: func fast group ahb_outputs hold slack 0.191 ns, endpoint hresp, startpoint u_ahb_slave/hresp$_DFF_PN0_/Q
  CHECK PASS flat_groups_func_fast: 9 groups timed, worst slack 0.073 ns (hold) in daq_outputs

Setup across the partition edges is tightest on the ring reads (+0.164 ns) and the strip inputs (+0.245 ns). The
design's worst setup path (+0.153 ns, the histogram loop of ``u_partition0``) lies inside a partition and belongs to
no group. Hold is tightest at the DAQ and trigger output ports, whose minimum output delay is 0 ns. The edge strips,
whose launch and capture registers sit on different partition taps, keep +1.176 ns of hold at the fast corner.

Clock skew
----------

The slow functional session measures ``clk`` at 17,075 sinks (every flip-flop and SRAM clock pin, clock gates left
out) and sorts them by kind:

========================  =======  ===========  ========  ==========
Sinks (ns)                Count    Earliest     Mean      Latest
========================  =======  ===========  ========  ==========
partition flop            14,340   2.425        2.627     2.820
top flop                  2,715    2.372        2.593     2.730
partition SRAM ``A_CLK``  8        2.067        2.070     2.074
partition SRAM ``B_CLK``  8        2.641        2.644     2.648
ring SRAM ``A_CLK``       4        2.136        2.205     2.253
========================  =======  ===========  ========  ==========

::

  Flat timing: clk partition SRAM A_CLK mean 0.557 ns before the mean partition flop
  Flat timing: clk ring SRAM A_CLK mean 0.388 ns before the mean top flop
  Flat timing: clk partition SRAM B_CLK mean 0.017 ns after the mean partition flop
  Flat timing: clk spread 0.448 ns over flops alone, 0.753 ns over all sinks, the SRAM clocks add 0.306 ns before the earliest flop and 0.000 ns after the latest
  Flat timing: clk skew margin 0.352 ns over flops alone, 0.047 ns over all sinks, against at most 0.8 ns
  CHECK PASS insertion_delay: latest clk sink 2.820 ns at u_partition3/u_registers.g_strip[6].strip_win_width_m1[0]$_DFF_PN1_/CLK
  CHECK PASS clock_skew: clk skew 0.753 ns over all sinks

The latest sinks are partition flops, and every sink earlier than the earliest flop is an SRAM read clock, so the
planned lead of the read clocks accounts for 0.306 ns of the 0.753 ns spread. The registers alone keep 0.352 ns of
margin against the specification's 0.8 ns. The histogram read clocks lead the partition flops by 0.557 ns, about
0.16 ns more than the planned 0.4 ns, and they are the eight earliest sinks. Had they arrived at the planned lead,
the earliest sink would be a ring read clock at 2.136 ns and the spread 0.684 ns (worked out from the figures
above, not timed).

Failing case
------------

``make flat-timing-fail`` also runs the functional slow session on a copy of the functional constraints without the
trigger output delays::

  Flat timing: func slow group trigger_outputs setup has no timed path
  CHECK FAIL flat_groups_func_slow: no timed path in trigger_outputs against a timed path in each of 9 groups

Not checked
-----------

* Each group reports its worst path only. Paths inside a partition, and paths of the top that cross no partition
  edge and reach no listed port, belong to no group and are covered by the whole-design slack alone.
* The case analysis on ``scan_en`` in the shift constraints does not remove the functional data inputs of the scan
  flip-flops, so the shift sessions time the functional paths of every group at the 40 ns period, and their hold
  figures equal the functional ones.
* A group whose names match nothing was seen to fail once, with a wrong ring SRAM pin name in a copy of the script.
  That case has no make target.
