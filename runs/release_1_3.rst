Release 1.3
===========

Release 1.3 closes the two sign-off misses of release 1.2 (:doc:`release_1_2`): the partition's setup at the slow
corner on the old count's increment, which flat timing also found, and one top net over its capacitance limit. It
keeps release 1.2's RTL function, floorplan, outline, pins, supply and clock structure, and is laid out again by a
new run from the RTL, since the mend changes the partition's netlist. No ECO of release 1.2's databases was made,
so no ECO script of this release stays outside the build.

The misses and their causes
---------------------------

1. ``u_histogram0.old_count[1]`` to ``old_count[26]``, -0.564 ns. Synthesis shared the old count's increment
   (``old_count + 1``) with the bypass count (``old_count + 2``), which reaches ``B_DIN``. The SRAM's ``B_DIN``
   hold time is 0.95 ns at the slow corner and ``B_CLK`` arrives about 0.3 ns after the registers, so hold repair
   adds about 1 ns on every path from ``old_count`` to ``B_DIN``; it put four of its delay cells (2.6 ns) on the
   shared gates.
2. ``fanout10883/X``, 360.5 fF against 300 fF. The top's post-route repair judged capacitance on its extraction
   before it rerouted; its antenna rounds then rerouted about 70 nets and put two diodes on this one, and nothing
   judged them again.

The mend
--------

- RTL (62a435a): the two sums are kept instances of ``count_increment`` (``u_next_count``, ``u_bypass_count``),
  so no gate of the one-cycle increment reaches ``B_DIN``. Function unchanged; the histogram unit bench and the
  function sign-off of both levels pass.
- Partition global route (a8808b1): after the antenna repair, slew and capacitance are judged again on the
  global-route estimate, with a repair and another antenna repair for each round that finds a violator (none in
  the release run).
- Top post-route repair (dadd931, 968cd5b, 81f8185): two rounds, the second on an extraction of the first's
  result, so that every net that the first round's antenna repair changed is judged on its routed wires. The
  first round gives the other nets their guides back before it writes its database, a later round resizes and
  adds hold cells but does not rebuffer, and a net that the detailed router leaves without wires is routed again
  from new global routes.
- The same two-round repair on the routed partition (1abff15): its second round writes the flow's ``6_1_fill``
  database, from which the final report, layout and views follow.
- Area recovery after the clock tree (1abff15) may no longer swap a cell for a delay cell, and keeps the size of
  cells that an SRAM output drives.
- Each histogram overflow flag is clocked from its SRAM's ``B_CLK`` net (22b885d).

The last three came from the first run below. No constraint, limit, margin or uncertainty was relaxed, and no
timing exception was added.

The runs
--------

Each run is ``make signoff`` in a fresh clone of the commit named, with an empty build, on 8 threads
(``SIGNOFF_JOBS=6 NUM_CORES=8``).

=================  ============  ===========================================================================
Run                Commit        Outcome
=================  ============  ===========================================================================
First              dadd931       The RTL split, the partition's electrical check after its antennas and the
                                 top's two rounds; brought to 968cd5b (the top's guides) during the partition's
                                 flow. The old count's path no longer appeared among the worst paths, but
                                 partition sign-off ended OPEN on ``slack`` (its pending row): -0.243 ns on the
                                 histogram loop (``A_DOUT[2]`` to ``B_DIN[29]``), -0.222 ns at
                                 ``u_registers.register_data[8]`` and three more loop endpoints down to
                                 -0.069 ns. Stopped in the top's sign-off
Release            1abff15       The partition's post-route repair and the area recovery's limits; brought to
                                 22b885d (overflow flags' clock) during global placement, to 81f8185 (unrouted
                                 net retry) after the partition's second repair round stopped with FLW-0911,
                                 to 02b24f0 (``signoff/pending``) before the partition's sign-off, and to
                                 7db3ae1 (``signoff/pending``) and 6c63fbb (clock fanout split) for the top's
                                 repair and sign-off, which ran again
