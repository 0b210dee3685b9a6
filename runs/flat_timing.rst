Flat timing by path group
=========================

``make flat-timing`` times the top and its four partition instances flat, from both levels' netlists and extracted
parasitics, in one session for each mode (``func``, ``shift``) and corner (slow, fast). Besides the slack of the
whole design, each session prints the worst path of nine groups of paths that cross a partition edge or a top port,
and the shift sessions a tenth group for ``scan_en``. Each session writes these paths in full to ``build/targets/flat/MODE_CORNER_groups.rpt`` beside its log. The slow
sessions report setup and the fast sessions hold. Hold between ``clk`` and ``hclk`` is a false path in both modes,
so the bridge crossings report their 8 ns max delay at both corners. A group that matches no pin, port or clock, or
that has no timed path, fails the check ``flat_groups_MODE_CORNER``.

The figures below are an excerpt of the release 1.0 run, ``make signoff`` from an empty build at commit f73c6bf,
which runs ``make flat-timing`` on the routed databases (the same as those of runs P3 and T6) and on sign-off's
corner extraction of both levels::

  make flat-timing FLAT_TOP_SPEF=build/signoff/knifefish/parasitics/%.spef \
    FLAT_PARTITION_SPEF=build/signoff/channel_partition/parasitics/%.spef \
    TARGETS_TOP_SPEF=build/signoff/knifefish/parasitics/%.spef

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
scan_enable         shift only: from ``scan_en`` to the scan select pins and clock-gate test enables (``SCE``), of the
                    top and of the partitions, each of the four reported
==================  ===============================================================================================

Worst slack of each group
-------------------------

==================  ==============  ==============  ==============  ==============
Group (ns)          func, slow      shift, slow     func, fast      shift, fast
==================  ==============  ==============  ==============  ==============
strip_inputs        +0.258          +25.642         +0.976          +0.976
partition_to_top    +2.299          +26.437         +0.259          +0.259
top_to_partition    +1.958          +15.650         +0.503          +0.503
edge_strips         +2.989          +34.673         +1.193          +1.193
bridge_crossings    +4.815 (max)    +4.815 (max)    +6.733 (max)    +6.733 (max)
ring_reads          +1.265          +32.949         +2.001          +2.001
trigger_outputs     +3.370          +29.254         +0.083          +0.083
daq_outputs         +4.216          +29.200         +0.034          +0.034
ahb_outputs         +9.815          +28.815         +0.185          +0.185
scan_enable         --              +15.650         --              +0.407
==================  ==============  ==============  ==============  ==============

