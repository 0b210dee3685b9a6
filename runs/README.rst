Knifefish-LBS runs
==================

Each row is one run of a level's flow from the commit named, on 8 threads for the partition, 4 for the top up
to run T2 and 8 from run T3 on.
Setup WNS and TNS are at the slow corner (slow_1p08V_125C) and hold WNS at the fast corner (fast_1p32V_m40C),
both in the functional mode. Figures at the final stage are sign-off's (``signoff run``, extracted parasitics,
5% OCV); earlier stages give the flow's own report. Area is the standard-cell area without fill and SRAMs.
The routed layout pictures are made by ``make pictures`` (``scripts/layout_picture.py``) from each level's GDS.
The placed top (``knifefish_placed.png``) was made from a GDS streamed from the DEF of run T2's placement with
the flow's ``def2stream``, outside ``make pictures``.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 10 10 10 10 8 12 10

   * - Run
     - Level, commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P0
     - ``channel_partition``, before the calibration pipeline
     - placed
     - +0.056 ns
     - 0
     - -1.16 ns (before the tree)
     - --
     - --
     - 334,500
     - :doc:`histogram_loop`
   * - P1
     - ``channel_partition``, 0a66a43
     - final, sign-off
     - +0.015 ns
     - 0
     - +0.011 ns
     - 0
     - 0
     - 414,119
     - :doc:`partition_first_pass`
   * - P2
     - ``channel_partition``, 0c1e14c
     - final, SIGNOFF PASS
     - +0.153 ns
     - 0
     - +0.033 ns
     - 0
     - 0
     - 412,337
     - :doc:`partition_first_pass`
   * - T1
     - ``knifefish``, 0c1e14c RTL, flow before f763fe2
     - final, sign-off FAIL
     - -2.267 ns
     - -10.08 ns
     - +0.007 ns
     - 0
     - 0
     - 328,640
     - :doc:`top_first_pass`
   * - T2
     - ``knifefish``, RTL before e9c083f, flow f763fe2
     - final, sign-off FAIL (rtl, electrical)
     - +0.095 ns
     - 0
     - +0.007 ns
     - 0
     - 0
     - 345,273
     - :doc:`top_route_closure`
   * - T3
     - ``knifefish``, frozen RTL, flow bf34c89, clean clone
     - final and post-route repair, SIGNOFF OPEN (port buffers)
     - +0.124 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 348,129
     - :doc:`top_rebuild`
   * - T4
     - ``knifefish``, 967fb4c, ``make signoff`` in a clean clone
     - final and post-route repair, sign-off FAIL (slack, clocks)
     - -0.082 ns
     - -0.082 ns
     - +0.065 ns
     - 0
     - 0
     - 353,942
     - :doc:`top_port_buffers`
   * - T5
     - ``knifefish``, d803e30, ``make signoff`` in a clean clone
     - final and post-route repair, SIGNOFF PASS
     - +0.164 ns
     - 0
     - +0.065 ns
     - 0
     - 0
     - 353,574
     - :doc:`top_port_buffers`
   * - P3
     - ``channel_partition``, 1,064 um outline, 0e606fd
     - final, SIGNOFF PASS
     - +0.066 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 411,606
     - :doc:`outline_closure`
   * - T6
     - ``knifefish``, 2,188 x 2,818 um die, 77155f1
     - final and post-route repair, SIGNOFF PASS
     - +0.588 ns
     - 0
     - +0.053 ns
     - 0
     - 0
     - 348,682
     - :doc:`outline_closure`
   * - R1.0
     - ``channel_partition``, f73c6bf, fresh clone, empty build
     - final, SIGNOFF PASS, and PASS at the release bars
     - +0.066 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 411,606
     - :doc:`release_1_0`
   * - R1.0
     - ``knifefish``, f73c6bf, fresh clone, empty build
     - final and post-route repair, SIGNOFF PASS, and PASS at the release bars
     - +0.588 ns
     - 0
     - +0.053 ns
     - 0
     - 0
     - 348,682
     - :doc:`release_1_0`
   * - E1
     - ``channel_partition``, strip mask ECO, 19d1403
     - ECO routed, SIGNOFF FAIL (recovery, fanout)
     - -0.245 ns (recovery)
     - 5.266 ns (recovery)
     - +0.079 ns
     - 0
     - 0
     - 415,668
     - :doc:`release_1_1`
   * - E1
     - ``knifefish``, strip mask ECO, 19d1403
     - release 1.0's top with the patched partition, SIGNOFF OPEN (levels)
     - +0.639 ns
     - 0
     - +0.053 ns
     - 0
     - 0
     - 348,682
     - :doc:`release_1_1`
   * - E2
     - ``channel_partition``, strip mask ECO, 15b31d6
     - ECO routed, SIGNOFF FAIL (setup, SRAM address slew)
     - -0.064 ns
     - -0.122 ns
     - +0.066 ns
     - 0
     - 0
     - 413,358
     - :doc:`release_1_1`
   * - R1.1
     - ``channel_partition``, strip mask ECO, 0bf8522, on a fresh clone's release 1.0 build
     - ECO routed, SIGNOFF PASS, and PASS at the release bars
     - +0.095 ns
     - 0
     - +0.058 ns
     - 0
     - 0
     - 413,522
     - :doc:`release_1_1`
   * - R1.1
     - ``knifefish``, strip mask ECO, 0bf8522, on a fresh clone's release 1.0 build
     - release 1.0's top with the patched partition, SIGNOFF PASS, and PASS at the release bars
     - +0.623 ns
     - 0
     - +0.053 ns
     - 0
     - 0
     - 348,682
     - :doc:`release_1_1`

   * - P4
     - ``channel_partition``, 076a2e2
     - final, sign-off FAIL (``slack``)
     - -0.310 ns
     - --
     - +0.033 ns
     - 0
     - 0
     - 416,223
     - :doc:`release_1_2`
   * - P5
     - ``channel_partition``, e4d860c
     - final, sign-off FAIL (``slack``)
     - -0.480 ns
     - --
     - --
     - 0
     - 0
     - --
     - :doc:`release_1_2`
   * - R1.2
     - ``channel_partition``, c6a5cc2
     - final, SIGNOFF OPEN (``slack``)
     - -0.564 ns
     - -0.598 ns
     - +0.023 ns
     - 0
     - 0
     - 413,202
     - :doc:`release_1_2`
   * - R1.2
     - ``knifefish``, c6a5cc2 brought to 152c24b
     - final, SIGNOFF OPEN (``electrical``, ``levels``)
     - +0.608 ns
     - 0
     - +0.036 ns
     - 0
     - 0
     - 349,321
     - :doc:`release_1_2`
   * - P6
     - ``channel_partition``, dadd931 brought to 968cd5b
     - final, SIGNOFF OPEN (``slack``)
     - -0.243 ns
     - --
     - +0.026 ns
     - 0
     - 0
     - 412,094
     - :doc:`release_1_3`
   * - R1.3
     - ``channel_partition``, 1abff15 brought to 02b24f0
     - final, SIGNOFF PASS
     - +0.064 ns
     - 0
     - +0.039 ns
     - 0
     - 0
     - 413,453
     - :doc:`release_1_3`
   * - R1.3
     - ``knifefish``, 1abff15 brought to 6c63fbb
     - final, SIGNOFF PASS
     - +0.077 ns
     - 0
     - +0.031 ns
     - 0
     - 0
     - 353,784
     - :doc:`release_1_3`
   * - P7
     - ``channel_partition``, 7b01fc9
     - final, SIGNOFF FAIL (``electrical``)
     - +0.071 ns
     - 0
     - +0.049 ns
     - 0
     - 0
     - 413,760
     - :doc:`release_1_4`
   * - P8
     - ``channel_partition``, 7b01fc9 and 4f26e9c
     - final, SIGNOFF PASS
     - +0.070 ns
     - 0
     - +0.051 ns
     - 0
     - 0
     - 413,770
     - :doc:`release_1_4`
   * - T7
     - ``knifefish``, d77c45d and 4f26e9c
     - final, SIGNOFF PASS, flat skew 0.866 ns
     - +0.409 ns
     - 0
     - +0.050 ns
     - 0
     - 0
     - 349,043
     - :doc:`release_1_4`
   * - R1.4
     - ``knifefish``, repair and sign-off of T7 at 97208f1 (partition: P8)
     - final, SIGNOFF PASS
     - +0.408 ns
     - 0
     - +0.033 ns
     - 0
     - 0
     - 349,294
     - :doc:`release_1_4`

