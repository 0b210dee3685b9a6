Release 1.1
===========

Release 1.1 adds the strip mask (``STRIP_CFG`` bit 15) to release 1.0 as an ECO on release 1.0's routed
databases. The RTL, reference model and testbench of release 1.0 stay frozen, and ``eco/strip_mask.patch`` holds
the change, which make applies to a copy under ``build/strip_mask``.

The change
----------

The patch adds 24 ``MASK`` flip-flops on the strips' gated configuration clocks, a request flip-flop for
``bus_wdata[15]``, a read flip-flop that ORs ``MASK`` into ``bus_rdata[15]``, and one gate a strip between the tap
register and both the cut's input register and the edge outputs. The read flip-flop of its own keeps the read
logic of the other fields as it was, so the ECO changes the one OR gate in front of ``bus_rdata[15]`` and no other
read path. Synthesis of the patched partition with release 1.0's settings gives 153 cells in the new and changed
logic: 26 flip-flops and 127 gates.

How the ECO is built
--------------------

``make strip-mask-partition`` runs two steps on the partition, each saving a database:

1. ``flow/channel_partition/strip_mask.tcl`` reads release 1.0's ``6_final.odb`` and sign-off's extraction of it,
   removes the fill and starts the incremental global route. ``scripts/functional_eco.py`` then plans the patch
   from the patched netlist against the database (registers by name, gates by structure), the stage applies it,
   places the new cells with every start cell locked, takes the wires off every net whose pins changed, the
   re-stitched chain links included, and ends the global route. It times the new and reconnected register inputs
   on the global routes of the changed nets and sign-off's extraction of the rest, and gives each one under 0.1 ns
   of hold a delay cell. It saves ``5_4_strip_mask_global_route.odb``.
2. ``flow/channel_partition/strip_mask_route.tcl`` routes every signal net again from its global route, keeps the
   clock nets' wires, repairs antennas and routes again until none is left, fills the rows and writes
   ``6_1_fill.odb``, from which the flow's final report and layout step write ``6_final``.

``make strip-mask-partition-views`` writes the LEF and the Liberty of each corner in sessions of their own, as for
release 1.0. ``make strip-mask-top`` reads release 1.0's repaired top, checks that the patched partition's
abstract equals the one that the top was routed with, times the top with the patched partition's views, and
writes the top's database and GDS with the patched partition inside. It changes no cell or wire of the top.

What the trials found
---------------------

The ECO round was built up on copies of release 1.0's build (from the release run in a fresh clone of f73c6bf).
Each finding below changed the stage:

* **Held wires.** With the other nets' wires held and guides only on the changed nets, as the top's post-route
  repair does, detailed routing stopped near 500 violations after 12 iterations. 277 of them, 153 Metal1 and 124
  Metal2 spacings, were also reported when one net of release 1.0's own routed database was routed in the same
  way, so they are the router's view of the clock nets' non-default rule (double spacing) and not of the layout,
  which sign-off's DRC passed. The others were new wires against held wires at the new cells' pins.
* **Routing again from the global routes.** The stage now takes the clock nets' non-default rules off while it
  routes, puts them back after, and routes every signal net again from its global route, with the clock wires
  held. The first such trial left 20 shorts, every one at a new cell under a held clock wire on Metal2. The
  legalization now keeps new cells out from under the clock nets' Metal2 wires and two sites away from their
  neighbours, and routing then ends with no violation.
* **Delay cells stacked in one place.** ``insert_buffer`` appends a number to the name that it is given, so the
  legalization did not find the delay cells and left three of them on one spot. The stage now takes the names
  from the database.
* **Antennas.** The antenna repair takes the wires off the nets whose cells its diodes push aside, clock nets
  among them, which held no guides. Those nets now get their global routes back before the next detailed route.
* **Reset branches.** The first routed ECO missed recovery by 1.14 ns at the slow corner: two new flip-flops had
  taken the reset net whose driver was nearest, and the long branches gave a ``sg13g2_buf_1`` 0.18 pF. Clock,
  reset and scan enable now go to the sibling net whose existing loads are nearest the new cell, which still
  missed by 1.03 ns on the same leaves. Reset pins on the tree's strong upper buffers (commit 19d1403, the run
  signed off below) missed by 0.245 ns, because the upper nets then slowed every leaf below them. At HEAD the
  new flip-flops' reset pins share a branch of their own: one ``sg13g2_buf_8`` at their centre on the strong net
  with room nearest it, and five ``sg13g2_buf_2`` below it, so the tree takes one new load. Its routed partition
  meets recovery with +0.23 ns and setup with +0.16 ns on the flow's own extraction; its sign-off is given below.

Commands
--------

