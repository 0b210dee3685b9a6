Release 1.0
===========

Release 1.0 is the design at commit f73c6bf, built and signed off from an empty build in a fresh clone beside the
specification's lock, and handed off from that build. Commit e21271d adds the sign-off figures that the run wrote
to ``runs/signoff.csv``, and the hand-off manifest names it. The RTL is the one frozen at e9c083f, and the flow is
that of the e29beb8 run.

What changed since e29beb8
--------------------------

Reading the constraints before the release found that no mode timed ``scan_en`` (finding R18 of the design
review). The functional mode holds it at 0, and the shift mode held it at 1 by case analysis, so neither the scan
enable tree to the scan select pins and clock-gate test enables nor the capture edge after ``scan_en`` falls was
timed. The functional constraints said that the shift constraints timed it.

The shift constraints of both levels now hold only ``test_mode`` at 1 and time ``scan_en`` as an input of the
40 ns shift clock: 10 ns at the top's pins, as for every test port, and 20 ns at the partition's pins, as for its
``scan_in``. The first trial on the e29beb8 layout failed the top at every corner:

.. code-block:: text

   fail setup/shift/slow_1p08V_125C: -8.3337 ns (at least 0), scan_en to u_ahb_bridge/hold_wdata[2]$_DFFE_PP_/SCE;
     108 of 9408 endpoints miss, by 838.1 ns in all

``scan_en`` is an input of ``clk`` and also drives the 108 flip-flops of the ``hclk`` chain, so the 8 ns max delay
between the clocks, which started at the clock, took the 10 ns input delay as well. The crossing exceptions now
start at each clock's registers (``all_registers -clock``), and ``scan_en`` keeps the ordinary setup and hold
checks of one 40 ns period into the ``hclk`` chain. Sign-off's exception audit finds the same 344 excepted
endpoints as before. A session without the hold waiver between the clocks' registers, on the e29beb8 layout, found
47 of the bridge's 48 ``hclk`` to ``clk`` endpoints short of hold at the slow corner (worst -0.623 ns, ``req`` to
its synchronizer's first stage), because the ``hclk`` tree is 0.59 ns deep against 2.41 ns for ``clk``. The waiver
holds only if the tester pulses the two clocks in separate capture cycles, which the constraints' comment and the
integration notes now require.

The flow reads only the functional constraints, whose change is a comment, so the layouts should rebuild
unchanged. The other changes are the partition clock check's message at the fast corner, where the read-clock lead
is reported and not checked, and a ``scan_enable`` group in the shift sessions of flat timing.

Commands
--------

In a fresh clone of f73c6bf beside the specification's lock, with ``build`` linked to an empty folder::

  make signoff SIGNOFF_JOBS=8 NUM_CORES=8
  signoff run signoff/channel_partition.toml --release -j 4 --out /var/cache/knifefish/rel1_release_partition
  signoff run signoff/knifefish.toml --release -j 8 --out /var/cache/knifefish/rel1_release_top
  make handoff

``make signoff`` ran on 8 threads from 18:16:37 to 21:11:25 UTC (2 hours 55 minutes). The partition's release run was
started once the partition had signed off, beside the top's flow, and the top's once the top had signed off,
beside the project's own checks. ``make handoff`` ran after the clone was brought to e21271d, whose only change is
``runs/signoff.csv``.

Verdicts
--------

=====================  =====================================  =====================================
Level                  ``make signoff``                        ``signoff run --release``
=====================  =====================================  =====================================
``channel_partition``  SIGNOFF PASS, 29 checks                 SIGNOFF PASS, 30 checks (17 min 44 s)
``knifefish``          SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 31 checks (13 min 11 s)
=====================  =====================================  =====================================

The release runs add ``record``, which compares the figures with ``runs/signoff.csv``. At a release the
partition's extra bench run does not count, so its mutant score is 26 of 30 (86.7%) against the bar of 85%, and
one more survivor would fail it. The top scores 29 of 30 (96.7%). Both release runs note that the kit's extra DRC
rules were not run, since each level has over 10,000 cells.

Every check of the project's own passed, and each failing case failed as it should. The verdict lines of the checks
(the functional flat-timing groups, as in the flat timing record, left out):

