Top clock tree
==============

The top's clock tree is the scripted H-tree of ``flow/knifefish/htree.tcl`` from the west ``clk`` port to the
four partition clock pins, a delay line from the H-tree centre to the top's own tree, and the trees that the tree
builder makes below the line, behind each clock gate and on ``hclk``. ``flow/knifefish/post_cts.tcl`` trims the
line to the partition registers' mean arrival, gives each ring SRAM a read clock about 0.4 ns early, and repairs
setup and hold at both corners. The runs below are ``make top-cts`` (``TOP_THREADS=4``) from commit 0a66a43 and
its successors with the working-tree changes to ``flow/knifefish`` and ``constraints/knifefish_func.sdc`` named
in each section. Figures are the flow's own, with placement parasitics, at the slow corner unless stated.

AHB bridge far from the tree
----------------------------

The first pass ran on the temporary partition views that ``make partition-abstract`` built from the partition's
``4_cts.odb``. Timing was met, but the top registers spread over 0.85 ns::

  Clock tree repaired: slow setup WNS 0.162 ns TNS 0.000 ns, hold WNS 0.157 ns TNS 0.000 ns
  Clocks: slow taps 1.422 1.426 1.422 1.427, spread 0.004 ns; top registers 2.720 to 3.565 ns

Every register later than 3.30 ns was one of the 88 ``clk`` registers of the AHB bridge, which placement had put
at x = 40 to 200 um, west of the keep-out, next to the ``hclk`` side that they capture from. The tree builder's
branch for them ended at the keep-out's east edge::

  clkbuf_leaf_2_clk_top_regs   sg13g2_buf_16  (  80, 1228)  3.564
  clkbuf_5_2__f_clk_top_regs   sg13g2_buf_16  ( 885, 1213)  2.915

so one leaf net ran 800 um and took 0.65 ns. The main reset synchronizer and its output register, next to the
``rst_n`` port, arrived at 3.36 ns for the same reason.

``flow/knifefish/placement.tcl`` now fixes these 91 registers, before global placement, in a block of rows at the
keep-out's east edge (from (890.40, 1402.38)), next to the register bus that they serve. Their paths to the
``hclk`` side are bounded by the 8 ns ``set_max_delay`` of the crossing and do not mind the distance.

Read clocks of the ring SRAMs
-----------------------------

The SRAM read clock is a buffer at each ``A_CLK``, fed from the point of the line or the register tree that comes
nearest to 0.4 ns ahead of the top registers' mean. With one buffer size and one path down the tree to choose from,
the leads came out at 0.36, 0.52, 0.30 and 0.47 ns. The script now tries the six nearest points of the whole tree
(passing over any net already at the fanout limit of 8) with ``sg13g2_buf_8``, ``_4``, ``_2`` and ``_1``. The leads
are now 0.36 to 0.40 ns. This step takes about 8 minutes of the stage's 12, because each trial reruns the
parasitic estimate.

Scan enable into the partitions
-------------------------------

With the partition's own views (from its routed ``6_final.odb``) the stage failed setup by 2 ns::

  Clock tree: slow setup WNS -2.242 ns TNS -8.020 ns
  u_partition3/scan_en (channel_partition)    4.08    6.08   -2.00 (VIOLATED)

The partition views keep the scan enable tree, which reaches every scan flip-flop and asks for about 5.4 ns of
setup at the pin. In the functional mode ``scan_en`` is held low, and the shift constraints time it at 40 ns.
``constraints/knifefish_func.sdc`` now holds ``scan_en`` low with ``test_mode`` in sign-off, as the partition's
sign-off does, and the flow drops the setup checks from ``scan_en`` while it keeps its hold checks, as it already did
for ``rst_n``.

The claim that the shift constraints timed ``scan_en`` was wrong when this was written: they held it at 1 by case
analysis, so no mode timed it. Since commit 95954f0 the shift constraints of both levels leave it free and time it at
40 ns (see finding R18 of the design review and the Release 1.0 record).

Result
------

With the partition views of run P2 (insertion 0.862 to 1.565 ns at the slow corner) and the top's scan flip-flops:

==========================================  ==================  ==================  ============
Figure                                      First pass          Now                 Target
==========================================  ==================  ==================  ============
Setup WNS, slow                             +0.162 ns           +0.140 ns           0
Hold WNS, slow and fast                     +0.157, +0.084 ns   +0.107, +0.100 ns   0
Tap arrivals, slow                          1.422 to 1.427 ns   1.421 to 1.426 ns   100 ps apart
Top registers, slow                         2.720 to 3.565 ns   2.395 to 2.825 ns
Partition registers' mean, top mean, slow   3.058, 3.084 ns     2.637, 2.652 ns     equal
SRAM read clock leads                       0.25 to 0.41 ns     0.35 to 0.40 ns     0.4 ns
All sinks, earliest to latest, slow         2.67 to 3.57 ns     2.25 to 2.99 ns     0.8 ns
Hold buffers                                105                 186
==========================================  ==================  ==================  ============

The first pass used the temporary views, so its partition figures differ. The last row takes the partition
registers from the views' clock tree path (tap plus 0.862 to 1.565 ns), not from flat timing. Every figure here
rests on placement parasitics; the global route and the extracted layout move them, as the record of the global
route shows.