The ECO stages and sign-off runs were made in the development checkout, whose build holds a copy of release 1.0's
release build (``make signoff`` from an empty build in a fresh clone of f73c6bf), so they start from release 1.0's
routed databases and sign-off's extraction of them. The code is that of commit 19d1403; the commit after it
changes only the power feed check's configuration file and documents. On 8 threads::

  make strip-mask-partition NUM_CORES=8           # 02:47 to 03:02 UTC, 15 minutes
  make build/channel_partition_strip_mask/views/channel_partition.gds
  make strip-mask-partition-clock-check
  signoff run signoff/channel_partition_strip_mask.toml -j 8 --record --out build/signoff/channel_partition_strip_mask
  make strip-mask-top
  signoff run signoff/knifefish_strip_mask.toml -j 8 --record --out build/signoff/knifefish_strip_mask

followed by the project's checks of ``make signoff-strip-mask-checks``, each with its release 1.1 variables. Not run:
``make signoff`` from an empty build at the release commit, ``signoff run --release`` on either ECO configuration,
and ``make handoff`` of release 1.1's views. CI (``.ci/run``, empty ``HOME``) passed on a clean clone of 3a42118 in
33 minutes beside these runs, with the function sign-off of both releases at both levels.

Verdicts
--------

===============================  ===============================================================================
Configuration                    Verdict
===============================  ===============================================================================
``channel_partition_strip_mask``  SIGNOFF FAIL: 28 checks passed; ``slack`` and ``electrical`` failed
``knifefish_strip_mask``          SIGNOFF OPEN: 30 checks passed; ``levels`` open (``signoff/pending``)
===============================  ===============================================================================

The partition's misses, which stand in ``signoff/pending``:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.2448 ns (at least 0), rst_n to u_aligner.g_strip[8].carried$_DFF_PN0_/RESET_B;
     73 of 3611 endpoints miss, by 5.266 ns in all
   fail setup/func/slow_1p08V_125C: -0.12219 ns (at least 0), rst_n to u_registers.g_strip[13].u_config_gate.u_cell/GATE;
     4 of 7382 endpoints miss, by 0.2627 ns in all
   fail fanout/func/slow_1p08V_125C: 3 pins over; worst place4780/X 11 (at most 8), place4799/X 11 (at most 8)

Release 1.0's recovery slack was +0.150 ns on the same path group. The 26 new flip-flops must take the main reset,
and three ways of joining them to the reset tree each missed:

=====================================================  ==========================  ===============================
Reset connection of the new flip-flops                 Worst recovery, slow        Cause
=====================================================  ==========================  ===============================
The leaf of their own tree whose driver is nearest      -1.14 ns (flow extraction)  long branches on ``sg13g2_buf_1``
The leaf whose existing loads are nearest               -1.03 ns (flow extraction)  the same leaves, 0.17 pF each
A net of the tree's ``sg13g2_buf_4`` to ``_16`` levels   -0.245 ns (sign-off)        the upper nets slow every leaf
=====================================================  ==========================  ===============================

The fanout miss is not on the reset tree: the planner gives the new ``MASK`` read multiplexer the nets that the
patch's synthesis reads, and two of them, buffered sample address bits, already had 8 loads. It checks room under
the fanout limit only for clock, reset and scan enable. A reset branch of the new flip-flops' own, one strong buffer
on the tree's upper level with a fanout tree of ``sg13g2_buf_2`` below it, loads the tree once; it is the fourth
attempt, at HEAD, whose partition sign-off is given under "After the run".

The [frozen] figures
--------------------

Every kept item of the partition passed: ports, pins, pin order, outline, placement (no start cell moved; the one
removed cell and the new clock sinks are the listed exceptions), the clock tree and TopMetal1.

==================  =================================================================================
Figure              Partition ECO
==================  =================================================================================
cells_added         227 (the goal is at most 306, twice the 153 cells of the patch's synthesis): 26 flip-flops,
                    121 gates, 4 fanout buffers and 76 delay cells for hold and removal
cells_removed       1 (``_14296_``, the OR gate in front of ``bus_rdata[15]``)
cells_resized       0
cells_moved         0
nets_rerouted       11,171 (every signal net was routed again from its global route; the clock wires were held)
==================  =================================================================================

The top keeps everything, checked by its ``[frozen]`` table against release 1.0's top DEF: every kept item passed, with no change.

The ECO stages' own lines
-------------------------

.. code-block:: text

   ECO plan: 3639 state elements matched, 26 new
   ECO plan: 26 new state elements, new inputs bus_wdata[15]
   ECO plan: start chain lengths 897 897 897 894
   ECO plan: chain lengths after the patch 901 904 904 902, chain ends moved 2 0 0
   ECO plan: net eco_strip_mask_net26: 24 loads behind 4 buffers
   ECO plan: 1 cells left without loads: _14296_
   ECO plan: 153 cells in the patch's synthesis, 151 to add, 6 nets taken from the start, 1 to remove
   ECO: 76 delay cells for hold
   ECO after hold repair: slow setup WNS 0.066 ns TNS 0.000 ns, hold WNS 0.239 ns TNS 0.000 ns
   ECO: non-default rules taken off 120 nets while routing
   ECO: detailed route pass 1, 0 violations on rerouted nets, 0 between unchanged nets
   ECO: 19661 cells, 415668 um2; 1706 hold buffers, 27849 um2, 6.70% of the cell area
   ECO: the patched partition's abstract equals the one the top was routed with
   ECO: slow setup WNS 0.651 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   ECO: fast setup WNS 2.501 ns TNS 0.000 ns, hold WNS 0.053 ns TNS 0.000 ns

The last three lines are the top stage's, with the patched partition's views. The ECO's start databases are
release 1.0's own files from the release run (partition ``6_final.odb`` ``6b59909d``, top ``b0bbc8ca`` after the
repair), read in place.

