Top global route
================

The top routes signals on Metal2 to TopMetal1 and its H-tree trunk on Metal5 and TopMetal1. The spine has three
horizontal channels around the ring SRAM block (69 um above, 120 um between the SRAM rows, 69 um below), and the
SRAMs block Metal1 to Metal4, so a wire can cross an SRAM row only on TopMetal1 or through the 20 um gap between
the SRAM columns. The runs are ``make top-global-route`` (``TOP_THREADS=4``) on the clock tree of
:doc:`top_clock_tree`, and the trials in between were global routes of the same ``4_cts.odb`` in scratch sessions
of the same hooks.

Clock layers crowd TopMetal1
----------------------------

The first global route had the clock layer range Metal5 to TopMetal1 and the trunk's double-width rule on both
layers, and it overflowed::

  Metal3          152857         55373           36.23%             2 /  0 / 28
  Metal5          285252         72531           25.43%             3 /  1 / 74
  TopMetal1        43851          4217            9.62%             0 /  5 / 353
  [ERROR GRT-0116] Global routing finished with congestion.

The global router gives the clock range to every clock net that drives no register, which takes in the inner nets
of the trees below the trunk as well. About 550 of their TopMetal1 segments lay over the SRAMs, between the SRAM
grid's TopMetal1 straps, and the trunk's own drop from the corner to the centre went round the SRAM block through
cells reported at 300 tracks of use against 19. Dropping TopMetal1 from the double-width rule left 307 overflows
on TopMetal1, so the rule was not the cause.

The clock nets now take the signal layers. ``flow/knifefish/clock_route.tcl`` routes the trunk alone on Metal5 and
TopMetal1 in a session of its own, and ``flow/knifefish/global_route.tcl`` replaces the trunk's guides with those
routes, which the detailed router follows. Alone, the router takes the planned H: the feed on Metal5 along
y = 1,674, the drop on TopMetal1 at x = 1,537, the bar on Metal5 through the middle channel and the arms on
TopMetal1. That left 58 overflows, 14 on Metal3 at the SRAM block's west corners and 40 on Metal5. With 0.4 of
Metal3 kept free instead of 0.5 there were none.

Wires round the partitions
--------------------------

With no overflow, the router had sent the edge strips between partitions 2 and 3 and two register bus nets round
the outside of a partition, along the 10 um margin at the south die edge and up the east one::

  NET net7932
    guides Metal3:1181,7-2200,14 Metal2:2189,7-2200,173

so an edge strip ran 3 mm where the spine takes 1.1 mm, and timing repair put buffers into the margin, where no
row could take them::

  [INFO DPL-0035]  wire7935
  [ERROR DPL-0036] Detailed placement failed.

Blocking the whole north and south margins on Metal3 and Metal5 left 12 overflows there, on strip inputs whose
port and partition pin fall on the two sides of a routing cell boundary and need a short jog. The margins now have
short walls on Metal3 and Metal5 between the strip pin groups and at the partition ends
(``flow/knifefish/macro_placement.tcl``), which stop any run along a margin and keep the jogs.

Clock branches round the SRAM block
-----------------------------------

The eight FIFO entries of ``daq_readout`` each sit behind a clock gate, and placement spread each entry above,
between and below the SRAM rows. Routed with the signals, their tree branches went round the SRAM block::

  clkbuf_4_7_0_clk_gated_7   sg13g2_buf_16  (1589, 1433)  2.480
  clkbuf_5_15__f_clk_gated_7 sg13g2_buf_16  (1588, 1659)  3.072

so a branch that crosses one SRAM row in 230 um of TopMetal1 took 0.6 ns, and the latest FIFO register arrived at
3.08 ns against a top mean of 2.48 ns. ``clock_route.tcl`` now also routes alone every clock net with pins on both
sides of an SRAM (113 nets) and those routes replace their guides too.

Result
------

=============================================  ================  ================
Figure, global route                           First             Now
=============================================  ================  ================
Overflow, Metal3 / Metal5 / TopMetal1          28 / 74 / 353     0 / 0 / 0
Nets routed outside the spine                  --                0
Setup WNS, slow                                --                +0.164 ns
Hold WNS, slow / fast                          --                +0.159 / -0.067 ns
Cells, standard-cell area                      16,390            17,348, 328,287 um2
Hold buffers                                   --                348, 1.73% of the area
Latest FIFO register, slow                     3.08 ns           2.65 ns
All sinks, earliest to latest, slow            --                1.84 to 2.65 ns
=============================================  ================  ================

Slack and clock figures come from a fresh session on ``5_1_grt.odb``, whose estimate reads the guides as laid; the
flow's own report in the stage reads the routes found there, with the clock branches round the SRAM block, and gave
+0.164 / +0.241 / +0.036 ns. The FIFO entries still arrive up to 0.35 ns after the other top registers, and the
spread over all sinks, 0.81 ns by this estimate, is at the limit of 0.8 ns. The congestion map and layout picture
were read from the database with scratch scripts and are not kept.
