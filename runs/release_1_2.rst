Release 1.2
===========

Release 1.2 mends a fault of release 1.1: the main reset could move the histogram SRAMs' inputs between clock
edges (design review S1). It is built by a new run from the RTL, with the strip mask of release 1.1 in the RTL
itself, so that the layout is made once for both. Release 1.1's ECO scripts stay in the tree, outside the build,
and run at commit a026fde.

The fault
---------

``rst_n`` asserts asynchronously. In release 1.1 it cleared the histogram engines' write stage, pending flags and
old count, and the partition's ``RUN`` bit and bus request, at once. Those registers drive the two-port macros'
pins with no register between, so a reset within about 1 ns of an edge moved ``B_MEN``, ``B_WEN``, ``B_ADDR`` and
``B_DIN`` (and port A's enable and address) inside the macro's setup and hold window. The kit's macro model checks
no timing, so no simulation showed it.

``make test-sram-inputs`` (commit e6301ce) builds the top-level testbench with a watch bound to each two-port
macro and runs ``reset_within_cycle`` and ``resets``. On release 1.1's RTL it reports 32 and 40 moves::

  SRAM INPUT MOVED at 9769.221 ns, last rising edge at 9767.142 ns: knifefish_tb.dut.u_partition0.u_histogram0.u_sram.u_macro.u_input_watch: A_MEN 1 to 0 A_REN 1 to 0 A_ADDR 0a0 to 000
  reset_within_cycle: 8 SRAMs watched, 32 moves between edges
  SRAM INPUT MOVED at 274028.832 ns, last rising edge at 274024.674 ns: knifefish_tb.dut.u_partition0.u_histogram0.u_sram.u_macro.u_input_watch: A_ADDR 17f to 000 B_ADDR 010 to 000
  resets: 8 SRAMs watched, 40 moves between edges
  CHECK FAIL sram_inputs: 72 moves between edges, 0 other problems

and on release 1.2's none::

  reset_within_cycle: 8 SRAMs watched, 0 moves between edges
  resets: 8 SRAMs watched, 0 moves between edges
  CHECK PASS sram_inputs

Its self-test puts the write stage back on the asynchronous reset in a copy and sees 16 moves.

The mend
--------

Each partition passes ``rst_n`` through a ``sync_2ff`` (``u_sync_reset``). The registers whose outputs reach a
histogram SRAM pin take that synchronized reset as a synchronous reset, and the data registers among and in front
of them have no reset, so that no register that they sample moves between edges either (finding S2, from a
review of the first version). The ring's single-port macros are not changed; the specification gives why no event
reads a ring word that a reset disturbed (S3).

The runs
--------

Each run is ``make signoff`` in a fresh clone of the commit named, with an empty build, on 8 threads
(``SIGNOFF_JOBS=6 NUM_CORES=8``).

=================  ============  ===========================================================================
Run                Commit        Outcome
=================  ============  ===========================================================================
Partition, first   076a2e2       Routed at 52.27% utilization against 52%. Sign-off of the partition alone
                                 (``make signoff-partition``) failed only ``slack``: setup -0.310 ns at strip
                                 configuration clock-gate enables from ``rst_n``, recovery -0.053 ns at rate
                                 counter resets, and setup -0.123 ns from ``A_DOUT[31]`` to the overflow flag
Second             c7ad031       Shared the SRAM pins' ties too (utilization estimate 51.9%); stopped at the
                                 clock tree once the first run's sign-off showed the slack misses
Third              e4d860c       Overflow flag's read data in the last gate, reset repaired to a 0.4 ns margin;
                                 brought to 620e6ac (the top's synthesis file list) before the top started.
                                 52.19% at global route. Partition sign-off failed ``slack``: removal -0.275 ns
                                 at two reset pins near the tree's root, and setup -0.480 ns on the old count's
                                 increment. Stopped in the top's sign-off
Release            c6a5cc2       Removal delay cells, area recovery after the tree, ties shared over 50 um;
                                 brought to 3fe9e5f (``signoff/pending``) during the partition's sign-off,
                                 and to 152c24b (a 25% capacitance margin for the top's post-route repair,
                                 and ``signoff/pending``) for the top's repair and both sign-offs again
=================  ============  ===========================================================================

The first run's reset paths ran through delay cells that hold repair had put on shared branches of the reset tree
(0.94 ns and 0.65 ns)::

  place5843/X (sg13g2_buf_2)            0.3060    6.9157
  hold8245/X (sg13g2_dlygate4sd3_1)     0.9428    7.8586
  ...
  u_rate.rate[359]$_DFF_PN0_/RESET_B                9.0956   data arrival time
  -0.0531   slack (VIOLATED)

The tree is lighter than release 1.1's by about 560 reset pins, the registers that lost their reset, and its
removal checks now need delay that its shared branches cannot give without breaking recovery. The flow now times
``rst_n`` 0.4 ns later than its budget from the tree on, and gives the few reset pins that hold repair then leaves
short of removal (two in the release run) a delay cell each in front of them.

The release run
---------------

``make signoff`` took 40 minutes to the end of the partition's sign-off and 2 hours 20 minutes in all, with a
second pass of the top's repair and both sign-offs. It ends with make's error for flat timing, the one project
check that failed (the partition's setup path); every other check of the project's own passed: scan shift
through every chain of both levels, the four-state reset simulation, utilization 51.89%, channels, taps, hold
buffers, IR drop, TopMetal2 spacing, clock slew limits, insertion delay 2.901 ns, skew 0.749 ns, supply current
density and the stricter antenna reading. The partition's stage lines::

  Placement: 1094 single-pin tie cells, 934 removed by sharing
  Reset: 2 reset pins short of removal, a delay cell each (round 1)
  Before area recovery: 19307 cells, 412362 um2; 1686 hold buffers, 27532 um2, 6.68% of the cell area
  Clock tree repaired: slow setup WNS 0.021 ns TNS 0.000 ns, hold WNS 0.286 ns TNS 0.000 ns
  Clock tree repaired: 19307 cells, 410541 um2; 1686 hold buffers, 27532 um2, 6.71% of the cell area
  Global route: slow setup WNS -0.031 ns TNS -0.109 ns, hold WNS 0.383 ns TNS 0.000 ns
  Global route: 19496 cells, 413181 um2; 1807 hold buffers, 29489 um2, 7.14% of the cell area

Sign-off (``signoff run``, extracted parasitics, 5% OCV)::

  SIGNOFF OPEN channel_partition (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN knifefish (not signed off): 28 passed; open: electrical, levels; not applicable: frozen, rebuilt, faults, record

The partition's one miss, from ``timing/func/slow_1p08V_125C/setup.rpt``::

  u_histogram0.old_count[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)       0.3600    2.0416
  hold8899/X (sg13g2_dlygate4sd3_1)                             0.6247    2.6663
  hold7098/X (sg13g2_dlygate4sd3_1)                             0.6611    3.3274
  ...
  _15193_/Y (sg13g2_nor3_1)                                     1.2017    6.0745
  ...
  _15197_/Y (sg13g2_nand3_1)                                    0.7898    7.5176
  ...
  hold6926/X (sg13g2_dlygate4sd3_1)                             0.7021    8.8723
  _15201_/Y (sg13g2_xnor2_1)                                    0.1491    9.0214
  hold6927/X (sg13g2_dlygate4sd3_1)                             0.6465    9.6678
  u_histogram0.old_count[26]$_DFF_P_/D                                    9.8394   data arrival time
  -0.5636   slack (VIOLATED)

Synthesis shares the increment of the old count (``old_count + 1``, the next bypass count) with the bypass value
(``old_count + 2``), which reaches ``B_DIN`` with up to 1.03 ns of hold at the slow corner. Hold repair put its
delay cells on the shared logic, so the one-cycle path to the old count's own input carries 2.6 ns of them. The
third run missed the same path by 0.480 ns; release 1.0 and 1.1 did not. It stands in ``signoff/pending``. A
sizing ECO on the routed partition (the ``sg13g2_nor3_1`` and ``sg13g2_nand3_1`` above drive 76 and 61 fF) or a
hold repair kept to the ``B_DIN`` side of the split was not attempted in this release.

The top's one miss is ``fanout10883/X``, a register bus buffer of 8 loads, at 360.5 fF against 300 fF (slow) and
325.6 fF (typical). The post-route repair read no capacitance violator on its extraction before it routed, and its
antenna rounds then rerouted about 70 nets and put two diodes on this one. A 25% margin in place of 10% left the
repair's seven changes and the layout as they were, so the margin is back at 10% and the miss stands in
``signoff/pending``.

Release 1.1 against release 1.2
-------------------------------

Both from their release runs (sign-off figures and ``make targets``). A figure of 1.2 worse than 1.1's is marked.

==============================================  ======================  ======================================
Figure                                          Release 1.1             Release 1.2
==============================================  ======================  ======================================
Histogram SRAM input moves across resets        72                      0
Partition setup, slow                           +0.095 ns               -0.564 ns, missed
Partition hold, fast                            +0.058 ns               +0.023 ns, worse
Top setup, hold                                 +0.623, +0.053 ns       +0.608, +0.036 ns, worse
Flat setup, hold                                +0.112, +0.019 ns       -0.564 ns missed, +0.017 ns worse
Latest clock sink                               2.947 ns                2.901 ns
Skew over all sinks                             0.813 ns, missed        0.749 ns
Read-clock lead                                 --                      0.618 and 0.655 ns
Partition utilization                           51.93%                  51.89%
Partition cells placed, cell area               19,532, 413,522 um2     19,500, 413,202 um2
Partition hold buffers                          6.79%                   7.16%, worse
Top cells placed, cell area                     18,591, 348,682 um2     18,746, 349,321 um2
IR drop, both levels summed                     0.248%                  0.244%
Supply current density, worst bound             49.1%                   65.9%, worse
Scan enable in shift, setup and hold (flat)     +15.472, +0.422 ns      +15.079, +0.361 ns, worse
Strict antenna reading, worst ratio             215.2                   206.5
Partition mutants at the release bars           27 of 30                27 of 30
==============================================  ======================  ======================================

``make handoff`` in the release clone, brought to 1280ad0, which adds only these records, wrote the 28 views with
a manifest naming 1280ad0 with a clean tree::

  CHECK PASS handoff: 28 views, none missing or older than its database

What was not run
----------------

``signoff run --release`` ran for the partition only (``SIGNOFF FAIL`` on the one slack item, 29 checks passing,
mutants 27 of 30); the top's was not run, since its capacitance item is open. The partition's first and third
runs were stopped after its sign-off, so their tops were not signed off.