=================  ============  ===========================================================================

In the first run, the tree stage had turned 92 cells that are not hold cells into ``sg13g2_dlygate4sd3_1``; of its
steps, only the area recovery sizes cells down. One was a ``sg13g2_buf_8`` (``place4582``) on the register read
path, which then drove 218 fF in 1.56 ns, and the buffer on ``A_DOUT[2]`` went from ``sg13g2_buf_4`` to
``sg13g2_buf_1``. Read from the databases of the stages before and after it::

  4_1_pre_repair_hold_setup: place4582=sg13g2_buf_8 ... max_cap5895=sg13g2_buf_4
  4_1_cts:                   place4582=sg13g2_dlygate4sd3_1 ... max_cap5895=sg13g2_buf_1
    non-hold cells as dlygate: 92

Trials on copies of the first run's build, in the development checkout:

- The partition's two-round repair on the first run's routed partition: the first round read -0.243 ns on its
  extraction, as sign-off had, and left -0.018 ns; its rebuffering failed on the path left (RSZ-0075 on
  ``A_DOUT[31]`` and two gates behind it), and a fresh global route at the start of the round (in an uncommitted copy of the script) changed nothing.
  The second round stopped in the timing repair with RSZ-0074 (a global route to one of two pins); without
  rebuffering it left -0.004 ns. Partition sign-off then failed only ``slack``: -0.007 ns from ``A_DOUT[31]`` to
  ``u_histogram0.overflow``, whose clock arrived 0.38 ns before ``B_CLK``, while every path that the flag starts
  had 2.9 ns or more to spare.