Runs P3 and T6 were built in one clone, made at commit 3bd2b8f and pulled forward to 77155f1 as the fixes in
:doc:`outline_closure` landed, each level restarting from the stage that a fix changed; ``make signoff`` at
77155f1 in that clone found every stage up to date. The release run is ``make signoff`` from an empty build in a
clean clone of e29beb8 (2 hours 33 minutes on 8 threads). It rebuilt P3 and T6 exactly: the flow's database
checksums equal theirs at every stage of both levels from synthesis to fill, except the top's global-route
database, whose routed successor (``54af387d``) is again the same, and sign-off gave the same figures. So rows P3
and T6 stand for the release run. Runs T4 and T5 rebuilt the partition in their own clones as part of
``make signoff``, and it signed off with the figures of run P2. The flow's database checksums of the two runs
agree at every stage up to the top's post-route repair, the one step that differs between their commits (the
top's routed database is ``dbe211bc`` in both).

Release 1.0 (rows R1.0) is ``make signoff`` and ``signoff run --release`` at both levels from an empty build in a
fresh clone of f73c6bf, then ``make handoff``. It times ``scan_en`` in the shift mode, which changes only sign-off's
shift figures. Its layouts are those of P3 and T6: every stage's database checksum is equal at both levels but the
top's global-route database, whose routed successor is again the same.

Release 1.1 is the strip mask ECO on release 1.0's routed databases. Rows E1 and E2 are trials in the development
checkout on a copy of the release 1.0 run's build: E1's partition row gives a recovery check (setup missed by
0.122 ns from ``rst_n`` to four clock gates' enables), and E2's sign-off ran without ``--record``. Rows R1.1 are the release run of :doc:`release_1_1`, whose partition start database
equals release 1.0's by checksum.

Besides the run records, :doc:`flat_timing` gives the release run's flat timing by path group and its clock spread,
and :doc:`bench_history` the testbench's runs and the outcome of each mutant survivor.

Release 1.2 is a new run from the RTL, with the strip mask in it and the main reset reaching the histogram SRAMs'
drivers on a clock edge. Rows P4 and P5 are earlier runs of ``make signoff`` in fresh clones that were stopped
after the partition's sign-off, and rows R1.2 are the release run; :doc:`release_1_2` gives what each changed. P5's
hold and area were not kept, since its build was reused.

Release 1.3 is a new run from the RTL that closes release 1.2's two misses. Row P6 is the first run of
``make signoff`` in a fresh clone, stopped in the top's sign-off, and rows R1.3 are the release run;
:doc:`release_1_3` gives what each changed.

Release 1.4 is a new run that closes release 1.3's skew miss. Row P7 is the first run, whose partition sign-off
failed; rows P8 and T7 are the second run, signed off at both levels but with 0.866 ns of flat skew; row R1.4 is the
release, T7's top repaired and signed off again at 97208f1 with P8's partition. :doc:`release_1_4` gives each step.
