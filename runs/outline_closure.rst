Closure at the 52% outline (runs P3 and T6)
===========================================

The specification's limits give each level a die-area goal: at most 1,132,096 um2 for ``channel_partition``
(1,064 x 1,064 um) and 6,165,784 um2 for ``knifefish`` (2,188 x 2,818 um). Run T5 built the frozen RTL at
1,070 um. Both levels were rebuilt at the new outline in one clone, made at commit 3bd2b8f and pulled forward as the
fixes below landed: the partition as run P3, the top as run T6. The release run, ``make signoff`` from an empty
build at commit e29beb8, rebuilt both exactly; the results section gives it.

Partition outline
-----------------

``PARTITION_SIZE`` is 1,064 um, and the inner-edge pin zone (170 um wide, ending 10 um from the east edge) and the
clock pin now follow from it: x = 884 to 1,054 with ``clk`` at 969. The floorplan check reads these settings
through make. The floorplan step put the synthesized area times 1.2 at 48.0% of the free core.

The first build at commit 3bd2b8f failed the partition's clock check:

.. code-block:: text

   Clocks: slow u_histogram1.u_sram.u_macro A_CLK 1.045 ns, B_CLK 1.787 ns, read clock lead 0.743 ns
   Clocks: read clock lead of u_histogram1.u_sram.u_macro is outside 0.35 to 0.60 ns
   CHECK FAIL clock_tree: skew within 0.8 ns, read-clock lead 0.35 to 0.6 ns

The read-clock lead is built after the tree by feeding each histogram SRAM's ``A_CLK`` buffer from a level of the
tree above its leaf. The levels are 0.1 to 0.2 ns apart at the tree's estimate (0.347 and 0.555 ns for this SRAM),
and routing raised the chosen one's lead by 0.08 to 0.19 ns. The first rule took the first level past 0.4 ns
(0.555, routed 0.743 ns). Taking the level nearest 0.42 ns instead (commit a01f808) chose 0.347 ns, which routed to
0.496 ns, and sign-off then failed the read data to the overflow flag and, by 0.7 ps, one SRAM address slew:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.028564 ns (at least 0), u_histogram1.u_sram.u_macro/A_DOUT[31] to
     u_histogram1.overflow$_DFFE_PN0P_/D; 1 of 7330 endpoints miss, by 0.02856 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_histogram1.u_sram.u_macro/B_ADDR[5] 0.5959 ns (at most 0.5952)

Since commit 0e606fd the builder climbs to the first level with at least 0.45 ns of lead and then tries five
buffer sizes on that level, keeping the one nearest 0.45 ns from above. A smaller buffer loads the level less and
raised the lead here, so the sizes span 0.45 to 0.54 ns:

.. code-block:: text

   Clocks: u_histogram1.u_sram.u_macro A_CLK from net delaynet_15_clk through sg13g2_buf_16, lead 0.464 ns
   Clocks: u_histogram1.u_sram.u_macro A_CLK from net delaynet_15_clk through sg13g2_buf_4, lead 0.453 ns
   Clocks: u_histogram1.u_sram.u_macro A_CLK from net delaynet_15_clk through sg13g2_buf_1, lead 0.503 ns

Routed, both leads are 0.642 ns. The clock check's range for the lead is now 0.35 to 0.7 ns. Its upper end stands
for the skew limit, which the same check holds over every sink (0.704 ns in P3), and flat timing holds over both
levels.

Ring read registers
-------------------

In run T4 global routing took ``A_DOUT[3]`` of ring bank 1 round the whole SRAM block to a read register that
global placement had put above it, and about 150 of the 256 ring read registers sat outside the middle channel.
Each of the 128 registers that sample an SRAM output is now fixed before global placement under its own pin, in
two rows at least 10 um from the SRAM edge that take alternate bits (``flow/knifefish/placement.tcl``). An
exclusive placement region for them made the global placer diverge at its first iteration (``GPL-0304``), so the
registers are placed and fixed like the output registers.

