Release 1.4
===========

Release 1.4 closes the one miss of release 1.3 (:doc:`release_1_3`): clock skew over all ``clk`` sinks of both
levels, 0.947 ns against 0.8 ns in its flat timing. It keeps release 1.3's RTL, floorplan, outline, pins, supply
and clock structure, and is laid out again by a new run, since one mend is in the partition's clock tree and the
other in the top's global route. No ECO of release 1.3's databases was made, so no ECO script of this release
stays outside the build.

The miss and its causes
-----------------------

Read from release 1.3's release run (its flat timing on sign-off's extraction, slow corner, and its databases):

1. The latest sink, ``u_calibration_engine/window_sum[31]`` at 3.242 ns, hangs on
   ``clkbuf_leaf_71_clk_top_regs``. Its parent net ``clknet_5_30_0_clk_top_regs`` has its seven pins within
   1,078 um (half perimeter) along the channel between the ring SRAM row and partition 1, but the global router
   took it 4,269 um round partition 1, and the detailed router followed: 4,041 um of wire (Metal2 1,069, Metal3
   1,239, Metal4 1,178, Metal5 500, TopMetal1 37 um), up to y = 2,793 um. It extracted at 373 fF, against 70 to
   121 fF for the other level-5 nets of that tree. The leaf's input slew was 0.80 ns and its output came at
   3.240 ns; the net's other five leaves at 2.898 to 2.951 ns, and every other leaf of the tree at 2.584 to
   2.752 ns. Four more clock nets ran far round in the same global route: three gated-clock nets (pins 149 to
   176 um apart, guides 1,094 to 1,253 um) and ``clknet_0_hclk`` (17 pins, 749 um).
2. The partitions' overflow flags arrived at 3.108 to 3.112 ns, 0.2 ns after their SRAM's ``B_CLK`` (2.893 to
   2.908 ns). Release 1.3 had put each flag on its ``B_CLK`` net, but the flag is placed with the logic that it
   feeds, about 600 um from the ``B_CLK`` leaf, and the post-route repair gave its clock pin a buffer for 0.14 ns
   of slew.

With the earliest sink at 2.295 ns (the ring SRAMs' ``A_CLK``, early by design), every sink must arrive by
3.095 ns. Without these two groups the latest sink of release 1.3 was at 2.951 ns.

The mend
--------

- Top global route (95f1be4): after the routes found alone are laid in, every other clock net whose guides run
  over twice its pins' half perimeter and 300 um more (``CLOCK_DETOUR_RATIO``, ``CLOCK_DETOUR_UM``) is routed again
  alone on Metal5 and TopMetal1, as the trunk is, and takes that route if it is at least a quarter shorter.
- Partition clock tree (edf978e, 3d0738b, 7b01fc9): each overflow flag gets a clock buffer of its own, fed from
  the net that feeds its SRAM's ``B_CLK`` leaf and standing halfway between that leaf and the flag; of
  ``sg13g2_buf_16`` to ``sg13g2_buf_1`` it takes the size that brings the flag nearest ``B_CLK`` at the tree's
  estimate, among those that keep the flag's clock slew under 80% of the post-route repair's limit for a clock pin
  buffer.
- Top clock tree (d77c45d): a tree buffer whose loads' centroid lies more than 300 um from it
  (``TREE_BUFFER_REACH_UM``) is moved there and legalized before the delay line and the SRAM clocks are set.
- Post-route repair (4f26e9c): the later round of each level leaves ``repair_design`` out, and splits its slew and
  capacitance violators along their routed wires (found in the first run below).
- Top post-route repair (97208f1): a ring SRAM whose ``A_CLK`` leads the top registers' mean by more than 0.3 ns on
  the repair's extraction (``ECO_READ_CLOCK_LEAD_MAX``) gets one more buffer or delay cell beside the pin (found in
  the second run below).

No constraint, limit, margin or uncertainty was relaxed, no timing exception was added, and no sink was left out
of the measurement. The RTL is release 1.3's.

Trials and runs
---------------

Every trial and run below was made in a development clone on a copy of release 1.3's build, at the commit named,
with 8 threads for each level unless a thread count is given. Since the clone's files were newer than the copied
databases, every stage that ran was made again from its inputs; the partition's databases up to placement came out
with release 1.3's checksums.