The functional sessions print::

  Flat timing: func slow group strip_inputs setup slack 0.258 ns, endpoint u_partition2/phase_capture[101]$_DFF_PN0_/D, startpoint strip_phase[341]
  Flat timing: func slow group partition_to_top setup slack 2.299 ns, endpoint u_ahb_bridge/done_rdata[12]$_DFFE_PP_/D, startpoint u_partition3/u_registers.bus_rdata[12]$_DFF_PN0_/Q
  Flat timing: func slow group top_to_partition setup slack 1.958 ns, endpoint u_partition0/u_registers.g_strip[2].strip_win_width_m1[1]$_DFF_PN1_/RESET_B, startpoint main_reset_q$_DFF_PN0_/Q
  Flat timing: func slow group edge_strips setup slack 2.989 ns, endpoint u_partition2/u_cut.upper[0]$_DFF_PN0_/D, startpoint u_partition3/u_aligner.aligned[0]$_DFF_PN0_/Q
  Flat timing: func slow group bridge_crossings max delay slack 4.815 ns, endpoint u_ahb_slave/hrdata[28]$_DFFE_PN0P_/D, startpoint u_ahb_bridge/hold_error$_DFFE_PP_/Q
  Flat timing: func slow group ring_reads setup slack 1.265 ns, endpoint u_l1_ring/read_word[5]$_DFF_P_/D, startpoint u_l1_ring/g_bank[0].u_ram/u_macro/A_DOUT[5]
  Flat timing: func slow group trigger_outputs setup slack 3.370 ns, endpoint trig_data[30], startpoint u_trigger_output/trig_data[30]$_DFF_PN0_/Q
  Flat timing: func slow group daq_outputs setup slack 4.216 ns, endpoint daq_valid, startpoint u_daq_readout/daq_valid$_DFFE_PN0P_/Q
  Flat timing: func slow group ahb_outputs setup slack 9.815 ns, endpoint hrdata[3], startpoint u_ahb_slave/hrdata[3]$_DFFE_PN0P_/Q
  CHECK PASS flat_groups_func_slow: 9 groups timed, worst slack 0.258 ns (setup) in strip_inputs

  Flat timing: func fast group strip_inputs hold slack 0.976 ns, endpoint u_partition3/phase_capture[47]$_DFF_PN0_/D, startpoint strip_phase[407]
  Flat timing: func fast group partition_to_top hold slack 0.259 ns, endpoint u_trigger_output/frame[92]$_DFF_P_/D, startpoint u_partition3/u_cut.hit_out[20]$_DFF_PN0_/Q
  Flat timing: func fast group top_to_partition hold slack 0.503 ns, endpoint u_partition2/u_registers.request_wdata[6]$_DFF_PN0_/D, startpoint u_register_bus/bus_wdata[70]$_DFFE_PN0P_/Q
  Flat timing: func fast group edge_strips hold slack 1.193 ns, endpoint u_partition1/u_cut.lower[1]$_DFF_PN0_/D, startpoint u_partition0/u_aligner.aligned[23]$_DFF_PN0_/Q
  Flat timing: func fast group bridge_crossings max delay slack 6.733 ns, endpoint u_ahb_slave/hrdata[28]$_DFFE_PN0P_/D, startpoint u_ahb_bridge/hold_error$_DFFE_PP_/Q
  Flat timing: func fast group ring_reads hold slack 2.001 ns, endpoint u_l1_ring/read_word[126]$_DFF_P_/D, startpoint u_l1_ring/g_bank[3].u_ram/u_macro/A_DOUT[30]
  Flat timing: func fast group trigger_outputs hold slack 0.083 ns, endpoint trig_data[24], startpoint u_trigger_output/trig_data[24]$_DFF_PN0_/Q
  Flat timing: func fast group daq_outputs hold slack 0.034 ns, endpoint daq_last, startpoint u_daq_readout/daq_last$_DFFE_PN0P_/Q
  Flat timing: func fast group ahb_outputs hold slack 0.185 ns, endpoint hrdata[22], startpoint u_ahb_slave/hrdata[22]$_DFFE_PN0P_/Q
  CHECK PASS flat_groups_func_fast: 9 groups timed, worst slack 0.034 ns (hold) in daq_outputs

Setup across the partition edges is tightest on the strip inputs (+0.258 ns). The ring reads, whose registers now
stand under their SRAM pins, keep +1.265 ns, against +0.164 ns in run T5. The design's worst setup path (+0.065 ns)
lies inside a partition and belongs to no group. Hold is tightest at the DAQ and trigger output ports, whose minimum
output delay is 0 ns. The edge strips, whose launch and capture registers sit on different partition taps, keep
+1.193 ns of hold at the fast corner.

Scan enable
-----------

Up to commit 95954f0 the shift constraints held ``scan_en`` at 1, so no session timed it. They now hold only
``test_mode`` at 1 and time ``scan_en`` as an input of ``clk`` with 10 ns of the 40 ns period, counted from the mean
register arrival like every other port. The shift sessions print the group's four filters::

  Flat timing: scan_en reaches 2823 scan select pins in the top and 14340 in the partitions
  Flat timing: scan_en reaches 9 clock-gate test enables in the top and 208 in the partitions
  Flat timing: shift slow group scan_enable setup slack 23.864 ns to u_ahb_slave/hrdata[23]$_DFFE_PN0P_/SCE
  Flat timing: shift slow group scan_enable setup slack 17.908 ns to u_partition3/u_aligner.aligned[8]$_DFF_PN0_/SCE
  Flat timing: shift slow group scan_enable setup slack 21.650 ns to u_daq_readout/g_entry[2].u_entry_gate/u_cell/SCE
  Flat timing: shift slow group scan_enable setup slack 15.650 ns to u_partition3/u_rate.u_hold_gate.u_cell/SCE
  Flat timing: shift fast group scan_enable hold slack 0.407 ns to u_calibration_engine/result[297]$_DFFE_PN0P_/SCE
  Flat timing: shift fast group scan_enable hold slack 1.393 ns to u_partition0/u_aligner.g_strip[11].line[38]$_DFF_PN0_/SCE
  Flat timing: shift fast group scan_enable hold slack 1.794 ns to u_trigger_output/u_frame_gate/u_cell/SCE
  Flat timing: shift fast group scan_enable hold slack 2.173 ns to u_partition0/u_aligner.g_strip[19].u_line_gate.u_cell/SCE