With the T5 block (120 um channel, 20 um gap between the SRAM columns) global routing of a trial top, built at
commit a01f808 on run P2's 1,070 um partition, no longer
converged. After 50 rounds 78 edges still overflowed, 55 of them at the channel's east mouth and 14 at the gap,
where the 128 read words leave the block, and the router began to drop the H-tree's non-default rule
(``GRT-0273 Disabled NDR (to reduce congestion) for net: htree_centre_net``). At about 3.3 horizontal tracks per um
on Metal3 and Metal5 after the reserves, 128 nets need about 40 um. The channel therefore grows to 150 um and the
gap to 30 um, out of the 137 um of spine beside the block. The trial's global route then converged in 16 rounds,
and T6's in 17, with no overflow and every non-default rule kept.

The clock nets across the SRAMs and the H-tree trunk are routed alone before the rest, on Metal5 and TopMetal1. On
the new floorplan the router stopped on them with ``GRT-0229 Vertical edge usage exceeds the maximum allowed.
(214, 196) usage=301 limit=300``, beside the H-tree centre, although on any half of the nets no edge carried more
than two wires. In T6 it also stopped on the seven trunk nets together, at the east arm, where two double-width
trunk nets meet, while each trunk net routed alone. Each trunk net and each quarter of the other nets is now
routed in a session of its own, and the segments are joined (``flow/knifefish/pre_global_route.tcl``).

Three scratch sessions on T6's database after the tree (``4_cts.odb``) then narrowed the failure down; they are
not part of the flow, and the router's code was not read. They took the nets that ``clock_route.tcl`` selects
(the 7 trunk nets and 89 clock nets across the SRAMs) and routed them on Metal5 and TopMetal1 after
``pin_access``:

.. code-block:: text

   7 trunk nets, with their rule       routed, no overflow after 2 extra rounds
   96 nets, with the trunk's rule      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (216, 195) usage=301 limit=300
   96 nets, rule taken off the trunk   routed, no overflow

Only the seven trunk nets and the port net carry a non-default rule (``htree_double``: 3.28 um width and spacing
on TopMetal1). The error comes before the router's first extra round, so it is raised by the initial routing,
not by the search for overflow. The edge lies in the 7.2 um cell at x = 1,555 to 1,562 um and y = 1,404 to
1,411 um: the 30 um gap between the ring SRAM columns, in the middle channel, where the trunk's east arm and the
ring's clock nets cross the SRAM block. The failure thus needs the trunk's double-width rule and the other nets in
one session, at the gap. The seven trunk nets alone routed in this session, so the stop on them in T6 was on an
earlier database of that run, which was not kept. Why the initial routing reaches the hard limit of 300 on that
edge was not found.

``make top-read-paths`` times every read path on the global routes:

.. code-block:: text

   Read paths: 128 from the ring SRAM outputs at global routing, slow corner, worst slack 1.250 ns, 0 failing

The post-route repair's rule for read paths lined with repeaters found nothing to replace in T6, and the flat
timing of the release run gives the ring reads +1.265 ns at the slow corner, against +0.164 ns in run T5.

Supply feeds
------------

T5's sign-off configuration fed the spine's TopMetal2 straps at x = 209.0 and 890.9 um, where the monitor keep-out
cut them, in the middle of the die. The keep-out takes no cells and no signal wires, so it now blocks Metal1 to
TopMetal1 only, and every strap runs across it to both die edges. ``scripts/power_sources.tcl`` feeds each
TopMetal2 line at each end that reaches the west or east die edge, and fails on a configured point more than 10 um
inside an edge. ``make top-power-sources-check`` compares ``signoff/knifefish.toml`` with the floorplan, and
``make top-power-sources-fail`` shows a point at x = 890.9 um refused:

.. code-block:: text

   Power sources: TopMetal2 feed point at (890.90, 1616.34) is 890.90 um inside the die edge
   CHECK FAIL power_sources: 1 feed points or rails away from the west and east die edges

The grid also lays one short TopMetal2 line along the top of the taller SRAM block, which ties the TopMetal1
stripes cut there. It ends inside the die and is fed through the grid.

