Strip port buffers
==================

Run T3 (:doc:`top_rebuild`) left one sign-off item open: the 576 strip ports went straight to their partition
pins, because the partitions stood 10 um inside the north and south die edges and that margin had neither a row
nor a supply for a buffer. Runs T4 and T5 are the top with a floorplan that gives each strip a port buffer at the
die edge. Both are ``make signoff`` from a clean clone on 8 threads, T4 at commit 967fb4c and T5 at commit
d803e30.

Strip margins and supply ring
-----------------------------

The north and south margins grow from 10 um to 25 um (``STRIP_MARGIN_UM``), so the die is 2,200 x 2,830 um. The
core is inset 9.6 um from the die edge (``CORE_INSET_UM``), which leaves two rows in each strip margin between the
core edge and the partitions' 5 um halo. The partitions cut these rows off from the spine's grid, so
``flow/knifefish/pdn.tcl`` adds a ring of two 2.5 um lines 2 um outside the core, on TopMetal2 along the north and
south edges and on TopMetal1 along the west and east edges. The die-wide TopMetal2 straps cross and feed the ring at
the west and east edges, and the top's TopMetal1 stripes run down to it (``-extend_to_core_ring``), so that each
row's Metal1 rails meet a stripe of their own net every 75.6 um. The west and east margins stay 10 um and hold
only the ring, so their mouth walls no longer block TopMetal1. The flow's own port buffers (``buffer_ports``) are
now kept on the strips, and placement put every one of them in its margin, within 0.96 um of its port across.

Three first attempts stopped, each on a figure that the wider core edge had moved:

* A core inset of 10 um snapped to 10.08 um and left the west partitions outside the core::

    [ERROR MPL-0034] Cannot place u_partition0 at (10, 1735) (1080, 2805), outside of the core (10.08, 11.34) (2189.76, 2819.88).

  The inset is now 9.6 um, 20 Metal2 pitches.
* The TopMetal1 stripes' offset counts from the core edge, and the 4.6 um shift moved the stripe that fed the rows
  in the 20 um gap between the SRAM columns out of it::

    [WARNING PDN-0178] Remaining channel (1561.9200, 1152.6800) - (1571.5200, 1364.8000) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

  The offset is now 9.0 um, which keeps every stripe at its place of run T3.
* The H-tree's first buffer was planned 5 um in from the west die edge, now outside the rows::

    [ERROR FLW-0913] H-tree: no row for htree_port near (5.50, 1690.08)

  It now stands 2 um inside the core's west edge.

Global routing then ended with no overflow (224,297 of 872,463 edges used, against 219,572 of 815,445 in T3), and
detailed routing with no violation in 17.5 minutes, against 51.7 in T3.

Two new misses
--------------

T4 passed ``electrical`` with every port buffered, but failed two other items::

  fail setup/func/slow_1p08V_125C: -0.0816 ns (at least 0), u_l1_ring/g_bank[1].u_ram/u_macro/A_DOUT[3] to u_l1_ring/read_word[35]$_DFF_P_/D
  fail slew/func/typ_1p20V_25C: 155.42 ps (at most 150), u_l1_ring/read_word[9]$_DFF_P_/CLK; 1 of 2823 pins over

The setup path is an SRAM read. Global placement put ``read_word[35]`` at (1637, 1676), above ring bank 1, while the
bank's outputs face the middle channel at y = 1475. The global router took ``A_DOUT[3]`` west along the channel to
x = 988, round the west end of the SRAM block and back, and the repair after global routing lined that route with
nine repeaters (``wire10819`` to ``wire10826`` and ``wire9944``). They cost 1.33 ns of the 8.3 ns cycle after the
6.76 ns access, and the post-route repair could only resize them. About 150 of the 256 read registers sit outside
the middle channel in T3 and T4 alike, so this is a matter of which nets the router detours.

The slew miss is a register that the clock tree left on an upper tree net, ``clknet_5_28_0_clk_top_regs``, whose
buffer at (1524, 1692) drives six leaf buffers about 450 um away and the register at (1266, 1464), with 160 fF of
wire. No repair in the flow works on clock nets.

