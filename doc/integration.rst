Knifefish-LBS integration notes
===============================

Knifefish-LBS is handed to chip integration as a hardened top level,
``knifefish``, that holds four placements of one hardened partition,
``channel_partition``. You place the top as one block. The partition views
are needed only if you time or check the top against the partition from
its own views rather than flat.

Hand-off views
--------------

You build every view from a clean checkout with ``make handoff``, which
runs both levels to GDS first. The views are written to ``build/handoff``.

=====================================  ==============================================
View                                   Contents
=====================================  ==============================================
``knifefish.gds``                      Top layout with the partition layout merged
``knifefish.lef``                      Top abstract, supply pins on TopMetal2
``knifefish.v``                        Top netlist, partitions as instances
``knifefish_slow.spef``,               Top parasitics at each extraction corner
``knifefish_fast.spef``
``knifefish_func.sdc``,                Top constraints by mode
``knifefish_shift.sdc``
``channel_partition.gds``              Partition layout
``channel_partition.lef``              Partition abstract, supply pins on TopMetal1
``channel_partition_slow.lib``,        Partition timing model at each corner, each
``channel_partition_typ.lib``,         written in a session with only its own corner
``channel_partition_fast.lib``         loaded
``channel_partition.v``                Partition netlist
``channel_partition.spef``             Partition parasitics
``channel_partition_func.sdc``,        Partition constraints by mode, with the
``channel_partition_shift.sdc``        partition port budgets
=====================================  ==============================================

Corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C), with the kit's standard-cell and SRAM Liberty.

Clock
-----

``clk`` enters the west edge of the spine and reaches the four partition
clock pins through the scripted H-tree (``flow/knifefish/htree.tcl``). The
partition views assume the tap arrivals that the partition constraints
name for the strip inputs (1.25 ns slow, 0.85 ns typical, 0.65 ns fast). If
you move the clock port or change the feed, check the tap arrivals against
these figures by flat timing before you use the partition views.

Every port budget counts from the mean clock arrival at the registers, not
from the edge at the clock port. The sampler macros, the serializer and the
DAQ receiver must be clocked from a tree balanced to that mean arrival.

Power
-----

The top's supply pins are its TopMetal2 straps (``VDD``, ``VSS``), which run
east to west, and the north and south lines of its supply ring, which run
along those die edges within 10 um of them. Feed the straps at both
ends, on the west and the east die edges, and the ring at its corners. The
ring feeds the strip port buffers, which stand in the 25 um between each
partition and the north or south die edge. A strap wider than 5 um must keep
5 um from any TopMetal2 line that runs beside it for more than 50 um, so
leave that space to your own TopMetal2 wiring. The SRAM array supply
(``VDDARRAY!``) is tied to ``VDD`` inside the block. Static IR drop is
budgeted as 1.5% inside the partition and 1.5% at the top, measured with
the supply fed at the strap ends.

Keep-out
--------

The 670 x 460 um area at x 215 to 885, y 1,185 to 1,645 of the top is kept
free of cells and wires on every routing layer for the dose and process
monitor. The TopMetal2 supply straps at its height start at its east edge,
so they are fed from the east die edge only. Place the monitor and its
wiring inside it, and route its signals to the west edge only.

Resets and scan
---------------

``rst_n`` and ``hresetn`` are active low and must be held for at least 32
``clk`` and 8 ``hclk`` cycles, as given in the Knifefish-LBS interface,
Resets. Scan uses 19 chains on ``scan_in[18:0]`` and ``scan_out[18:0]`` with
``scan_en`` and ``test_mode``. Bits 0 to 15 are the partition chains, 16 and
17 the top ``clk`` chains and 18 the ``hclk`` chain. Shift runs at 25 MHz
with both clocks.