Every one of the 17,163 scan flip-flops and 217 clock gates is reached, the 108 of the ``hclk`` chain included.
Setup is tightest at the partitions' clock gates (+15.650 ns), whose clock comes ahead of the leaf buffers that
the flip-flops wait for. The same path is now the worst of ``top_to_partition`` in the shift mode (+23.608 ns
before, with ``scan_en`` held). Hold is tightest at a select pin of the top, where ``scan_en`` passes three buffers
after the port and the launch reference, a partition register near the mean arrival, comes 0.084 ns before the
capturing flip-flop's clock::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_calibration_engine/result[297]$_DFFE_PN0P_
            (rising edge-triggered flip-flop clocked by clk)
                              0.000    1.070 v input external delay
       1    0.018    0.026    0.016    1.085 v scan_en (in)
       5    0.317    0.116    0.076    1.161 v fanout10338/X (sg13g2_buf_4)
       4    0.084    0.182    0.179    1.360 v fanout9888/X (sg13g2_buf_1)
       5    0.035    0.080    0.125    1.500 v u_calibration_engine/fanout9887/X (sg13g2_buf_1)
                     0.080    0.004    1.504 v u_calibration_engine/result[297]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
                              1.154 ^ u_calibration_engine/result[297]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                              0.050    1.204   clock uncertainty
                             -0.108    1.097   library hold time
                                       0.407   slack (MET)

In the other nine groups the shift mode's hold figures equal the functional ones, path for path. The kit's scan
flip-flop checks hold at ``D`` and at ``SCD`` whatever ``SCE`` is, so neither mode's case analysis removes a check;
both modes build the same clock tree, hold does not depend on the period, and every minimum port delay of the top
is 0 ns in both. Hold differs only where a mode adds a start point, as ``scan_en`` does here.

Clock skew
----------

The slow functional session measures ``clk`` at 17,075 sinks (every flip-flop and SRAM clock pin, clock gates left
out) and sorts them by kind:

========================  =======  ===========  ========  ==========
Sinks (ns)                Count    Earliest     Mean      Latest
========================  =======  ===========  ========  ==========
partition flop            14,340   2.431        2.658     2.898
top flop                  2,715    2.307        2.527     2.634
partition SRAM ``A_CLK``  8        2.186        2.189     2.192
partition SRAM ``B_CLK``  8        2.842        2.845     2.848
ring SRAM ``A_CLK``       4        2.134        2.151     2.166
========================  =======  ===========  ========  ==========

::

  Flat timing: clk ring SRAM A_CLK mean 0.375 ns before the mean top flop
  Flat timing: clk partition SRAM A_CLK mean 0.470 ns before the mean partition flop
  Flat timing: clk partition SRAM B_CLK mean 0.186 ns after the mean partition flop
  Flat timing: clk spread 0.590 ns over flops alone, 0.763 ns over all sinks, the SRAM clocks add 0.173 ns before the earliest flop and 0.000 ns after the latest
  Flat timing: clk skew margin 0.210 ns over flops alone, 0.037 ns over all sinks, against at most 0.8 ns
  CHECK PASS insertion_delay: latest clk sink 2.898 ns at u_partition3/u_registers.g_strip[4].strip_delay[0]$_DFF_PN0_/CLK
  CHECK PASS clock_skew: clk skew 0.763 ns over all sinks

The earliest sinks are the four ring SRAM read clocks (2.134 to 2.166 ns), then the eight histogram read clocks
(2.186 to 2.192 ns), and the latest are partition flops of the strip registers (2.898 ns). Every sink earlier
than the earliest flop is an SRAM read clock, so the planned lead of the read clocks accounts for 0.173 ns of the
0.763 ns spread. The spread over flip-flops alone is 0.590 ns, 0.142 ns more than in run T5: the top's flops
arrive 0.131 ns before the partitions' flops on average. The margin against the specification's 0.8 ns is 37 ps
over all sinks and 0.210 ns over the flip-flops alone. In run T5 the spread was 0.753 ns over all sinks and
0.448 ns over flip-flops.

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
* The functional sessions hold ``scan_en`` and ``test_mode`` at 0, as sign-off does, and the shift sessions time the
  functional paths of every group at the 40 ns period, so at the slow corner they add only the ``scan_enable``
  group's setup to the functional sessions' figures.
* A group whose names match nothing was seen to fail once, with a wrong ring SRAM pin name in a copy of the script.
  That case has no make target.