- Top global route, 95f1be4, on release 1.3's placed and clock-tree top with release 1.3's partition views (6
  threads), then detailed routing and the two repair rounds. The global route found the five nets and routed four
  of them again::

    Global route: clock net clknet_5_30_0_clk_top_regs runs 4269 um for pins 1078 um apart
    Global route: clock net clknet_5_30_0_clk_top_regs now runs 1216 um alone, was 4269 um
    Global route: clock net clknet_4_7_0_clk_gated_3 now runs 202 um alone, was 1253 um
    Global route: clock net clknet_4_6_0_clk_gated_5 now runs 180 um alone, was 1094 um
    Global route: clock net clknet_4_1_0_clk_gated_6 now runs 180 um alone, was 1152 um
    Global route: clock net clknet_0_hclk keeps its route of 749 um, 756 um alone

  Detailed routing ended with 0 violations. The first repair round read -0.855 ns at
  ``u_calibration_engine/window_sum[35]``, whose capturing leaf no longer came late, and resized 18 cells to
  +0.072 ns; the second read +0.059 ns. On the flow's extraction the top's leaves then arrived at 2.523 to
  2.700 ns, ``clkbuf_leaf_71_clk_top_regs`` at 2.679 ns.
- Partition tree at edf978e, flag buffer beside the flag, a run of the partition from synthesis in a clone of
  release 1.3's build (its databases up to placement came out with release 1.3's checksums). On the routed
  partition (flow's extraction, slow corner) ``B_CLK`` came at 1.879 ns against 1.796 and 1.785 ns in release 1.3,
  since the leaf's input net now carried the wire to the flags (175 fF against 29 fF), and the flags at 1.928 and
  1.929 ns against 1.988 and 1.989 ns. The partition's own sinks spread 0.742 ns, from ``A_CLK`` to the flags,
  which left 45 ps of the limit for the top. Its top was stopped.
- 3d0738b, the buffer beside the ``B_CLK`` leaf: the tree stage stopped on its own check, since even a
  ``sg13g2_buf_16`` left 0.120 ns of slew at the flag, about 600 um away, at the tree's estimate.
- The buffer at three places on that run's tree (estimate, slow corner, ``u_histogram0``)::

    beside the leaf   sg13g2_buf_16  +0.065 ns from B_CLK, slew 0.120 ns, B_CLK +0.011 ns
    halfway           sg13g2_buf_16  +0.032 ns from B_CLK, slew 0.050 ns, B_CLK +0.022 ns
    beside the flag   sg13g2_buf_1   +0.048 ns from B_CLK, slew 0.046 ns, B_CLK +0.030 ns

- First run at 7b01fc9 (buffer halfway), ``make signoff`` in the development clone. On the routed partition
  (flow's extraction) ``A_CLK`` came at 1.219 and 1.260 ns, ``B_CLK`` at 1.821 ns and the flags at 1.864 and
  1.869 ns, a spread of 0.650 ns. Partition sign-off failed ``electrical`` on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_histogram0.u_sram.u_macro/B_ADDR[7] 1.231 ns (at most 0.5952)

  The repair's ``repair_design`` had put a buffer on that 858 um routed net in each round, a ``sg13g2_buf_2``
  in the first, judged by the second round's extraction as a slew violator, and a ``sg13g2_buf_1`` in the second,
  which drove 145 fF and which nothing judged. 4472a12 took this for a repeater for wire length; a rerun of the
  first round logged no long wire, and 4f26e9c mends it: a later round leaves ``repair_design`` out and splits
  its violators along their routed wires. The top of that run was stopped after its global route. Its tree had
  ``clkbuf_5_29_0_clk_top_regs`` 750 um east of its six leaves, across a ring SRAM; those leaves were the latest
  of the tree at the estimate (3.036 to 3.047 ns against 2.611 ns for the earliest leaf), with input slews of 0.49
  to 0.52 ns, and the flow's estimate put the top's registers at 3.012 to 3.718 ns against the ring SRAMs'
  ``A_CLK`` at 2.855 to 2.881 ns.
- d77c45d's tree step on that top's placement (6 threads): 14 buffers moved, three of the register tree and
  eleven of gated trees, and the top's registers came at 3.012 to 3.656 ns at the estimate (fast corner 1.440 to
  1.820 ns against 1.440 to 1.910 ns); setup after the tree +0.215 ns against +0.204 ns, 228 hold buffers
  against 224.

The first run's partition sign-off failed, and its top was stopped after its global route. In the same clone,
brought to 4f26e9c (the partition's repair) and d77c45d (the top's tree), the partition's repair rounds, final
stage and views ran again, and then ``make signoff`` (``SIGNOFF_JOBS=6 NUM_CORES=8``), which built the top from
synthesis with the new views. This second run (rows P8 and T8) signed off both levels::

  SIGNOFF PASS channel_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS knifefish: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's first sign-off in that run found no specification lock beside the clone (``lock`` not applicable,
28 passed); it was run again, unchanged, once the lock was reachable, and that second run is the one above. Flat
timing of the second run missed the skew::

  Flat timing: clk ring SRAM A_CLK, 4 sinks, mean 2.156 ns, earliest 2.112 ns at u_l1_ring/g_bank[2].u_ram/u_macro/A_CLK, latest 2.177 ns at u_l1_ring/g_bank[1].u_ram/u_macro/A_CLK
  Flat timing: clk top flop, 2715 sinks, mean 2.555 ns, earliest 2.333 ns at u_l1_ring/read_word[25]$_DFF_P_/CLK, latest 2.677 ns at u_daq_readout/g_entry[7].stored[97]$_DFF_P_/CLK
  Flat timing: clk partition flop, 14452 sinks, mean 2.654 ns, earliest 2.441 ns at u_partition0/u_registers.request_wdata[4]$_DFF_P_/CLK, latest 2.978 ns at u_partition3/u_histogram0.overflow$_DFF_P_/CLK
  Flat timing: clk partition SRAM B_CLK, 8 sinks, mean 2.924 ns, earliest 2.923 ns at u_partition0/u_histogram1.u_sram.u_macro/B_CLK, latest 2.925 ns at u_partition3/u_histogram0.u_sram.u_macro/B_CLK
  CHECK FAIL clock_skew: clk skew 0.866 ns over all sinks against at most 0.8 ns

