Release 1.1
===========

Release 1.1 adds the strip mask (``STRIP_CFG`` bit 15) to release 1.0 as an ECO on release 1.0's routed
databases. The RTL, reference model and testbench of release 1.0 stay frozen, and ``eco/strip_mask.patch`` holds
the change, which make applies to a copy under ``build/strip_mask``.

Release 1.1 is not signed off. In the release run, sign-off ended SIGNOFF PASS for both ECO configurations, both
in the run and at the release bars (``--release``), and release 1.0 signed off again beside it, but flat timing
finds 0.813 ns of clock skew over all sinks of both levels against the specification's 0.8 ns (release 1.0:
0.763 ns). That miss stands in ``signoff/pending`` after three attempts. Every other check of the project's own
passed on release 1.1.

The change
----------

The patch adds 24 ``MASK`` flip-flops on the strips' gated configuration clocks, a request flip-flop for
``bus_wdata[15]``, a read flip-flop that ORs ``MASK`` into ``bus_rdata[15]``, and one gate a strip between the tap
register and both the cut's input register and the edge outputs. The read flip-flop of its own keeps the read
logic of the other fields as it was, so the ECO changes the one OR gate in front of ``bus_rdata[15]`` and no other
read path. Synthesis of the patched partition with release 1.0's settings gives 153 cells in the new and changed
logic: 26 flip-flops, 68 gates and 59 buffers that synthesis leaves at hierarchy boundaries.

How the ECO is built
--------------------

``make strip-mask-partition`` runs two steps on the partition, each saving a database:

1. ``flow/channel_partition/strip_mask.tcl`` reads release 1.0's ``6_final.odb`` and sign-off's extraction of it,
   removes the fill and starts the incremental global route. ``scripts/functional_eco.py`` plans the patch from
   the patched netlist against the database:

   * Registers match by name, or by the name of their output net. Gates are copied, a gate that the database
     already has with the same inputs is reused, and an unchanged register's input is read from its own net.
   * Synthesis buffers are left out, as the release flow removes them at the floorplan (``REMOVE_ABC_BUFFERS``).
   * Each new flip-flop on a small gated clock tree is placed among that tree's flip-flops, and its clock, reset
     and scan enable go on the nearest sibling net with room under the fanout limit of 8, or on another leaf of
     the same tree when every sibling's net is full.
   * The new reset pins share a branch of their own: one ``sg13g2_buf_8`` on a strong net of the reset tree, and
     ``sg13g2_buf_2`` groups below it, so the tree takes a single new load.
   * A start net that the patch would load past 8 gives its new loads to another net of the same buffer tree
     with room, or to a new buffer on one.
   * The new scan flip-flops are stitched after flip-flops on their own clock, and the chain ends are moved so
     that the four chains stay within three of each other.

   The stage applies the plan, places the new cells with every start cell locked, and then downsizes cells with
   1.0 ns of setup slack and 0.1 ns of hold slack to spare (``repair_timing -recover_power``), to win back the
   patch's area inside the frozen outline. Clock cells, hold delay cells, ties, the patch's own cells, cells
   under a clock wire on Metal2 and cells that drive an SRAM pin keep their size. It takes the wires off every
   net whose pins changed, the re-stitched chain links and the resized cells' nets included, and ends the global
   route. It times the new and reconnected register inputs on the global routes of the changed nets and
   sign-off's extraction of the rest, and delays each one under 0.1 ns of hold, a reset group once at its
   buffer's input. It saves ``5_4_strip_mask_global_route.odb``.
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
Each finding below changed the stage.

* **Held wires.** With the other nets' wires held and guides only on the changed nets, as the top's post-route
  repair does, detailed routing stopped near 500 violations after 12 iterations. 277 of them, 153 Metal1 and 124
  Metal2 spacings, were also reported when one net of release 1.0's own routed database was routed in the same
  way, so they are the router's view of the clock nets' non-default rule (double spacing) and not of the layout,
  which sign-off's DRC passed. The others were new wires against held wires at the new cells' pins.