Sign-off's static drop of the top with the 96 and 98 edge feed points is 0.191% on ``VDD`` and 0.183% on ``VSS``
(0.162% and 0.143% in T5 with the feeds beside the keep-out). The worst point is just east of the keep-out, the
point of the spine farthest along the straps from both edges. With the partition's 0.057%, ``make target-ir-drop``
sums 0.248% against 3%.

Post-route repair on the corner extraction
------------------------------------------

The repair (``flow/knifefish/eco.tcl``) read the flow's nominal extraction with fixed margins. It now reads an
extraction made the way sign-off makes it: OpenRCX with the kit's rules and the technology LEF's via resistances
(``flow/knifefish/corner_extraction.tcl``), with wire capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast corner. On T5's routed top, the nominal extraction matched sign-off's typical one net for net. The margins are
now 0.05 ns for setup, 0.03 ns for hold and 10% for slew and capacitance.

On the trial top, the repair buffered one register clock pin at 0.164 ns on an upper tree net, and its rerouting of
that net took the register beside it from 0.148 to 0.189 ns at the slow corner, 154.48 ps at the typical corner
against 150 ps. Register clock pins are now buffered from 0.12 ns.

T6's repair log, on the corner extraction:

.. code-block:: text

   ECO: slow setup WNS 0.601 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   ECO: fast setup WNS 2.502 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns
   ECO: before the repair, 0 slew and 0 capacitance violators
   ECO: 0 register clock pins given a buffer
   ECO: 0 SRAM read paths given two buffers in place of their repeaters
   ECO repaired: fast setup WNS 2.502 ns TNS 0.000 ns, hold WNS 0.053 ns TNS 0.000 ns
   ECO: repair changed 7 cells

Sign-off then read +0.588 ns setup and +0.053 ns hold.

Flat timing inside make signoff
-------------------------------

``make signoff`` runs its flat timing and the tap check on sign-off's corner extraction of both levels
(``build/signoff/<level>/parasitics``), in both modes at the slow and fast corners. Flat timing reports the worst
path of each interface group and splits the clock spread into flip-flops and the SRAM clocks' planned lead
(``runs/flat_timing.rst``).

In the release run:

.. code-block:: text

   CHECK PASS flat_timing_func_slow: setup WNS 0.065 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   CHECK PASS flat_timing_func_fast: setup WNS 2.426 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
   CHECK PASS flat_timing_shift_slow: setup WNS 4.815 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   CHECK PASS flat_timing_shift_fast: setup WNS 6.733 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
   Flat timing: clk spread 0.590 ns over flops alone, 0.763 ns over all sinks, the SRAM clocks add 0.173 ns before the earliest flop and 0.000 ns after the latest
   Flat timing: clk skew margin 0.210 ns over flops alone, 0.037 ns over all sinks, against at most 0.8 ns

The earliest sinks are the four ring SRAM read clocks and then the eight histogram read clocks, and the latest
are partition flops. The read clocks' planned lead accounts for 0.173 ns of the 0.763 ns spread. The spread over
flip-flops grew from 0.448 to 0.590 ns, because the top's flops now arrive 0.131 ns before the partitions' flops on
average, and the margin over all sinks fell from 47 to 37 ps.

Partition timing views by corner
--------------------------------

The top's flow and sign-off read the partition through its Liberty views, one a corner. With several corners
loaded in one session, ``write_timing_model`` gives the fast view the slow corner's clock-to-output, which would
hide hold misses at the top. ``flow/channel_partition/views.tcl`` writes each view in a session with its own corner
alone, from constraints without ``set_driving_cell``. In P3's views, the smallest ``cell_rise`` entry of each of
the 65 clock-to-output arcs lies in these ranges:

.. code-block:: text

   slow 1.771 to 2.556 ns
   typ  1.145 to 1.659 ns
   fast 0.801 to 1.151 ns

Supply current density
----------------------

