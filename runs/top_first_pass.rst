Top first full pass
===================

Run T1 took ``knifefish`` to GDS on the partition views of run P2 (``make top-final``, 4 threads), with the
flow of :doc:`top_clock_tree` and :doc:`top_global_route`, and then through every sign-off check with
``signoff run signoff/knifefish.toml``. Its RTL was that of commit 0c1e14c. Flat timing of both levels
(``make flat-timing``) read the top's and the partition's netlists with sign-off's extraction at each corner.

Sign-off
--------

Detailed routing ended with no violation, and DRC, LVS, antennas, equivalence, crossings, gate-level runs,
mutants and coverage passed. Nine checks failed::

  FAIL  rtl          fail registers: 34 of 2815 registers' next states differ from the RTL: u_trigger_output.trig_data[0], ...
  FAIL  structure    fail unread_input: 25 unread inputs not listed under [[allow]] ...: haddr[16], ...
  FAIL  grid         fail pins: 26 supply pins are on no net of their kind ...: htree_port/VDD, htree_port/VSS, ...
  FAIL  ir           the current of htree_port, htree_feed_1, htree_feed_2 and 10 more cannot be counted ...
  FAIL  slack        fail setup/func/slow_1p08V_125C: -2.2666 ns (at least 0), u_daq_readout/read_pointer[2]$_DFFE_PN0P_/Q
                     to u_daq_readout/daq_data[8]$_DFFE_PN0P_/D; 15 of 6574 endpoints miss, by 10.08 ns in all
  FAIL  clocks       fail slew/func/typ_1p20V_25C: 228.25 ps (at most 150), u_daq_readout/g_entry[6].stored[20]$_DFF_P_/CLK
  FAIL  electrical   slew, capacitance and fanout: 39 pins over slew at the slow corner, worst u_daq_readout/_3641_/Y
                     3.949 ns; 31 over capacitance, worst u_register_bus/_1406_/Y 380.3 fF; clkbuf_0_hclk/X fanout 16
  FAIL  levels       fail channel_partition: ... says PASS, but changed since: rtl/ahb_slave.sv, rtl/trigger_output.sv
  FAIL  record       runs/signoff.csv has no row for knifefish

Causes and fixes:

* ``rtl``: synthesis took the trigger output's beat counter for a state machine and recoded it, so its
  registers no longer matched the RTL's by name. The beat counter and the AHB slave's state now carry
  ``fsm_encoding = "none"``. This is the last RTL change.
* ``structure``: the unread AHB inputs are listed under ``[[allow]]`` with their reasons.
* ``grid`` and ``ir``: the H-tree's buffers are kept from edits, and ``global_connect`` passes over such
  instances, so their supply pins stayed open and the drop could not be computed. ``connect_supply_pins`` ties
  them after the tree is built.
* ``slack``, ``electrical``: a ``sg13g2_nand3_1`` in the DAQ word mux drove 0.29 pF of routed wire with a
  3.95 ns slew. The global-route estimate had not shown the load, so no repair was made after detailed routing.
* ``clocks``: the FIFO entries' gated trees reached 228 ps of slew at the typical corner, over the 150 ps limit.
* ``levels``: the RTL change above touches files of the partition's bench, so the partition was signed off
  again on the same layout (PASS, 29 checks).

=================================  ================  ============
Figure, T1                         Measured          Target
=================================  ================  ============
Setup WNS, func, slow              -2.267 ns         0
Hold WNS, func, fast               +0.007 ns         0
Setup WNS, shift, slow             +3.558 ns         0
Logic cells, top                   11,042            about 10,000
Placed cells, top                  17,413
Cells, all levels                  64,442            about 74,000
Standard-cell area, top            328,640 um2
Mean register clock arrival        2.354 ns
Register skew, top registers       0.604 ns          0.8 ns
Power, workload, typical           71.3 mW
=================================  ================  ============

Flat timing of T1 found the same setup path (-2.267 ns) and no other miss; hold at the fast corner was
+0.007 ns, the latest clock sink 2.843 ns (limit 5.1 ns), and the skew over every flop and SRAM clock pin of
both levels 0.837 ns, over the 0.8 ns target.

The passes that followed, up to run T2, are in :doc:`top_route_closure`. The full sign-off of T2 gave::

  SIGNOFF FAIL knifefish (not signed off): 28 passed; failed: rtl, electrical; not applicable: frozen, rebuilt, faults, record

with DRC clean (0), LVS clean, static drop 0.162% at the top fed from the strap ends, and ``rtl`` still failing
because T2's netlist was synthesized before the encoding fix. Its figures are in ``runs/signoff.csv``.