* **Routing again from the global routes.** The stage takes the clock nets' non-default rules off while it
  routes, puts them back after, and routes every signal net again from its global route, with the clock wires
  held. The legalization keeps new cells out from under the clock nets' Metal2 wires and two sites away from their
  neighbours, and routing then ends with no violation.
* **Delay cells stacked in one place.** ``insert_buffer`` appends a number to the name that it is given, so the
  legalization did not find the delay cells and left three of them on one spot. The stage takes the names from
  the database.
* **Antennas.** The antenna repair takes the wires off the nets whose cells its diodes push aside, clock nets
  among them, which held no guides. Those nets get their global routes back before the next detailed route.
* **Reset branches.** Three ways of joining the new flip-flops to release 1.0's reset tree, which had 0.150 ns
  of recovery slack, missed at the slow corner (table below). The branch of their own (commit 9d9a702) met
  recovery and setup at sign-off, with 39 delay cells on the new reset pins for removal at the fast corner.
  Delaying each reset group once at its buffer's input takes five, one for each group, in the release run.
* **Fanout.** The planner gave the new ``MASK`` read multiplexer the buffered sample address nets that the
  patch's synthesis reads, and two of them reached 11 loads. It now checks room on every start net it loads.
* **Scan enable.** Once the mask flip-flops sat among their clock tree's flip-flops, every sibling's scan enable
  net was full for strip 23, and a bug in the search for another leaf gave it the ``scan_en`` port net itself:
  -0.42 ns of hold at the fast corner in the stage's own timing, where ``scan_en`` is a free input. The search
  now takes only leaves of the tree.
* **Utilization.** Release 1.0 left 2,498 um2 under 52% of the free core (411,606 of 414,104 um2). The first
  routed ECO added 4,062 um2: the 26 scan flip-flops (1,651 um2), 76 delay cells (1,241 um2), the copied gates and
  the synthesis buffers, and reached 52.20%. An earlier version of this record put the headroom at 1,300 um2 and
  called the target out of reach, which was wrong. Leaving out the synthesis buffers (399 um2), delaying reset
  groups once (about 30 fewer delay cells) and downsizing cells with slack to spare close the gap. The first
  downsizing, with 0.3 ns of margin, left 47 Metal2 shorts between resized cells' pins and the held clock wires,
  broke the SRAMs' transition limit of 0.595 ns on 14 address pins (1.327 ns at ``A_ADDR[0]``) and took a drop
  counter path from +0.884 ns to -0.064 ns after routing. Cells under clock wires and SRAM drivers now keep their
  size, and the margin is 1.0 ns.
* **Skew.** In the first routed ECO the latest clock sink of the two levels was a ``MASK`` flip-flop, 68 ps later
  than release 1.0's latest, and skew missed at 0.832 ns. With the mask flip-flops among their tree's flip-flops
  the latest sink is a release 1.0 flip-flop again, but it is 61 ps later than in release 1.0: the partition's
  whole clock is later, by 44 ps already at the inputs of the strip configuration clock gates, which the ECO does
  not touch. Routing the signal nets again with the clock nets' double-spacing rule off lets the new wires run at
  minimum spacing beside the held clock wires, and the coupling slows the clock. A trial with the rules kept on
  (``STRIP_MASK_CLOCK_RULES_OFF=0``) still had 377 violations after rerouting the 17 clock nets that they named,
  and was stopped.
* **The stock flow under make -j.** The first fresh build for this release stopped in the partition's
  floorplan: under ``make signoff``'s ``-j2``, the stock flow asked for ``2_1_floorplan.sdc`` before the step
  that writes it had run. The stock flow now runs with ``-j1``.