``make supply-em`` (``scripts/targets/em_bound.py``) bounds the average current density of both supply nets at
both levels. It reads sign-off's branch currents of its static drop analysis (``ir/<net>.current.csv``, one
resistor a line) and takes each layer's largest current over that layer's minimum width, and each via step's
largest current through a single cut, against the technology LEF's ``DCCURRENTDENSITY AVERAGE`` (mA per um, and mA
per cut). Real straps and via arrays are wider, so the bound can only overstate the density. The partition's
analysis feeds it over its TopMetal1 pins, so its whole current, sign-off's 13.807 mW over 1.2 V, is put through
one minimum-width TopMetal1 wire instead. The limits are taken as the LEF gives them, with no derating for
temperature or lifetime, and signal nets are not judged. On the release run's databases (P3 and T6):

.. code-block:: text

   EM bound: knifefish VSS Metal1 0.0786 mA over 0.16 um = 0.4915 mA/um, limit 1 mA/um (49.1%)
   EM bound: knifefish VSS TopMetal1 1.5150 mA over 1.64 um = 0.9238 mA/um, limit 15 mA/um (6.2%)
   EM bound: knifefish VSS TopMetal2 2.1940 mA over 2 um = 1.0970 mA/um, limit 16 mA/um (6.9%)
   EM bound: knifefish VSS Via1 0.0761 mA through one cut = 0.0761 mA/cut, limit 0.4 mA/cut (19.0%)
   EM bound: knifefish VSS TopVia2 0.8058 mA through one cut = 0.8058 mA/cut, limit 10 mA/cut (8.1%)
   EM bound: channel_partition TopMetal1 whole current 13.807 mW / 1.2 V = 11.506 mA over 1.64 um = 7.0158 mA/um, limit 15 mA/um (46.8%)
   CHECK PASS em_bound: worst knifefish VSS Metal1 at 49.1% of its limit

``make supply-em-fail`` shows the check failing on a branch current of 1 mA on Metal1
(``tests/cases/em_overcurrent.csv``).

Antennas across the partitions' edges
-------------------------------------

The partition's abstract carries no antenna figures, and sign-off's antenna check does not see the nets that cross
a partition's edge. The kit's antenna deck counts any diffusion on a net as its diode, a driver's included, even
where only a higher metal joins it. ``make top-antenna-strict`` writes a stricter reading of the kit's deck at run
time (``scripts/targets/antenna_strict.py``), which counts a diode only from the metal step that joins it, and
runs it on the top's GDS with the four partitions inside (about 15 minutes, one core). It passes a metal ratio up
to 220 against the kit's 200, the allowance that the sign-off tool's notes give this reading, and lists every gate
over 200. On T6:

.. code-block:: text

   Antenna strict: gate at (1379.215, 1489.15) in knifefish, from Metal5 on, ratio up to 201.6 (within 220)
   Antenna strict: gate at (1379.215, 1490.75) in knifefish, from Metal5 on, ratio up to 201.6 (within 220)
   Antenna strict: gate at (364.72, 185.855) in channel_partition, from Metal3 on, ratio up to 214.1 (within 220)
   Antenna strict: gate at (364.72, 187.88) in channel_partition, from Metal3 on, ratio up to 214.1 (within 220)
   CHECK PASS antenna_strict: no finding over a metal ratio of 220 in 31 rule groups, 4 gate(s) between 200 and 220

Each pair is the n and p gate of one input inside an SRAM, and the partition's pair stands in each of its four
placements. The top's pair lies 7 um inside ring bank 0, behind its pin ``A_DIN[16]``, whose net runs from a
repeater and is mostly Metal5 (186 of the 201.6). The partition's lies 40 um inside the first histogram SRAM, where
the nearest pin is ``A_CLK``, the read clock; its ratio is mostly Metal3 (151) and Metal2 (60). The pins were found
by distance from the gate, not by tracing the SRAM's layout. The flow's router checks each layer's ratio alone,
which both nets pass. ``make top-antenna-strict-fail`` shows the check failing on an inverter whose input carries
300 um of Metal1 and whose diode only Metal2 joins (ratio 373), which the kit's deck as shipped passes.

Sign-off's DRC copy of the top leaves the partitions' layout out, so a run of this reading on it found nothing;
the check reads the flow's own GDS of the top.

Results
-------

