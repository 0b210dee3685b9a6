Bench history
=============

The top-level testbench ``tb/knifefish_tb.sv`` tests both levels, the partition through its four copies inside
the top. This record covers the bench changes made after the T5 sign-off (commit d803e30) with the RTL frozen:
an answer to the mutant survivors of that run, and a strip-to-trigger latency measurement over all 96 strips.
No RTL file was changed.

Mutant survivors
----------------

The T5 sign-off left these lines in the mutants check:

.. code-block:: text

   channel_partition  all:      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   channel_partition  control:  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   knifefish          all:      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   knifefish          control:  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Eight survivors stood, five in the partition and three at the top. One is now killed by a new run. Four are
equivalent in every state that the design can reach, for the reasons given below. Three change the design
only in states that no short run reaches, and they stay survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Level
     - Mutant
     - Place
     - Change
     - Outcome
   * - partition
     - 4 (all)
     - ``rtl/sram_2p_512x32.sv:22``
     - clock inverted at pin ``B_CLK`` of ``u_histogram0.u_sram.u_macro``
     - killed by ``test=reset_within_cycle`` (extra bench)
   * - partition
     - 14 (all)
     - ``rtl/histogram_engine.sv:133``
     - ``!run`` stuck at 1 in ``u_histogram0.bin_serve``
     - equivalent in use, argument A
   * - partition
     - 19 (all)
     - ``rtl/prefix_and_level.sv:13``
     - ``u_histogram0.g_level[2].u_level.ones_out[29]`` stuck at 1
     - survivor, argument B
   * - partition
     - 30 (all)
     - ``rtl/rate_counters.sv:73``
     - ``u_rate.rate`` never reset
     - equivalent, argument C
   * - partition
     - 92 (control)
     - ``rtl/histogram_engine.sv:163``
     - ``old_count[21]`` inverted in ``old_count + 32'd1``
     - survivor, argument D
   * - top
     - 11 (all)
     - ``rtl/prefix_and_level.sv:13``
     - ``u_partition0.u_histogram0.g_level[2].u_level.ones_out[11]`` stuck at 1 where level 3 reads it for bit 19
     - survivor, argument B
   * - top
     - 105 (control)
     - ``rtl/ahb_bridge.sv:111``
     - ``start`` stuck at 1 in the load of ``hold_addr``
     - equivalent, argument E
   * - top
     - 106 (control)
     - ``rtl/l1_ring.sv:36``
     - ``strobe_pipe[4]`` inverted as the load of ``frame_crossing``
     - equivalent, argument F

Killed: the histogram write clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``B_CLK`` inverted, port B writes each update on the falling edge, half a cycle before the rising edge that
should write it. Port A never reads a word in the cycle in which it is written, so no read shows the early
write. A main reset shows it, since ``rst_n`` asserts asynchronously through the reset synchronizer and the
partition reset register. A reset asserted after the falling edge of the write cycle finds the word already
written, while the design writes nothing because the reset clears ``write_valid`` before the rising edge.

The new run ``test=reset_within_cycle`` hits strip 5 of every half on its own phase, and asserts the main reset a
quarter and three quarters into the cycle after each edge E1 to E8 of the strobe. It reads back the eight words
after every reset (the SRAM keeps its contents through a main reset, as the Knifefish-LBS interface states under
Resets). Every main-domain register and SRAM port acts on the rising ``clk`` edge, so both placements in one cycle
must leave the same count, and the run fails where they differ. It also requires that each hit is written by E8,
that the halves agree, and that no later reset loses an update that an earlier one kept. On the RTL it prints::

   reset_within_cycle: a reset from the cycle after E4 on keeps the update, in every half and at both placements

With mutant 4 on, the run fails in ``u_histogram0`` of every partition copy, the bench's halves 0, 2, 4 and 6
(``mutants/runs/4.log``):

.. code-block:: text

   BENCH FAIL at 43713.700 ns: half 0: reset 1/4 and 3/4 into the cycle after E3 wrote 0 and 1 updates
   BENCH FAIL at 43713.700 ns: half 2: reset 1/4 and 3/4 into the cycle after E3 wrote 0 and 1 updates
   BENCH FAIL at 43713.700 ns: half 4: reset 1/4 and 3/4 into the cycle after E3 wrote 0 and 1 updates
   BENCH FAIL at 43713.700 ns: half 6: reset 1/4 and 3/4 into the cycle after E3 wrote 0 and 1 updates

``mutants.csv`` lists it as caught by ``knifefish_tb.test=reset_within_cycle``. The main bench already
has twelve runs, the most that the sign-off command takes, so the run is an ``[[extra_bench]]`` entry of the
same bench in both configurations. It takes 0.14 s.