=====================================================  ==========================  ===============================
Reset connection of the new flip-flops                 Worst recovery, slow        Cause
=====================================================  ==========================  ===============================
The leaf of their own tree whose driver is nearest      -1.14 ns (flow extraction)  long branches on ``sg13g2_buf_1``
The leaf whose existing loads are nearest               -1.03 ns (flow extraction)  the same leaves, 0.17 pF each
A net of the tree's ``sg13g2_buf_4`` to ``_16`` levels   -0.245 ns (sign-off)        the upper nets slow every leaf
A branch of their own below one ``sg13g2_buf_8``        +0.095 ns (sign-off)        met; release run below
=====================================================  ==========================  ===============================

Commands
--------

The release run was made in a fresh clone of e7d1421 beside the specification's lock, with ``build`` linked to an
empty folder, on 8 threads::

  make signoff SIGNOFF_JOBS=8 NUM_CORES=8     # 05:10:43 to 08:35:51 UTC

It rebuilt and signed off release 1.0 at both levels and ran the project's checks on it. Its ECO branch started at
06:30, once the partition had signed off, with e7d1421's ECO scripts. A development run of those scripts had by
then failed sign-off on the area recovery (row E2 of the run table), so the branch was stopped, which is the one
error that ``make signoff`` reports. The clone was brought to 0bf8522, which changes only the ECO scripts and
``signoff/pending`` after e7d1421 and no input of release 1.0, and the ECO ran there, with release 1.0's sign-off
runs of the same clone taken as made (``-o``)::

  make signoff-strip-mask-partition -o signoff-partition SIGNOFF_JOBS=8 NUM_CORES=8     # from 06:38
  make strip-mask-top NUM_CORES=4
  make signoff-strip-mask-checks -o signoff-partition -o signoff-top -o signoff-strip-mask-partition \
    SIGNOFF_JOBS=8 NUM_CORES=8                                                            # from 08:09
  signoff run signoff/channel_partition_strip_mask.toml --release -j 4 --out /var/cache/knifefish/r11_release_partition
  signoff run signoff/knifefish_strip_mask.toml --release -j 8 --out /var/cache/knifefish/r11_release_top
  make strip-mask-pictures
  make handoff

The partition's release run started once the partition had signed off, and the top's once the top had.
``make handoff`` ran after the clone was brought to 3548426, which adds only the run's figures in
``runs/signoff.csv``, the close-up picture and documents. It wrote 28 views, and its manifest names 3548426 with a
clean working tree.

Both levels' ECO start databases are the clone's own release 1.0 files. The partition's ``6_final.odb`` is
``6b59909d``, as in the release 1.0 run, and every stage's database checksum of both levels equals that run's, but
the top's global-route database (``202888d8`` against ``71b030a4``, the two values seen before), whose routed
successor (``54af387d``) is again the same. The synthesis step's intermediate files differ, as they did between
earlier runs. Not run: ``make signoff`` as one command from an empty build at the release commit.

Verdicts
--------

=================================  ========================================  ===========================================
Configuration                      Release run                               ``signoff run --release``
=================================  ========================================  ===========================================
``channel_partition``              SIGNOFF PASS, 29 checks                   not run again (release 1.0)
``knifefish``                      SIGNOFF PASS, 30 checks                   not run again (release 1.0)
``channel_partition_strip_mask``   SIGNOFF PASS, 30 checks                   SIGNOFF PASS, 31 checks (17 min 53 s)
``knifefish_strip_mask``           SIGNOFF PASS, 31 checks                   SIGNOFF PASS, 32 checks (15 min 19 s)
=================================  ========================================  ===========================================

At the release bars the patched partition scores 27 of 30 mutants (90%, bar 85%), and 28 of 30 in the normal run.
The draw differs from release 1.0's, since the RTL does. The three survivors at the release bars are a prefix node
stuck at 1 (``prefix_and_level.sv:13``), the histogram SRAM's read clock inverted (``sram_2p_512x32.sv:22``) and
``!run`` stuck at 1 in the histogram's bin serving (``histogram_engine.sv:133``); none is in the mask logic. They
got no better test in this release, and the arguments for release 1.0's survivors in :doc:`bench_history` were not
worked through for them. The patched top scores 29 of 30. Coverage of the patched partition is 99.1% of lines and
97.8% of branches.