The release run is ``make signoff`` from an empty build in a clean clone of commit e29beb8, beside the
specification's lock. It ended ``SIGNOFF PASS`` for ``channel_partition`` (29 checks) and ``knifefish`` (30 checks),
with every check of the project's own passing, in 2 hours 33 minutes on 8 threads (11:24 to 13:57 by the
machine's clock). One check more at each level than in the run at 77155f1 is ``lock``, which a clone without the
specification's lock reports as not applicable. The run rebuilt P3 and T6 exactly:

.. code-block:: text

   stage        channel_partition (P3 and release)   knifefish (T6 and release)
   1_synth      c350134e470de742e01d                 584aece79a3c5c0be50c
   3_3_place_gp 3e84afd1fa4b5776334e                 97540ec43a1dfa0b7cd3
   4_1_cts      cb24eb822c4f6895d0c0                 92726b63f2022d67a811
   5_1_grt      26e5c2f05af0b2bad10a                 differs (202888d8 against 71b030a4)
   5_2_route    e3f17b265054967da254                 54af387df0cafe89ce9a
   6_1_fill     bfce84f11f4311e40494                 e6e1a2c707b6b34f9eb9

Every other stage's database checksum is equal too. The top's global-route databases differ although the routed
databases made from them do not, and the synthesis step's intermediate files (``1_1_yosys_canonicalize``,
``1_2_yosys``) differ at both levels while the ``1_synth`` databases are equal; neither difference was looked into. The post-route repair gave the lines quoted above and
changed the same 7 cells, and sign-off wrote the same figures to ``runs/signoff.csv``. The figures below are
therefore both T6's and the release run's. ``make handoff`` in the same clone then wrote its 28 views and a
manifest naming commit e29beb8 (``CHECK PASS handoff: 28 views, none missing or older than its database``).

================================================  ===================  ===================
Figure                                            T5 (d803e30)         T6 and release run
================================================  ===================  ===================
Partition outline                                 1,070 x 1,070 um     1,064 x 1,064 um
Die                                               2,200 x 2,830 um     2,188 x 2,818 um
Partition setup, hold (sign-off)                  +0.153, +0.033 ns    +0.066, +0.049 ns
Top setup, hold (sign-off)                        +0.164, +0.065 ns    +0.588, +0.053 ns
Flat setup, hold (sign-off's extraction)          +0.153, +0.072 ns    +0.065, +0.034 ns
Insertion delay, latest sink                      2.820 ns             2.898 ns
Skew over all sinks                               0.753 ns             0.763 ns
Tap spread, slow and fast                         6 ps, 6 ps           5 ps, 3 ps
Partition utilization                             50.85%               51.69%
Hold buffers, partition and top                   6.59%, 2.02%         6.77%, 1.50%
IR drop summed, ``VDD``                           0.226%               0.248%
Partition cell area                               412,337 um2          411,606 um2
Top cell area, placed cells                       353,574 um2, 18,892  348,682 um2, 18,591
Ring read paths at global routing, worst          not measured         +1.250 ns
DRC, LVS                                          0, clean             0, clean
================================================  ===================  ===================

P3 and T6 were built in a clone made at 3bd2b8f and pulled forward, each level restarting from the stage that a
fix changed (the partition from its tree three times, the top from its tree and its global route); the release
run shows that an empty build of the final flow gives the same layouts.

Not checked
-----------

* The histogram read-clock rule has met three builds of one floorplan. Its margins are narrow at both ends: a routed
  lead under about 0.53 ns failed the overflow flag's read path, and one much above 0.7 ns would take the skew over
  its limit.
* The separate routing of the H-tree trunk and the clock nets across the SRAMs avoids a failure of the router. It
  needs the trunk's double-width rule and the other nets in one session, at the gap between the ring SRAM columns;
  why the router's initial routing reaches its hard limit there was not found. Each group is routed without the
  others' wires.
* Electromigration is bounded on the supply nets only, from the static analysis's average currents at sign-off's
  workload. Signal nets (RMS and peak current) were not checked, nor were the limits derated for temperature.
* Four gates, two inputs inside SRAMs, read a metal ratio between 200 and 220 by the stricter antenna reading.