A first fix put all 128 registers that sample an SRAM output beside their pins, after global placement. It crowded
the middle channel: global routing was still in its third round of extra iterations after 30 minutes and had begun
to drop the H-tree's non-default rule (``GRT-0273 Disabled NDR (to reduce congestion) for net:
htree_corner_net``), so that run was stopped and the move taken back.

The post-route repair (``flow/knifefish/eco.tcl``) now mends both on the routed database:

* A register clock pin slower than 0.15 ns at the slow corner of the nominal extraction gets a ``sg13g2_buf_2``
  beside it. ``read_word[9]`` read 0.181 ns there, and the next pin 0.115 ns.
* A failing path from an SRAM output that runs through repeaters alone loses them. The SRAM pin then drives a
  ``sg13g2_buf_16`` beside it, which drives a ``sg13g2_buf_4`` beside the register, and the router picks the route
  between them.

On T4's routed database::

  ECO: clock pin buffer for u_l1_ring/read_word[9]$_DFF_P_/CLK, 0.181 ns
  ECO: 9 repeaters from u_l1_ring/g_bank\[1\].u_ram/u_macro/A_DOUT[3] to u_l1_ring/read_word\[35\]$_DFF_P_/D replaced by two buffers
  ECO repaired: slow setup WNS 0.222 ns TNS 0.000 ns, hold WNS 0.139 ns TNS 0.000 ns

Results
-------

Sign-off, functional and shift modes at the slow, typical and fast corners, extracted parasitics, 5% OCV:

================================================  ===================  ===================  ===================
Figure                                            T3                   T4                   T5
================================================  ===================  ===================  ===================
Commit                                            bf34c89              967fb4c              d803e30
Die                                               2,200 x 2,800 um     2,200 x 2,830 um     2,200 x 2,830 um
Verdict                                           OPEN (port buffers)  FAIL (slack,         PASS
                                                                       clocks)
Checks passed                                     28                   27                   29
Setup WNS, func, slow                             +0.124 ns            -0.082 ns            +0.164 ns
Hold WNS, worst corner (fast)                     +0.041 ns            +0.065 ns            +0.065 ns
Register clock pin slew, typical                  95.0 ps              155.42 ps            93.7 ps
Ports without a buffer                            576                  0                    0
Global route demand, overflow                     219,572, 0           224,297, 0           224,297, 0
Detailed route violations, DRC, LVS               0, 0, clean          0, 0, clean          0, 0, clean
Logic cells, placed cells                         11,036, 18,315       11,036, 18,900       11,036, 18,892
Standard-cell area                                348,129 um2          353,942 um2          353,574 um2
Hold buffers, share of the top's cell area        2.52%                2.02%                2.02%
Static IR drop                                    0.157%               0.162%               0.162%
Detailed route time (8 threads)                   51.7 min             17.5 min             17.5 min
``make signoff`` from a clean clone               not run              127 min              135 min
================================================  ===================  ===================  ===================

Flat timing of both levels on sign-off's corner extraction closes on T5 (``make flat-timing`` with
``FLAT_TOP_SPEF`` and ``FLAT_PARTITION_SPEF`` set to ``build/signoff/LEVEL/parasitics/%.spef``): setup +0.153 ns
and hold +0.187 ns in the functional mode at the slow corner, hold +0.072 ns at the fast corner, and the shift mode
with more room. The latest clock sink arrives at 2.820 ns (limit 5.1 ns) and the spread over all sinks of both
levels is 0.753 ns (limit 0.8 ns). The four taps arrive within 6 ps at both corners, hold buffers take 2.02% of
the top's cell area and 6.59% of the partition's, the static drop of both levels adds up to 0.226% on VDD, and no
TopMetal2 line is too close to a wide one, the ring's included.

Not checked
-----------

* The two repair rules have met only the two misses of T4. Neither was tried on another layout.
* The ring and the strip margin rows were judged by sign-off's grid, IR, DRC and LVS checks. The floorplan check
  (``make top-check-floorplan``, on the placed top) follows each strip port through its buffer to its partition
  pin, but does not check where the buffer stands. Electromigration on the ring was not checked.