The mends had worked: the top's registers spread 0.344 ns and the overflow flags came 0.05 ns after ``B_CLK``. But
the top tree came out 0.1 ns before the partitions' registers, which the tree step's estimate had put 0.03 ns
apart, and the tree step had set the ring SRAMs' read clocks 0.4 ns before that, so the earliest sink led the
latest by 0.866 ns. 97208f1 holds that lead to 0.3 ns in the top's post-route repair.

The release run
---------------

The partition is the second run's: its sign-off above and ``signoff run signoff/channel_partition.toml --release``
on it (30 passed). The top's post-route repair and sign-off ran again at 97208f1 in a copy of the second run's
build. In that copy make found every stage before the top's repair up to date, since the copy's files were dated
after the checkout's and ``flow/knifefish/eco.tcl`` and the top's ``config.mk`` after the repair's outputs; the
partition's repair, which the new step skips (it runs only where ``ECO_READ_CLOCK_LEAD_MAX`` is set, at the top), was
not run again, and the partition's sign-off folder was copied from the second run. Then ``make signoff-top``, the
project checks of ``make signoff-own-checks`` with sign-off's extraction, and ``signoff run
signoff/knifefish.toml --release``. The top's repair::

  ECO: slow setup WNS 0.421 ns TNS 0.000 ns, hold WNS 0.127 ns TNS 0.000 ns        (first round)
  ECO: u_l1_ring/g_bank\[2\].u_ram/u_macro A_CLK 0.445 ns ahead of the top registers, now 0.240 ns behind an sg13g2_dlygate4sd1_1
  ECO: 4 SRAM read clocks given a buffer
  ECO repaired: fast setup WNS 2.425 ns TNS 0.000 ns, hold WNS 0.035 ns TNS 0.000 ns
  ECO: u_l1_ring/g_bank\[2\].u_ram/u_macro A_CLK 0.228 ns ahead of the top registers         (second round)
  ECO: split net10842 at (1385.76, 1683.36)
  ECO repaired: slow setup WNS 0.423 ns TNS 0.000 ns, hold WNS 0.094 ns TNS 0.000 ns