Argument A: bin read while running (partition 14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without ``!run``, a bin read that reaches a partition while RUN is 1 is served: port A reads the engine's
serve address, and that word comes back on ``bus_rdata`` in place of 0. No other signal changes, because the
data read only reaches ``old_count``, which a normal update reloads before any bypass uses it, and because
``bin_serve`` still needs ``write_valid`` low. The states that tell the mutant apart are therefore a bin read
request on the partition bus while the half's RUN is 1. The Knifefish-LBS interface (Access rules) says that
the register bus never sends such a read and that the partition then returns undefined data, and the
register bus refuses it with ERROR. The same change was proved equivalent at the top (mutant 110 of the top's
T5 run), where the partition bus is driven by the register bus. A partition-level test would have to expect a
value that the specification leaves open, so none is written.

Argument B: prefix AND nodes of the increment (partition 19, top 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants are not equivalent. They change the increment only for counts whose low bits are nearly all ones:

================  =============================================================  ===================
Mutant            Counts that show it                                            Smallest, and result
================  =============================================================  ===================
partition 19      bits 21 to 0 all ones, bits 29 to 22 not all ones              0x003FFFFF (4,194,303)
                                                                                 writes 0x40400000
top 11            bits 19 to 12 and 3 to 0 all ones, bits 11 to 4 not all ones   0x000FF00F (1,044,495)
                                                                                 writes 0x001FF010
================  =============================================================  ===================

The smallest counts come from a bit-level model of the five prefix levels with the node forced to 1 (an
exhaustive search below 2\ :sup:`21` for the top's mutant). A bin gains at most one count per crossing, so the
first needs 4,194,303 crossings (about 12.6 million cycles) and the second 1,044,495 (about 3.1 million
cycles). The bench runs at roughly 35,000 cycles per second, which puts them at about 6 and 1.5 minutes,
against 40 s for all runs together and 15 s of CPU time for each run in the mutants check.

Preloading counts near each prefix boundary was considered and not done. The sign-off command requires that a
bench does not reach inside ``dut``, and in its mutant build the partition is read as one flattened module, so
a hierarchical path to the SRAM model of the RTL build would not exist there. The unit bench
``tests/histogram_engine_tb.sv`` preloads through its own SRAM model, but its preloads (0x7FFFFFFD,
0x7FFFFFFF, 0xFFFFFFF0) are not among the counts above, and it is outside the mutants check.

Argument C: rate registers without reset (partition 30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``RATE`` holding registers are clocked by ``u_hold_gate``, whose enable includes ``!rst_n``, and they load
``total[s] = count[s] + hit[s]``. ``count`` and ``hit_stage`` have asynchronous resets, so at every rising edge
in reset the mutant loads 0, the value that the reset gives the design at once. The two differ only between
the assertion and the first rising edge in reset. In that time ``rate`` reaches an output only through the
register sample path to ``bus_rdata``, which is itself in reset, and the top answers every AHB transfer with
ERROR. In the functional mode the partition ``rst_n`` comes from ``main_reset_q``, which stays low until the
third rising edge after the ``rst_n`` pin rises, so every reset passes at least three edges. The only state
that tells the mutant apart is a reset pulse with no rising ``clk`` edge in it, which needs ``test_mode`` (the
synchronizer bypass) and is far below the 32-cycle minimum length.

Argument D: bypass count of a third same-word update (partition 92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``old_count_next`` feeds ``old_count`` in a bypass cycle and the overflow test of a bypass update. It tells the
mutant apart in two kinds of state. The first is three updates of one word in consecutive cycles, where the
third writes ``old_count_next + 2`` from the flipped bit. A strip is served at most once per crossing and
accepted crossings are at least three cycles apart, so the same word can come in at most two consecutive cycles
(the last slot of one crossing and the first of the next). The second is a two-update chain whose first count
read is 0x7FDFFFFF or 0x7FFFFFFF, where the overflow flag is set or missed wrongly, and that count needs about
2\ :sup:`31` updates. The mutant is therefore not equivalent, but no short top-level run reaches it. The unit
bench drives a crossing every cycle and catches it: the same change made by hand in a scratch copy of
``histogram_engine.sv`` outside the repository failed four of its six cases (same-bin chains, interleaved bins,
same-bin after a clear, counts near 2\ :sup:`31`).

Argument E: AHB request fields loaded while idle (top 105)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``start`` stuck at 1, ``hold_addr`` follows ``start_addr`` in every ``hclk`` cycle that the host side
spends in ``HOST_IDLE``, not only in the cycle that raises ``req``. The ``clk`` side reads ``hold_addr`` only in
the cycle in which it sees a rising ``req_sync`` in ``MAIN_IDLE``. The states that tell the mutant apart are
therefore ``req_sync`` high on the ``clk`` side while the host side is back in ``HOST_IDLE``. In normal
operation the host returns to ``HOST_IDLE`` only after ``ack_sync`` has fallen, which follows the ``clk`` side
seeing ``req_sync`` low, so that state needs a new ``req``, loaded in the same edge as in the design. After an
``hresetn`` that cuts a request, a ``req`` pulse already sampled by the ``clk`` synchronizer is taken two or
three ``clk`` edges later, at most 25 ns, while the host side needs the two-stage reset release and the step from
``HOST_SYNC``, three ``hclk`` edges or 60 ns, before it can load again. The state is unreachable at the clock
periods of the specification. The mutant proof has no fixed clock ratio, which is why it was left undecided.

Argument F: frame crossing number loaded one cycle early (top 106)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads ``frame_crossing`` from ``held_crossing`` in every cycle except the frame load, so in the write
slot it holds the value of ``held_crossing`` one cycle before the frame load instead of at it. The two differ
only if ``held_crossing`` changes in that cycle, that is if ``strobe_pipe[1]`` is high in the cycle before
``strobe_pipe[4]``, which means two accepted strobes two cycles apart. ``strobe_gap`` accepts a strobe only three
or more cycles after the previous one, and ``strobe_pipe`` is cleared by the main reset, so the ones in
``{strobe_pipe, bx_crossing}`` are always at least three apart. ``frame_crossing`` is read only in the write
slot, so no output changes.

Strip-to-trigger latency
------------------------

The run ``test=latency_carry`` now measures the latency of every strip. The Knifefish-LBS specification (Pipeline
and latency) defines it from the strobe cycle to the cycle in which the last beat of the frame that carries the
hit is on ``trig_data``, with a limit of 12 cycles plus 3 cycles per crossing of programmed delay. With every
strip at offset 20 and the full window, the run hits each strip alone in its own crossing, strips 0 to 95, at D =
0 and D = 47 (``DELAY_DEPTH``-1), with raw phases 15 and 12 (carried) and 5 and 11 (staying). The monitor times
each strip from its own strobe to the beat 2 of the first frame that carries it. The run fails if a strip is not
seen, if its latency differs from the rule, if it exceeds the limit, or if the strips of one case differ. Quiet
crossings flush the delay lines before each case, because hits left from a smaller D come out at the new tap.

From the sign-off run below (``bench/run.test=latency_carry.log``):

.. code-block:: text

   strip-to-trigger latency, D = 0, carried hit: 12 cycles on all 96 strips, limit 12
   strip-to-trigger latency, D = 0, staying hit: 9 cycles on all 96 strips, limit 12
   strip-to-trigger latency, D = 47, carried hit: 153 cycles on all 96 strips, limit 153
   strip-to-trigger latency, D = 47, staying hit: 150 cycles on all 96 strips, limit 153

A carried hit meets the limit with no cycle to spare, as the specification states. To show that the check
fails, the limit was tightened by hand to 11 cycles with the plusarg ``+latency_limit=11``, on the bench that
a partition sign-off run with ``--only lock,design,bench,coverage,mutants`` built in its output folder OUT, from
the repository root:

.. code-block:: text

   OUT/bench/obj/bench +verilator+seed+1 +test=latency_carry +latency_limit=11 +period_ns=8.316

   BENCH FAIL at 20058.192 ns: strip 0 latency 12 cycles, over the limit of 11
   ...
   BENCH FAIL at 20058.192 ns: strip 95 latency 12 cycles, over the limit of 11
   strip-to-trigger latency, D = 0, carried hit: 12 cycles on all 96 strips, limit 11

Every strip was reported and the run ended without ``BENCH PASS``. The plusarg is not in any sign-off entry.

Figures
-------

The figures after the bench changes are those of release 1.0, ``make signoff`` from an empty build at commit
f73c6bf (``build/signoff/<level>/mutants``), and equal those of the earlier runs at commits e29beb8 and 77155f1. Runs of ``signoff run signoff/<level>.toml --only
lock,design,bench,coverage,mutants -j 4`` on the same bench before it gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - T5 sign-off (d803e30)
     - After the bench changes
   * - partition mutants, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - partition mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - top mutants, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - top mutants, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - partition lines and branches
     - 99.0% and 97.8%
     - 99.0% and 97.8%
   * - top lines and branches
     - 99.4% and 97.6%
     - 99.4% and 97.6%
   * - wall time of the twelve bench runs, partition
     - 9.7 s
     - 9.6 s, and 0.14 s for the extra run

Both runs end ``SIGNOFF PARTIAL``, as ``--only`` leaves the other checks out, with every selected check passing.
``make test-function-partition CI_JOBS=4``, the same command with ``--out build/signoff/channel_partition.function``,
also passed every selected check with the same figures (27 of 30, 19 of 20). ``make test-function-top CI_JOBS=4``
(``--out build/signoff/knifefish.function``) passed likewise (29 of 30, 18 of 20).

Open items
----------

* The ``[[extra_bench]]`` run counts for coverage and mutants, but not at a release, where the sign-off command
  judges the design's own bench alone. The partition then reads 26 of 30 (86.7%), which still meets the bar of
  85%. Moving ``reset_within_cycle`` into the twelve runs of the design files would need one run to be folded
  into another.
* Mutants 19 and 11 need counts above 10\ :sup:`6`. A two-port SRAM model that takes preloaded words from a
  file named by a plusarg, given as the ``[[macro]]`` model, would reach them in a short run, but it would also
  replace the kit's model in every simulation of the sign-off command, gate-level included.
* The run table in the verification section of the specification does not list ``reset_within_cycle``, and
  still describes ``latency_carry`` as a carried hit at two delays.