- The top's second round on release 1.2's routed top (4 threads, release 1.2's partition views): it read the one
  capacitance violator on its extraction, split ``net10882`` (``fanout10883``'s output) along its wire and
  rerouted 75 nets; an extraction of its result read 0 slew and 0 capacitance violators. The first version
  stopped with 45 nets that had neither wires nor guides (FLW-0910), which the guides given back mended.

The first run's top showed why the top needs its second round: its first round read -2.190 ns on
``u_daq_readout`` entry registers and 1 capacitance violator, and repaired them to +0.109 ns; after that round's
antenna repair the second round read -0.604 ns again, and repaired it to +0.072 ns (the flow's figures).

The release run
---------------

``make signoff`` started at 22:31 in a fresh clone of 1abff15 with an empty build, on 8 threads. The clone was
brought forward in these steps, each before the stage that its change touches:

- 22b885d (overflow flags' clock) during the partition's global placement, before its clock tree.
- 81f8185 after the partition repair's second round stopped with FLW-0911 (``strip_phase[42]`` left without
  wires); ``make signoff`` was started again and redid both rounds from the routed partition, whose stages were up
  to date. The second round then logged ``1 nets left without wires, first strip_phase[42], routed again from new
  global routes (pass 1)`` and ended with none.
- 02b24f0 and 7db3ae1 (``signoff/pending``) before each level's sign-off read it. The top's sign-off had already
  started when 7db3ae1 arrived.
- The top's first sign-off failed ``electrical``: ``clkbuf_0_hclk/X`` drove 16 loads against the limit of 8, and
  the stale pending row was reported (``nothing fails under the pending row ... remove the row``). The clone was
  brought to 6c63fbb (a clock driver over the fanout limit split into groups under copies of it), that sign-off
  was stopped, and ``make top-do-eco`` ran both repair rounds again from the routed top, followed by the same
  ``signoff run signoff/knifefish.toml -j 6 --record --out build/signoff/knifefish`` and the own checks of
  ``make signoff-own-checks`` (the scan, four-state and strict antenna checks beside the top's sign-off, the rest
  after it). The partition's repair, also in ``flow/knifefish/eco.tcl``, has no clock driver over the limit, so its
  layout is the one that 6c63fbb makes.

The last check ended at 01:25, 2 hours 54 minutes after the start. The partition's stage lines::

  Placement: 1094 single-pin tie cells, 935 removed by sharing
  Clocks: u_histogram0.overflow$_DFF_P_ on the net of u_histogram0.u_sram.u_macro/B_CLK, 1.937 ns against B_CLK 1.888 ns (slow)
  Clocks: u_histogram1.overflow$_DFF_P_ on the net of u_histogram1.u_sram.u_macro/B_CLK, 1.943 ns against B_CLK 1.879 ns (slow)
  Before area recovery: 19306 cells, 411617 um2; 1656 hold buffers, 27042 um2, 6.57% of the cell area
  Clock tree repaired: slow setup WNS 0.038 ns TNS 0.000 ns, hold WNS 0.243 ns TNS 0.000 ns
  Clock tree repaired: 19306 cells, 410053 um2; 1656 hold buffers, 27042 um2, 6.59% of the cell area
  Global route: after antenna repair 1, 0 slew and 0 capacitance violators
  Global route: slow setup WNS 0.013 ns TNS 0.000 ns, hold WNS 0.361 ns TNS 0.000 ns
  Global route: 19493 cells, 412674 um2; 1778 hold buffers, 28998 um2, 7.03% of the cell area

The partition's post-route repair (``build/channel_partition/eco_first`` and ``eco``)::

  ECO: slow setup WNS -0.074 ns TNS -0.074 ns, hold WNS 0.362 ns TNS 0.000 ns        (first round, on its extraction)
  ECO: clock pin buffer for u_histogram0.overflow$_DFF_P_/CLK, 0.141 ns
  ECO: clock pin buffer for u_histogram1.overflow$_DFF_P_/CLK, 0.138 ns
  ECO repaired: slow setup WNS 0.052 ns TNS 0.000 ns, hold WNS 0.362 ns TNS 0.000 ns
  ECO: slow setup WNS 0.031 ns TNS 0.000 ns, hold WNS 0.344 ns TNS 0.000 ns        (second round, on its extraction)
  ECO: before the repair, 0 slew and 0 capacitance violators
  ECO repaired: slow setup WNS 0.053 ns TNS 0.000 ns, hold WNS 0.344 ns TNS 0.000 ns

The top's (``build/knifefish/eco_first`` and ``eco``), in the repeated repair::

  ECO: slow setup WNS -0.414 ns TNS -1.095 ns, hold WNS 0.169 ns TNS 0.000 ns        (first round)
  ECO: clock driver clkbuf_0_hclk drove 16 loads, now 2 copies of it
  ECO repaired: slow setup WNS 0.082 ns TNS 0.000 ns, hold WNS 0.169 ns TNS 0.000 ns
  ECO: slow setup WNS 0.077 ns TNS 0.000 ns, hold WNS 0.168 ns TNS 0.000 ns        (second round)
  ECO: before the repair, 0 slew and 0 capacitance violators
  ECO: repair changed 0 cells

The first round's -0.414 ns was ``u_calibration_engine/window_sum[35]``, which the flow's global-route repair had
left at -0.175 ns; six cells were resized.

Sign-off (``signoff run``, extracted parasitics, 5% OCV)::

  SIGNOFF PASS channel_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS knifefish: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run signoff/NAME.toml --release`` on that build, each level with an ``--out`` of its own, at 6c63fbb with
the run's ``runs/signoff.csv``::

  SIGNOFF PASS channel_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS knifefish: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the partition scores 27 of 30 mutants and 16 of 20 control mutants, the top 29 of 30 and 17 of
20.

The project's own checks: scan shift through every chain of both levels (904, 904, 904 and 901 flops in each
partition), the four-state reset simulation, utilization 51.92%, channels 40 um, taps within 2, 3 and 3 ps, hold
buffers 7.19% and 2.37%, IR drop 0.270% summed, TopMetal2 spacing, clock slew limits, insertion delay 3.242 ns,
supply feed points, supply current density (worst 57.7%), the stricter antenna reading (six gates between 200 and
220, worst 218.3) and flat timing at both corners in both modes pass. One fails, and stands in ``signoff/pending``::

  Flat timing: clk earliest 2.295 ns at u_l1_ring/g_bank[1].u_ram/u_macro/A_CLK, mean 2.657 ns, latest 3.242 ns at u_calibration_engine/window_sum[31]$_DFFE_PN0P_/CLK
  Flat timing: clk partition flop, 14452 sinks, mean 2.652 ns, earliest 2.447 ns at u_partition0/u_registers.request_wdata[4]$_DFF_P_/CLK, latest 3.112 ns at u_partition3/u_histogram1.overflow$_DFF_P_/CLK
  Flat timing: clk spread 0.795 ns over flops alone, 0.947 ns over all sinks, the SRAM clocks add 0.152 ns before the earliest flop and 0.000 ns after the latest
  CHECK FAIL clock_skew: clk skew 0.947 ns over all sinks against at most 0.8 ns

The latest top sink hangs on ``clkbuf_leaf_71_clk_top_regs``, whose parent ``clkbuf_5_30_0_clk_top_regs`` drives
515 fF of wire; the leaf's arc reads 0.679 ns, where ``clkbuf_leaf_88_clk_top_regs`` on the launching side of the same path reads
0.178 ns. The overflow flags, moved onto
their SRAM's ``B_CLK`` net in this release, came out 0.2 ns after ``B_CLK``, behind the clock pin buffers that the
post-route repair gave them for 0.14 ns of slew: the move fixed their setup and cost skew. Not tried: a buffer
halfway along that top clock net, and a leaf of the flags' own beside ``B_CLK``.

Release 1.2 against release 1.3
-------------------------------

Both from their release runs (sign-off figures and ``make targets``). A figure of 1.3 worse than 1.2's is marked.

==============================================  ======================  ======================================
Figure                                          Release 1.2             Release 1.3
==============================================  ======================  ======================================
Partition setup, slow                           -0.564 ns, missed       +0.064 ns
Partition hold, fast                            +0.023 ns               +0.039 ns
Top setup, hold                                 +0.608, +0.036 ns       +0.077, +0.031 ns, worse
Top pins over capacitance                       1 (360.5 fF), missed    0
Flat setup, hold                                -0.564 ns missed,       +0.040, +0.031 ns
                                                +0.017 ns
Latest clock sink                               2.901 ns                3.242 ns, worse
Skew over all sinks                             0.749 ns                0.947 ns, missed
Read-clock lead, slow                           0.618 and 0.655 ns      0.548 and 0.577 ns
Partition utilization                           51.89%                  51.92%, worse
Partition cells placed, cell area               19,500, 413,202 um2     19,543, 413,453 um2, worse
Partition hold buffers                          7.16%                   7.19%, worse
Top cells placed, cell area                     18,746, 349,321 um2     18,973, 353,784 um2, worse
Top hold buffers                                1.50%                   2.37%, worse
IR drop, both levels summed                     0.244%                  0.270%, worse
Supply current density, worst bound             65.9%                   57.7%
Scan enable in shift, setup and hold (flat)     +15.079, +0.361 ns      +13.858 ns worse, +0.556 ns
Ring SRAM read paths at global routing          +1.165 ns               +1.118 ns, worse
Strict antenna reading, worst ratio             206.5 (2 gates)         218.3 (6 gates), worse
Partition mutants, all and control              27 of 30, 17 of 20      27 of 30, 16 of 20, worse
==============================================  ======================  ======================================

``make handoff`` in the release clone, brought to 7588c8a, which adds only these records, the README and the
run's ``runs/signoff.csv``, wrote the 28 views with a manifest naming 7588c8a with a clean tree and both sign-offs
``PASS``::

  CHECK PASS handoff: 28 views, none missing or older than its database

What was not run
----------------

The first run's top was not signed off. No simulation of three or more updates of one bin in consecutive cycles was
added, so the new control survivor in ``count_increment`` (the next count's step of 1 made 0) stands.
