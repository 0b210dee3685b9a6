Partition first full pass
=========================

Run P1 took ``channel_partition`` from the RTL of commit 0a66a43 through synthesis, scan, placement, the
clock tree, routing and fill to GDS with ``make partition-final`` (28 minutes on 8 threads), and then through
every sign-off check with ``signoff run signoff/channel_partition.toml``.

The flow met timing at every stage but one corner of hold, which the flow times with the slow corner's strip
input minimum at both corners and sign-off does not::

  Clock tree: slow setup WNS -0.771 ns TNS -15.214 ns, hold WNS -1.121 ns TNS -177.686 ns
  Clock tree repaired: slow setup WNS 0.014 ns TNS 0.000 ns, hold WNS 0.343 ns TNS 0.000 ns
  Clock tree repaired: fast setup WNS 1.994 ns TNS 0.000 ns, hold WNS -0.195 ns TNS -4.225 ns
  Global route: 19513 cells, 414091 um2; 1669 hold buffers, 27236 um2, 6.58% of the cell area

Global routing had no overflow, and detailed routing ended with no violation.

Sign-off
--------

Timing, clocks, DRC, LVS, antennas, IR drop, equivalence, crossings and mutants passed. Four checks failed::

  FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": ...
  FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], ...
  FAIL  gatesim      0 of 24 items passed
        ... register_bus.sv:203: Assertion failed ...: register_bus: partition 1 read response out of step
  FAIL  record       runs/signoff.csv has no row for channel_partition

The unread inputs are bus data bits that no partition register uses and ``test_mode``, which the partition
does not need. They are now listed under ``[[allow]]`` with that reason. The stitching had connected each
``scan_out`` to the last flop's output net, which also drives functional loads, and repair had buffered only one
of them. Each chain output now gets its own buffer at the pin.

The gate-level runs start the netlist from random and all-ones register values. The testbench held both
resets low from time zero, which gives no edge, so the flops with an asynchronous reset kept their random
values until the first clock edge, and the read-response assertion in ``register_bus`` saw a partition
answer that had never been asked. The testbench now asserts both resets with an edge 0.1 ns after time zero.
A gate-level rerun (``--only bench,gatesim``) then passed 24 of 24.

=================================  ================  ============
Figure                             P1                Target
=================================  ================  ============
Setup WNS, func, slow              +0.015 ns         0
Hold WNS, func, fast               +0.011 ns         0
Standard-cell utilization          51.1%             52%
Placed cells                       19,518
Flip-flops, all on chains          3,585
Mean clock arrival, slow           1.556 ns
Register skew, slow                0.43 ns           0.8 ns
Port register spread, slow         0.23 ns           0.5 ns
Static IR drop, worst rail         0.062%            1.5%
DRC, LVS, antenna                  0, clean, 0
=================================  ================  ============

Second pass
-----------

Run P2 repeated the pass from commit 0c1e14c with the chain-output buffers (13.5 minutes to GDS) and ran
every check with ``signoff run signoff/channel_partition.toml --record``, which wrote the partition's rows of
``runs/signoff.csv``::

  SIGNOFF PASS channel_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ================  ================  ============
Figure                             P1                P2                Target
=================================  ================  ================  ============
Setup WNS, func, slow              +0.015 ns         +0.153 ns         0
Hold WNS, func, fast               +0.011 ns         +0.033 ns         0
Standard-cell area                 414,119 um2       412,337 um2
Standard-cell utilization          51.1%             50.8%             52%
Placed cells                       19,518            19,468
Mean clock arrival, slow           1.556 ns          1.504 ns
Register skew, slow                0.43 ns           0.37 ns           0.8 ns
Port register spread, slow         0.23 ns           0.19 ns           0.5 ns
Static IR drop, worst rail         0.062%            0.065%            1.5%
Power, workload, typical           14.1 mW           13.8 mW
=================================  ================  ================  ============

The static drop is read with the supply fed over all TopMetal1 straps, which is how the top feeds the
partition from TopMetal2. The partition's 1.5% share of the 3% is therefore far from binding; the top's share,
fed from the die edge, is the one to watch. The gate-level runs start from random register values, which the
mutant and coverage runs do not, so they are the only check of reset completeness on the netlist.