.. code-block:: text

   CHECK PASS scan_shift
   CHECK PASS scan_clocks
   CHECK PASS scan_ends
   CHECK PASS xcheck
   CHECK PASS clock_tree: skew within 0.8 ns, read-clock lead 0.35 to 0.7 ns
   CHECK PASS clock_tree: skew within 0.8 ns, read-clock lead reported, not checked, at the fast corner
   CHECK PASS utilization: 51.69% of the free core
   CHECK PASS channels: widest channel 40.00 um
   CHECK PASS hold_buffers_channel_partition: 6.77% of the channel_partition cell area
   CHECK PASS hold_buffers_knifefish: 1.50% of the knifefish cell area
   CHECK PASS ir_drop: VDD 0.248% of the supply across both levels
   CHECK PASS topmetal2_spacing: 0 places under 5 um beside lines wider than 5 um over 50 um of parallel run
   CHECK PASS clock_taps_slow: tap spread 0.005 ns at the slow corner
   CHECK PASS clock_taps_typ: tap spread 0.004 ns at the typ corner
   CHECK PASS clock_taps_fast: tap spread 0.003 ns at the fast corner
   CHECK PASS flat_timing_func_slow: setup WNS 0.065 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   CHECK PASS flat_timing_shift_slow: setup WNS 4.815 ns TNS 0.000 ns, hold WNS 0.149 ns TNS 0.000 ns
   CHECK PASS flat_timing_func_fast: setup WNS 2.426 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
   CHECK PASS flat_timing_shift_fast: setup WNS 6.733 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
   CHECK PASS flat_groups_shift_slow: 10 groups timed, worst slack 4.815 ns (max delay) in bridge_crossings
   CHECK PASS flat_groups_shift_fast: 10 groups timed, worst slack 0.034 ns (hold) in daq_outputs
   CHECK PASS insertion_delay: latest clk sink 2.898 ns at u_partition3/u_registers.g_strip[4].strip_delay[0]$_DFF_PN0_/CLK
   CHECK PASS clock_skew: clk skew 0.763 ns over all sinks
   CHECK PASS em_bound: worst knifefish VSS Metal1 at 49.1% of its limit
   CHECK PASS antenna_strict: no finding over a metal ratio of 220 in 31 rule groups, 4 gate(s) between 200 and 220

Databases
---------

The flow's database checksums (SHA-1, first 20 digits) equal those of the e29beb8 run at every stage of both
levels, from ``1_synth`` to ``6_final`` and the top's post-route repair, except one:

.. code-block:: text

   stage        channel_partition     knifefish
   1_synth      c350134e470de742e01d  584aece79a3c5c0be50c
   3_3_place_gp 3e84afd1fa4b5776334e  97540ec43a1dfa0b7cd3
   4_1_cts      cb24eb822c4f6895d0c0  92726b63f2022d67a811
   5_1_grt      26e5c2f05af0b2bad10a  71b030a4a306b4829fb3 (e29beb8: 202888d8d98c12b66666)
   5_2_route    e3f17b265054967da254  54af387df0cafe89ce9a
   6_final      6b59909dead1a6a3b8a2  6e279cbd2e57f90f7c8b (after the repair: b0bbc8ca2d0fbfb82586)

The post-route repair again changed 7 cells and routed 101 nets again (``ECO: repair changed 7 cells``).
The top's global-route database came out as in run T6 (``71b030a4``) and not as in the e29beb8 run; the routed
databases of all three runs are equal. The cause of the two outcomes was not looked into. The GDS files of both
levels have the same sizes as the e29beb8 run's and differ in 1,428 (partition) and 2,172 (top) bytes, which fits
the time stamps that GDSII writes into every structure; they were not compared shape by shape. The run took
22 minutes longer than the e29beb8 run; CI runs and the partition's release run shared the machine with parts of
it.

Figures
-------

==============================================  ======================  ======================
Figure                                          e29beb8 run             Release 1.0
==============================================  ======================  ======================
Partition setup, hold (func)                    +0.066, +0.049 ns       +0.066, +0.049 ns
Partition setup, hold (shift), slow corner      +16.985, +0.328 ns      +12.334, +0.328 ns
Partition shift setup path, slow corner         ``scan_in[0]`` to a     ``scan_en`` to a clock
                                                select input            gate's test enable