On the second round's extraction the four leads were 0.228 to 0.264 ns. Sign-off::

  SIGNOFF PASS channel_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS knifefish: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS channel_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
  SIGNOFF PASS knifefish: 31 passed; not applicable: frozen, rebuilt, faults                    (--release)

Flat timing (slow corner, sign-off's extraction)::

  Flat timing: clk ring SRAM A_CLK, 4 sinks, mean 2.313 ns, earliest 2.301 ns at u_l1_ring/g_bank[1].u_ram/u_macro/A_CLK, latest 2.330 ns at u_l1_ring/g_bank[2].u_ram/u_macro/A_CLK
  Flat timing: clk top flop, 2715 sinks, mean 2.559 ns, earliest 2.342 ns at u_l1_ring/read_word[25]$_DFF_P_/CLK, latest 2.686 ns at u_daq_readout/g_entry[7].stored[97]$_DFF_P_/CLK
  Flat timing: clk partition flop, 14452 sinks, mean 2.658 ns, earliest 2.445 ns at u_partition0/u_registers.request_wdata[4]$_DFF_P_/CLK, latest 2.982 ns at u_partition3/u_histogram0.overflow$_DFF_P_/CLK
  Flat timing: clk partition SRAM B_CLK, 8 sinks, mean 2.928 ns, earliest 2.926 ns at u_partition0/u_histogram1.u_sram.u_macro/B_CLK, latest 2.929 ns at u_partition3/u_histogram0.u_sram.u_macro/B_CLK
  CHECK PASS clock_skew: clk skew 0.680 ns over all sinks

Every project check passes: scan shift through every chain of both levels, the four-state reset simulation,
utilization 51.96%, channels 40 um, taps within 2 ps at every corner, hold buffers 7.23% and 1.48%, IR drop 0.286%
summed, TopMetal2 spacing, clock slew limits, insertion delay 2.982 ns, skew 0.680 ns, supply feed points, supply
current density (worst 68.2%), the stricter antenna reading (four gates between 200 and 220, worst 202.5) and flat
timing at both corners in both modes (functional setup +0.064 ns, hold +0.097 ns slow and +0.030 ns fast). Each
check's failure case failed as it should.

Release 1.3 against release 1.4
-------------------------------

==============================================  ======================  ======================================
Figure                                          Release 1.3             Release 1.4
==============================================  ======================  ======================================
Skew over all sinks                             0.947 ns, missed        0.680 ns
Latest clock sink                               3.242 ns                2.982 ns
Partition setup, hold                           +0.064, +0.039 ns       +0.070, +0.051 ns
Top setup, hold                                 +0.077, +0.031 ns       +0.408, +0.033 ns
Flat setup, hold                                +0.040, +0.031 ns       +0.064, +0.030 ns, hold worse
Partition utilization                           51.92%                  51.96%, worse
Partition cells placed, cell area               19,543, 413,453 um2     19,552, 413,770 um2, worse
Hold buffers, partition and top                 7.19%, 2.37%            7.23% worse, 1.48%
Top cells placed, cell area                     18,973, 353,784 um2     18,726, 349,294 um2
IR drop, both levels summed                     0.270%                  0.286%, worse
Supply current density, worst bound             57.7%                   68.2%, worse
Scan enable in shift, setup and hold (flat)     +13.858, +0.556 ns      +14.974, +0.355 ns, hold worse
Strict antenna reading, worst ratio             218.3 (6 gates)         202.5 (4 gates)
Mutants, top and partition (control)            29/30, 27/30 (16/20)    the same
==============================================  ======================  ======================================

What was not run
----------------

``make signoff`` was not run as one command at 97208f1 from an empty build: the release layout is the second run's
with the top's repair and sign-off run again, as above. ``make handoff`` was not run for release 1.4. The partition's
repair was not run at 97208f1, on the argument above. The stage lines of the second run's partition
(``Clocks: u_histogram0.overflow$_DFF_P_ from net delaynet_15_clk through sg13g2_buf_16, 0.036 ns from B_CLK``)
are from its tree step at 7b01fc9, whose partition scripts up to routing equal 97208f1's.
