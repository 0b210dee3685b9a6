Histogram loop at placement
===========================

The histogram loop runs from ``A_DOUT`` of each ``RM_IHPSG13_2P_512x32_c2_bm_bist`` through the 32-bit
increment and the bypass mux to ``B_DIN`` of the same SRAM, in one cycle. It was timed on the placed partition
(``make partition-timing``, which reports ``3_place.odb``) at the slow corner (slow_1p08V_125C) with placement
parasitics, 5% OCV and 250 ps setup uncertainty. The SRAMs stand in their planned places: the lower one flipped
(MX) in the inner west corner, the upper one (R0) above a 90.19 um channel, both pin rows facing the channel.
``A_CLK`` leads ``B_CLK`` by 0.4 ns, which the functional SDC models as ideal latency until the clock tree is
built. The placement step ends with a setup-only ``repair_timing``.

Cause
-----

The RTL writes the increment as a Sklansky prefix AND with ``(* keep *)`` on the prefix levels. Synthesis with
``ABC_AREA = 1`` still folds it into a ripple chain of about 28 NAND2/NOR2 stages. ``keep`` only preserves the
level nets as extra outputs, and ABC derives each bit's carry again from the bit below it, which costs the least
area. ABC sees no arrival time on the SRAM output, so a long chain looks harmless to it::

     3    0.034    0.102    6.965    6.565 ^ u_histogram1.u_sram.u_macro/A_DOUT[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     ...  (NAND2/NOR2 chain)
                   0.361    0.001    9.586 ^ u_histogram1.u_sram.u_macro/B_DIN[6] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                            0.590    8.656   library setup time
                                    -0.930   slack (VIOLATED)

Neither ``ABC_AREA = 0`` (-0.72 ns already in the netlist) nor OpenROAD's ``restructure -target timing``, which
kept the original netlist, gave a log-depth structure. ``repair_timing`` cannot shorten the chain.

Fix tried
---------

In a scratch copy of the RTL, each of the five prefix levels was put in its own small module marked
``(* keep_hierarchy *)`` (a Kogge-Stone level, in which bit *i* ANDs bit *i* - 2\ :sup:`k`). ABC then maps every
level on its own and cannot merge them, and the loop has at most five AND stages, the XNOR and the bypass mux::

     4    0.055    0.193    7.001    6.601 ^ u_histogram1.u_sram.u_macro/A_DOUT[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     6    0.059    0.117    0.276    6.877 ^ wire5615/X (sg13g2_buf_4)
     1    0.003    0.053    0.106    6.982 v u_histogram1.g_level[0].u_level/_31_/Y (sg13g2_nand2_2)
     ...
     1    0.016    0.281    0.148    8.586 ^ _12508_/Y (sg13g2_o21ai_1)
                            0.577    8.643   library setup time
                                     0.056   slack (MET)

========================================================  ===========  ===========  =============  ==========
Run (slow corner, placed)                                 Loop half 0  Loop half 1  Partition WNS  TNS
========================================================  ===========  ===========  =============  ==========
``DELAY_DEPTH`` 32, RTL as written, no setup repair       -1.03 ns     -1.22 ns     -1.22 ns       -17.7 ns
``DELAY_DEPTH`` 48, RTL as written, no setup repair       -0.73 ns     -0.84 ns     -0.84 ns       -11.0 ns
``DELAY_DEPTH`` 48, RTL as written                        -0.50 ns     -0.93 ns     -0.93 ns       -19.8 ns
``DELAY_DEPTH`` 32, prefix levels kept, no setup repair   +0.21 ns     +0.22 ns     +0.13 ns       0
``DELAY_DEPTH`` 48, prefix levels kept, no setup repair   -0.11 ns     +0.06 ns     -0.78 ns       -212.8 ns
``DELAY_DEPTH`` 48, prefix levels kept                    +0.06 ns     +0.06 ns     +0.06 ns       0
========================================================  ===========  ===========  =============  ==========

The -0.78 ns of the fifth run is the ``rst_n`` recovery path through a reset tree that ``repair_design`` had built
for slew alone. Setup repair at placement resized three cells and cleared it, which is why the flow now ends placement
with it.

With the levels kept, the loop takes about 1 ns from ``A_DOUT`` to ``B_DIN`` in the netlist and about 2 ns at
placement. The difference is wire and buffering across the 657 um pin row, where bit 0 of ``A_DOUT`` feeds the
carries of the upper bits. Without the 0.4 ns lead of ``A_CLK`` the fixed loop would miss by about 0.35 ns, so the
clock tree must deliver that lead.

Next
----

* The prefix levels go into kept modules in the RTL, as in the scratch run.
* The clock tree builds the 0.4 ns lead of ``A_CLK`` on both SRAMs and keeps ``B_CLK`` with the logic.
* The loop is timed again after the tree and after routing. Hold at the SRAM inputs was not checked at placement,
  since the clocks are still ideal.