Release 1.0 against release 1.1
-------------------------------

Release 1.1's column is the run at 19d1403 above (sign-off's extraction, or the project's checks on it).

==============================================  ======================  ================================
Figure                                          Release 1.0             Release 1.1 ECO (19d1403)
==============================================  ======================  ================================
Partition setup, functional, slow               +0.066 ns               -0.122 ns (``rst_n`` to clock
                                                                        gate enables)
Partition recovery, functional, slow            +0.150 ns               -0.245 ns (73 reset pins)
Partition hold, fast                            +0.049 ns               +0.079 ns
Partition shift setup, slow                     +12.334 ns              +11.852 ns
Partition registers                             3,585                   3,611
Partition cells placed, cell area               19,406, 411,606 um2     19,661, 415,668 um2
Partition utilization (free core)               51.69%                  52.20% (limit 52%)
Partition hold buffers (``make targets``)       6.77%                   7.00%
Partition skew and latency (sign-off, own)      0.439 ns, 1.512 ns      0.455 ns, 1.558 ns
Partition signal wire                           967,617 um              1,030,984 um
Partition static IR drop                        0.057%                  0.057%
Top setup, hold (sign-off)                      +0.588 ns, +0.053 ns    +0.639 ns, +0.053 ns
Flat setup, hold (sign-off's extraction)        +0.065 ns, +0.034 ns    +0.120 ns, +0.016 ns
Insertion delay, skew (flat)                    2.898 ns, 0.763 ns      2.966 ns, 0.832 ns
Tap spread, slow, typical, fast                 5, 4, 3 ps              5, 4, 3 ps
Strict antenna reading, worst gates             214.1, 201.6            215.2, 201.6
DRC, LVS                                        clean                   clean at both levels
Partition mutants (normal run)                  27 of 30                28 of 30
==============================================  ======================  ================================

The partition's latest clock sink is a ``MASK`` flip-flop of strip 4 (1.847 ns at the slow corner on the flow's
extraction, against 1.784 ns for a ``DELAY`` flip-flop of the same strip in release 1.0's same check), its skew
0.736 ns (0.704 ns) and its read-clock lead 0.650 ns (0.642 ns), both from ``make strip-mask-partition-clock-check``, which passed. The
close-up ``runs/channel_partition_strip_mask.png`` (``make strip-mask-pictures``) outlines the new cells in red
in the 150 um square that holds most of them, 128 of 227, at the partition's inner corner beside the pin zone.

.. image:: channel_partition_strip_mask.png
   :width: 400

After the run
-------------

Commit 9d9a702 gives the new flip-flops' reset pins a branch of their own (the fourth attempt above). Its partition
ECO was built and signed off in a second checkout of that commit, on the same copy of release 1.0's build:

.. code-block:: text

   ECO plan: net eco_strip_mask_net270: 26 loads behind 5 buffers
   ECO plan: 153 cells in the patch's synthesis, 157 to add, 6 nets taken from the start, 1 to remove
   ECO: 66 delay cells for hold
   ECO after hold repair: slow setup WNS 0.066 ns TNS 0.000 ns, hold WNS 0.239 ns TNS 0.000 ns

Sign-off of that partition (``signoff run signoff/channel_partition_strip_mask.toml``, without ``--record``)
passed every slack check, recovery included, and ended SIGNOFF FAIL (28 checks passed; electrical, record failed), the fanout miss of the earlier run unchanged; record failed because that checkout's runs/signoff.csv has no row for it, the run being without --record. The top was not built or signed off again
with it, and flat timing, the skew and the utilization were not measured on it.

What was not checked
--------------------

* ``make signoff`` from an empty build at the release commit, ``signoff run --release`` on either ECO
  configuration, and ``make handoff`` of release 1.1's views.
* The top with the fourth attempt's partition.
* The kit's extra DRC rules, which sign-off skips above 10,000 cells, as for release 1.0.