Partition timed endpoints                       21,960                  25,597
Top setup, hold (func)                          +0.588, +0.053 ns       +0.588, +0.053 ns
Top setup, hold (shift)                         +4.815, +0.053 ns       +4.815, +0.053 ns
Top timed endpoints, exceptions                 15,728, 11              18,564, 10
Top crossings found by sign-off                 120                     1,267
Flat setup, hold (sign-off's extraction)        +0.065, +0.034 ns       +0.065, +0.034 ns
``scan_en`` setup, hold (flat)                  not timed               +15.650, +0.407 ns
Insertion delay, skew over all sinks            2.898, 0.763 ns         2.898, 0.763 ns
Tap spread, slow, typical and fast              5, 4, 3 ps              5, 4, 3 ps
Partition utilization                           51.69%                  51.69%
Hold buffers, partition and top                 6.77%, 1.50%            6.77%, 1.50%
IR drop summed                                  0.248%                  0.248%
Supply current density, worst                   49.1% of Metal1 limit   49.1% of Metal1 limit
Strict antenna reading, worst                   214.1                   214.1
DRC, LVS                                        0, clean                0, clean
==============================================  ======================  ======================

Sign-off's exception count falls by one, the shift mode's case analysis on ``scan_en``. Its crossing check now
searches the shift mode as well, since ``scan_en`` no longer holds it in shift: it takes ``scan_en`` as 0, and finds
``rst_n`` reaching 1,149 registers through the reset synchronizer bypass, which the ``[[crossing]]`` entry for
``rst_n`` in the shift mode names with its reason. Sign-off lists that entry as not verified.

Scan enable paths
-----------------

Sign-off's worst shift setup path of the partition is now the scan enable tree, at every corner (+12.334 ns slow,
+15.342 ns typical, +17.064 ns fast). At the slow corner the tree takes 6.13 ns from the pin to the clock gate of
the rate counters:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_rate.u_hold_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
                              20.0000   21.5874 ^ input external delay
      1    6.9904    0.0395    0.0176   21.6050 ^ scan_en (in)
                     0.4690    0.0193   27.7369 ^ u_rate.u_hold_gate.u_cell/SCE (sg13g2_slgcp_1)
                                        40.0708   data required time
                                        12.3339   slack (MET)

The partition's shift hold and the top's shift figures are bound by the same paths as before. Flat timing's
``scan_enable`` group gives the worst path of each kind and level, setup at the slow corner and hold at the fast
one, with the top's 10 ns budget at the chip pins:

=====================================  ======================  ======================
``scan_en`` to                         Setup, slow             Hold, fast
=====================================  ======================  ======================
Top scan select pins (2,823)           +23.864 ns              +0.407 ns
Top clock-gate test enables (9)        +21.650 ns              +1.794 ns
Partition scan select pins (14,340)    +17.908 ns              +1.393 ns
Partition clock-gate test enables      +15.650 ns              +2.173 ns
(208)
=====================================  ======================  ======================

The full paths are in the flat timing record.

Hand-off
--------

``make handoff`` wrote its 28 views in 2 min 49 s, with this manifest head and tail:

.. code-block:: text

   Knifefish-LBS hand-off views in build/handoff
   Commit e21271d8190324069a0cf06e2b3372d70565c0d1 (clean working tree)
   Written 2026-12-26 21:17:59 UTC

   Written from build/knifefish/eco/results/6_final.odb (2026-12-26 20:05:01 UTC)
     knifefish.gds             57443440  2026-12-26 20:06:18 UTC  d4ba272ed7e6cd18cd1916b2807d6351bcf133979dd3d07da19cef4c814b0d48
     knifefish.v                3385856  2026-12-26 21:15:12 UTC  455be5f25e9a7d5062705d04bfda440c33edd3d65728af40cb16155cc4c0f60d
   ...
   Sign-off runs
     knifefish: PASS in build/signoff/knifefish/report.json, every recorded input unchanged
     channel_partition: PASS in build/signoff/channel_partition/report.json, every recorded input unchanged

   CHECK PASS handoff: 28 views, none missing or older than its database

Against the e29beb8 hand-off, the netlists, the partition's LEF and Liberty views, the top's LEF and ``htree.tcl``
are equal byte for byte. The GDS and SPEF files have the same sizes, and the SPEF files differ in their ``*DATE``
line; the functional SDC files differ in the date line that ``write_sdc`` writes. The shift SDC files are the
new ones: the partition's gain ``scan_en``'s input delays, and the top's grow from 336 to 657 kB, because the
crossing exceptions list each clock's registers by name.

Not checked
-----------

* Capture is timed at the 40 ns shift period only, with one clock pulsed at a time. No ATPG was run.
* The scan port budgets count 10 ns from the mean register arrival. The shift simulation changes ``scan_in`` on the
  falling edge, later than that; the paths' slack covers it, but the constraints do not.
* The top's crossing exceptions list the registers by name in the hand-off SDC. Read against the partitions' flat
  netlists, a partition instance there is a hierarchical cell and matches no register inside it. No partition
  register crosses between the clocks today.