The project's checks on release 1.1, from ``make signoff-strip-mask-checks``:

.. code-block:: text

   CHECK PASS scan_shift                      (both ECO netlists; partition chains 901, 904, 904, 902)
   CHECK PASS xcheck                          (patched RTL)
   CHECK PASS utilization: 51.93% of the free core
   CHECK PASS clock_taps_slow: tap spread 0.005 ns at the slow corner
   CHECK PASS hold_buffers_channel_partition: 6.79% of the channel_partition cell area
   CHECK PASS ir_drop: VDD 0.248% of the supply across both levels
   CHECK PASS topmetal2_spacing: 0 places under 5 um beside lines wider than 5 um over 50 um of parallel run
   CHECK PASS flat_timing_func_slow: setup WNS 0.112 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   CHECK PASS insertion_delay: latest clk sink 2.947 ns at u_partition3/u_registers.g_strip[5].strip_delay[1]$_DFF_PN0_/CLK
   CHECK FAIL clock_skew: clk skew 0.813 ns over all sinks against at most 0.8 ns
   CHECK PASS flat_timing_func_fast: setup WNS 2.410 ns TNS 0.000 ns, hold WNS 0.019 ns TNS 0.000 ns
   CHECK PASS em_bound: worst knifefish VSS Metal1 at 49.1% of its limit
   CHECK PASS antenna_strict: no finding over a metal ratio of 220 in 31 rule groups, 4 gate(s) between 200 and 220

The skew miss: the earliest sink is still ring bank 3's read clock at 2.134 ns, and the latest is a strip
configuration flip-flop of ``u_partition3`` at 2.947 ns, 49 ps later than release 1.0's latest (2.898 ns). No
``MASK`` flip-flop is among the latest. The spread over flip-flops alone is 0.640 ns (release 1.0: 0.590 ns).

The [frozen] figures
--------------------

Every kept item passed at both levels. The partition keeps ports, pins, pin order, outline, placement (no start
cell moved; the one removed cell and the new clock sinks are the listed exceptions), the clock tree and TopMetal1.
The top keeps everything, checked against release 1.0's top DEF, with no change.

==================  =================================================================================
Figure              Partition ECO
==================  =================================================================================
cells_added         110 (the goal is at most 306, twice the 153 cells of the patch's synthesis): 26 flip-flops,
                    57 gates, 12 buffers of the planner (fanout and the reset branch) and 15 delay cells
cells_removed       1 (``_14296_``, the OR gate in front of ``bus_rdata[15]``)
cells_resized       169 (the area recovery; each keeps its place)
cells_moved         0
nets_rerouted       11,318 (every signal net was routed again from its global route; the clock wires were held)
==================  =================================================================================

The ECO stages' own lines
-------------------------

.. code-block:: text

   ECO plan: 3639 state elements matched, 26 new
   ECO plan: 26 new state elements, new inputs bus_wdata[15]
   ECO plan: start chain lengths 897 897 897 894
   ECO plan: chain lengths after the patch 901 904 904 902, chain ends moved 2 0 0
   ECO plan: net u_registers.sample_addr\[2\]: 7 loads, 4 new loads taken from net4790
   ECO plan: net eco_strip_mask_net142: 26 loads behind 5 buffers
   ECO plan: 1 cells left without loads: _14296_
   ECO plan: 153 cells in the patch's synthesis, 95 to add, 11 nets taken from the start, 59 synthesis buffers left out, 1 to remove
   ECO: 6947 cells under clock wires on Metal2
   ECO: 11221 cells kept their size, 169 resized, cell area 413781 to 413064 um2
   ECO: 15 delay cells for hold
   ECO after hold repair: slow setup WNS 0.066 ns TNS 0.000 ns, hold WNS 0.193 ns TNS 0.000 ns
   ECO: non-default rules taken off 120 nets while routing
   ECO: 18342 nets to route again, 726 of them changed by the patch
   ECO: detailed route pass 1, 0 violations on rerouted nets, 0 between unchanged nets
   ECO: antenna repair, pass 2
   ECO: 19532 cells, 413522 um2; 1706 hold buffers, 27849 um2, 6.73% of the cell area
   ECO: the patched partition's abstract equals the one the top was routed with
   ECO: slow setup WNS 0.635 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   ECO: fast setup WNS 2.501 ns TNS 0.000 ns, hold WNS 0.053 ns TNS 0.000 ns

The last three lines are the top stage's, with the patched partition's views.

The stage's fast-corner hold figure (-0.256 ns) is release 1.0's own in the stage's timing, at the strip input
registers (``phase_capture``, ``hit_capture``), and the patch leaves it as it was. Sign-off passes hold on those
registers in both releases. Why the stage's timing of the strip inputs differs from sign-off's was not looked into.

Release 1.0 against release 1.1
-------------------------------

==============================================  ======================  ================================
Figure                                          Release 1.0             Release 1.1
==============================================  ======================  ================================
Partition setup, functional, slow               +0.066 ns               +0.095 ns (a recovery check;
                                                                        setup +0.112 ns)
Partition recovery, functional, slow            +0.150 ns               +0.095 ns
Partition hold, fast                            +0.049 ns               +0.058 ns
Partition shift setup, slow                     +12.334 ns              +12.156 ns
Partition registers                             3,585                   3,611
Partition cells placed, cell area               19,406, 411,606 um2     19,532, 413,522 um2
Partition utilization (free core)               51.69%                  51.93% (limit 52%)
Partition hold buffers (``make targets``)       6.77%                   6.79%
Partition skew and latency (sign-off)           0.439 ns, 1.512 ns      0.456 ns, 1.552 ns
Partition signal wire                           967,617 um              1,014,480 um
Partition static IR drop                        0.057%                  0.057%
Top setup, hold (sign-off)                      +0.588 ns, +0.053 ns    +0.623 ns, +0.053 ns
Flat setup, hold (sign-off's extraction)        +0.065 ns, +0.034 ns    +0.112 ns, +0.019 ns
Insertion delay, skew (flat)                    2.898 ns, 0.763 ns      2.947 ns, 0.813 ns
Tap spread, slow, typical, fast                 5, 4, 3 ps              5, 4, 3 ps
Scan enable, flat shift (setup, hold)           +15.650 ns, +0.407 ns   +15.472 ns, +0.422 ns
Strict antenna reading, worst gates             214.1, 201.6            215.2, 201.6
DRC, LVS                                        clean                   clean at both levels
Logic cells, all levels                         64,436                  65,208
Partition mutants (normal run, release bars)    27, 26 of 30            28, 27 of 30
==============================================  ======================  ================================

The partition's clock is later by about 40 ps at the slow corner in sign-off's extraction, for the cause given
under "Skew" above. Its latest sink in the flow's own check is 1.829 ns (release 1.0: 1.784 ns), its skew 0.724 ns
(0.704 ns) and its read-clock lead 0.661 ns (0.642 ns), from ``make strip-mask-partition-clock-check``, which
passed. The close-up ``runs/channel_partition_strip_mask.png`` (``make strip-mask-pictures``) outlines the new
cells in red in the 150 um square that holds most of them, 33 of 110, among the strip configuration registers.

.. image:: channel_partition_strip_mask.png
   :width: 400

What was not checked
--------------------

* ``make signoff`` as one command from an empty build at the release commit. The run above is that command at
  e7d1421 for release 1.0, and the ECO targets at 0bf8522 in the same clone.
* The kit's extra DRC rules, which sign-off skips above 10,000 cells, as for release 1.0.
* A fourth way of routing for the skew, holding the unchanged signal wires with the clock rules off, was tried
  once after the release run, in a scratch session on the release run's global-route database with a copy of the
  route step that takes the wires off the 726 changed nets only. It did not converge: 234 violations (215 Metal2
  shorts) were left after the second pass, which had also routed the 102 unchanged nets that they named. That copy
  of the step is not in the repository.
* Better tests for the patched partition's three mutant survivors.
