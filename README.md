# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed top level, run T6, the layout of release 1.0](runs/knifefish_routed.png)

The routed top level (run T6, whose layout release 1.0 rebuilt exactly): the four partitions, the south pair mirrored, each with its two histogram SRAMs
at its inner west corner; the spine with the monitor keep-out (white) in the west and the four level-1 ring
SRAMs in the east, their read registers in the middle channel under their pins. The routed partition alone is in
`runs/channel_partition_routed.png`, and the south-west corner of the top, with the strip port buffers in their
margin and the supply ring, in `runs/knifefish_strip_margin.png`.

## Release 1.1

Release 1.1 adds a strip mask: `MASK` in bit 15 of each strip's `STRIP_CFG` takes a noisy strip out of the trigger,
the level-1 ring and both partitions' cluster cuts, while its histogram bins and `RATE` go on counting its raw hits.
It is built as an ECO on release 1.0's routed databases: `eco/strip_mask.patch` changes a copy of the frozen RTL,
reference model and testbench, `make strip-mask-partition` applies the patched partition's synthesis to release
1.0's routed partition, and `make strip-mask-top` writes release 1.0's top again with the patched partition inside.
The record is `runs/release_1_1.rst`.

**Release 1.1 is not signed off**, for one target of the project's own: flat timing finds 0.813 ns of clock skew over
all sinks of both levels against the specification's 0.8 ns (release 1.0: 0.763 ns). It stands in
`signoff/pending` after three attempts. Sign-off itself passes: `channel_partition_strip_mask` ended `SIGNOFF PASS`
with 30 checks and `knifefish_strip_mask` with 31, and `signoff run --release` passed on both (31 and 32 checks), with
release 1.0 signed off again beside them. Every other check of the project's own passed on release 1.1.

- The release run started with `make signoff` from an empty build in a fresh clone of e7d1421 beside the
  specification's lock, on 8 threads. It rebuilt release 1.0 with the same database checksums as the release 1.0
  run, but the top's global-route database, whose routed successor is again the same, and signed it off again (29
  and 30 checks). Its ECO branch, with e7d1421's ECO scripts, which a development
  run had meanwhile shown to fail, was stopped; the clone was brought to 0bf8522, which changes only the ECO scripts
  and `signoff/pending`, and the ECO targets of `make signoff` ran there with release 1.0's sign-off runs of the
  same clone taken as made. `make signoff` was not run as one command at the release commit.
- The partition's ECO adds 110 cells (the goal is at most 306): 26 flip-flops, 57 gates, 12 buffers and 15 delay
  cells. It removes one dead gate, downsizes 169 cells with at least 1.0 ns of setup slack to fit the frozen
  outline (utilization 51.93% against 52%), and moves no start cell. The top keeps every cell and wire of release
  1.0. The partition's start database equals release 1.0's by checksum.
- Partition sign-off: +0.095 ns setup (a recovery check) and +0.058 ns hold; top: +0.623 ns and +0.053 ns; flat
  timing: +0.112 ns and +0.019 ns. DRC and LVS are clean at both levels. The scan shift simulation passes through
  every chain of both ECO netlists (partition chains 901, 904, 904 and 902), and the four-state reset simulation
  passes on the patched RTL.
- The skew miss: the ECO routes every signal net again with the clock nets' double-spacing rule off, and the new
  wires beside the held clock wires make the partition's clock about 40 ps later, so its latest flip-flop (an
  unchanged strip configuration register) arrives at 2.947 ns against 2.898 ns. Routing with the rule on did not
  converge, and neither did a scratch trial that routed only the changed nets with the other wires held.
- `make handoff` in the release clone wrote release 1.1's 28 views after the clone was brought to 3548426, which
  adds only the run's figures in `runs/signoff.csv`, its picture and documents; the manifest names 3548426 with a
  clean tree.
- CI (`.ci/run`, empty `HOME`) passed on clean clones of 0bf8522 (31 minutes) and 0aa2e41 (27 minutes). The
  commits after 0aa2e41 change only the specification's text and the run record.

Release 1.0 stays buildable beside it: `make` builds release 1.0's databases from the frozen files as before,
`make signoff` signs off both releases, and `make handoff HANDOFF_RELEASE=1.0` writes release 1.0's views.

## Release 1.0

Release 1.0 is commit f73c6bf, signed off at both levels. In a fresh clone beside the specification's lock, with an
empty build, `make signoff` on 8 threads took 2 hours 55 minutes and ended `SIGNOFF PASS` for `channel_partition` (29 checks)
and `knifefish` (30 checks), with every check of the project's own passing. `signoff run signoff/NAME.toml
--release` on that build, each level with its own `--out`, then ended `SIGNOFF PASS` for `channel_partition`
(30 checks) and `knifefish` (31 checks). `make handoff` wrote its 28 views from the same build, with a manifest
naming commit e21271d, which adds only the figures that the run wrote to `runs/signoff.csv`. `signoff/pending` is
empty. The record is `runs/release_1_0.rst`.

The release times `scan_en` in the shift mode at both levels, which no mode did before (design review, finding R18).
The flow reads only the functional constraints, and the run rebuilt the layouts of the e29beb8 run exactly: every
stage's database checksum is equal at both levels but the top's global-route database, whose routed successor is
again the same. Commits after e21271d change only documents and run records. CI (`.ci/run`, empty `HOME`) passed
on a clean clone of e21271d (31 minutes at `CI_JOBS=4`). Run numbers refer to `runs/README.rst`, and the sign-off figures are in
`runs/signoff.csv`.

## Status

Release 1.0 signs off at both levels at the outlines of the specification's die-area goals. Release 1.1 signs off
at both levels by `signoff`, but misses the skew target of the project's flat timing by 13 ps. The table gives
release 1.1's figures from its release run (`runs/release_1_1.rst`, rows R1.1 of `runs/README.rst`) and release
1.0's from its own (whose layouts are those of runs P3 and T6).

**Outline and RTL freeze.** The RTL is frozen at commit e9c083f. The partition outline is 1,064 x 1,064 um
(1,132,096 um2) and the die 2,188 x 2,818 um (6,165,784 um2), the die-area goals of the specification's limits.
Run T5 (commit d803e30) built the same RTL at 1,070 um and 2,200 x 2,830 um, and `runs/outline_closure.rst` gives
both runs side by side with what changed between them.

| Target (slow corner, hold also fast) | Specification | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | 96 | bench `workload`, both levels |
| Histogram updates per crossing, per partition | 6 | 6 | 6 | bench `workload`, both levels |
| Strip-to-trigger latency | at most 12 cycles plus the programmed delay (3 cycles a crossing of D), equal for all strips | the patched bench's `latency_carry` passes the same checks | carried hits 12 cycles at D = 0 and 153 at D = 47, staying hits 9 and 150, all 96 strips equal | bench `latency_carry` |
| Partition setup and hold, func and shift, 120.24 MHz | slack at least 0 | +0.095 ns setup (a recovery check), +0.058 ns hold | +0.066 ns, +0.049 ns | partition sign-off |
| Top setup and hold, func and shift | slack at least 0 | +0.623 ns, +0.053 ns | +0.588 ns, +0.053 ns | top sign-off |
| Flat setup and hold, both levels, func and shift | slack at least 0 | +0.112 ns, +0.019 ns | +0.065 ns, +0.034 ns | flat timing on sign-off's extraction |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 2.947 ns | 2.898 ns | flat timing |
| Skew over all sinks of both levels | within 0.8 ns | **0.813 ns, missed** (0.640 ns over flip-flops alone) | 0.763 ns (0.590 ns) | flat timing |
| Tap arrivals | within 100 ps | 5 ps slow, 4 ps typical, 3 ps fast | the same | `make target-clock-taps` |
| Partition die area | at most 1,132,096 um2 | 1,132,096 um2 (1,064 x 1,064 um) | the same | partition sign-off goal |
| Top die area | at most 6,165,784 um2 | 6,165,784 um2 (2,188 x 2,818 um) | the same | top sign-off goal |
| Partition utilization | 52% | 51.93% | 51.69% | `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | 40 um | `make target-channels` |
| Hold buffers | under 8% of cell area | partition 6.79%, top 1.50% | 6.77%, 1.50% | `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | 0.248% summed (partition 0.057%, top 0.191%), supply fed at the die edges only | the same | both sign-offs and `make target-ir-drop` |
| TopMetal2 spacing beside wide lines | 5 um | no place under | no place under | `make target-topmetal2` |
| Ring SRAM read paths at global routing | slack at least 0 | the top is release 1.0's | 128 paths, worst +1.250 ns | `make top-read-paths` |
| Scan enable in shift, both levels (flat, top's 10 ns budget) | slack at least 0 | +15.472 ns setup, +0.422 ns hold | +15.650 ns, +0.407 ns | flat timing `scan_enable` group |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | both sign-offs |
| Port buffers | a buffer or pad at every port | all 576 strip ports buffered at the die edge | the same | top sign-off |
| Partition size | 16,000 cells; 330,000 um2 synthesized, 375,000 to 407,000 um2 after tree and repair | 13,543 logic cells, 19,532 placed; 413,522 um2 routed | 13,350, 19,406; 411,606 um2 | partition sign-off |
| Top size | 10,000 cells | 11,036 logic cells, 18,591 placed; 348,682 um2 routed | the same | top sign-off |
| All levels | about 74,000 cells | 65,208 logic cells | 64,436 | top sign-off |
| Mutants killed | 85% | top 29 of 30 (96.7%); partition 27 of 30 (90.0%) at the release bars, 28 of 30 in the normal run | top 29 of 30; partition 26 of 30, 27 of 30 with the extra run | sign-off, `--release` runs |
| Line and branch coverage | 90% | top 99.4% and 97.6%, partition 99.1% and 97.8% | top 99.4% and 97.6%, partition 99.0% and 97.8% | sign-off |

Open items and known weaknesses:

- The partition's histogram read-clock lead is set at the tree's estimate (at least 0.45 ns) and grows by 0.08 to
  0.19 ns in routing, to 0.642 ns in release 1.0 (P3's layout). The rule has met three builds of one floorplan. A lead much above
  0.7 ns would take the skew over its limit, and one under about 0.53 ns failed the read data to the overflow flag.
- The skew over all sinks of both levels, 0.763 ns against 0.8 ns in release 1.0, left 37 ps, and release 1.1
  misses it at 0.813 ns (`signoff/pending`). The partition's setup slack at sign-off is +0.066 ns in release 1.0
  (+0.153 ns in P2) and +0.095 ns in release 1.1.
- Release 1.1's ECO routes every signal net of the partition again with the clock nets' double-spacing rule off,
  because with it on the router reported spacing violations on release 1.0's own layout and did not converge. The
  new wires beside the held clock wires make the partition's clock about 40 ps later, which is the skew miss.
- Release 1.1's partition has 169 cells downsized by the ECO to fit the frozen outline's 52%, each with at least
  1.0 ns of setup slack at the start. The ECO stage's own timing of the strip input registers shows -0.256 ns of
  hold at the fast corner in both releases, where sign-off passes; the difference was not looked into.
- The clock nets across the SRAMs and the H-tree trunk are routed group by group in separate sessions, because the
  global router stops with GRT-0229 on them together. Scratch sessions on T6's tree database show that the stop
  needs the trunk's double-width rule and the other nets in one session, at the gap between the ring SRAM columns,
  but not why the router reaches its limit there. Each group is routed without seeing the others' wires; the
  final global route and detailed routing see all of them.
- The post-route repair's clock-pin rule (0.12 ns at the slow corner) and read-path rule changed nothing in T6.
  They were written for misses of run T4 and of a trial of the new floorplan.
- Two mutants at the histogram's prefix nodes stay survivors. Reaching them needs over a million updates of one
  bin, and sign-off forbids a bench from preloading the SRAM inside the design (`runs/bench_history.rst`). At a
  release the partition's extra bench run does not count, so the partition scores 26 of 30 (86.7%) against the
  85% bar in release 1.0, and one more survivor would fail it. Release 1.1's patched bench scores 27 of 30 there,
  on a different draw: a prefix node, the histogram SRAM's read clock inverted and the histogram's `!run` stuck at
  1 survive, none in the mask logic, and none got a better test or a written argument in this release.
- Scan capture relies on the tester pulsing `clk` and `hclk` in separate capture cycles, since the shift
  constraints waive hold between the two clocks' registers. In a session without that waiver on the e29beb8
  layout, the bridge's `hclk` to `clk` crossings missed hold by up to 0.623 ns with both clocks on one edge. Capture
  is timed at the 40 ns shift period only, and no ATPG was run.
- The shift simulation now changes `scan_in` and `scan_en` at the budget's own point, 10 ns after the rising edge at
  the top and 20 ns at a partition, since its cells have no delay and the edge is also the mean register arrival.
  Until release 1.1 it changed them on the falling edge, 17.6 ns after the top's mean arrival at the slow corner.
  The simulation has no delays, so it shows the chains' order and the protocol, not the timing, which sign-off's
  shift mode checks.
- The top's shift constraints start the crossing exceptions at `all_registers -clock`, so the hand-off SDC lists
  the registers by name, a partition instance among them. Read against the partitions' flat netlists, that name
  matches no register inside; no partition register crosses between the clocks in this design.
- Electromigration is bounded on the supply nets only (`make supply-em`, worst bound 49.1% of the Metal1 limit),
  from the static analysis's average currents, with the LEF's limits not derated for temperature. Signal nets were
  not checked.
- The stricter antenna reading (`make top-antenna-strict`) finds four gates, the n and p gates of two SRAM inputs,
  between a ratio of 200 and 220, which the sign-off tool's notes allow for this reading: 214.1 (215.2 in release 1.1) inside a histogram
  SRAM of the partition (so in all four placements), nearest its read clock pin `A_CLK`, and 201.6 inside ring bank
  0, nearest its `A_DIN[16]` pin (pins found by distance, not traced). The flow's router checks each layer alone
  and passes both.

Not a miss of any check, but short of the plan: the chains are longer than its estimate of about 800 flops, 897 in
each partition chain and 1,357 and 1,358 in the top `clk` chains, because the flop counts are higher than estimated
and the plan fixes 19 chains.

## Findings on the bus, trigger and calibration interfaces

Six findings were raised against the frozen interfaces after the design review. One line each:

1. Fixed (R14): the AHB address phase goes into registers reset by `hresetn`, and `hreadyout` stays low until the
   internal reset ends. Bench run `first_access` drives `hready` apart from `hreadyout` and passes.
2. Fixed (R15): the level-1 latency L counts from the aligned frame's crossing number, and the specification states
   that the delay and carry are not compensated. Bench run `l1_latency` covers mixed nonzero D, with D = 10 and
   L = 100, and passes.
3. Not a fault: every port budget counts from the mean register arrival, as the specification's limits and
   sign-off define it, so the trigger registers keep 3.87 ns from their own edge, and an early clock branch would
   put them outside the 300/500 ps window around the mean. The early-branch rule is not in the specification, and
   the top meets the 4.2 ns trigger budget at sign-off.
4. Not a fault, for the same reason: the chip's strip minimum is 0 ns from the mean arrival. The partition holds
   its strip minimum one tap arrival lower (-1.25, -0.85 and -0.65 ns) and repairs it inside itself, and flat hold
   passes at both corners.
5. Fixed (R16): the calibration window compares the raw phase. Bench run `calibration` covers offset 8, raw phases
   10 to 13 and width 4, and passes.
6. Already handled (R17): the RTL samples `l1a` only with an accepted strobe, which the specification now states.
   Bench run `l1_latency` checks that `l1a` held for three cycles gives exactly one event and that a pulse in the
   second or third cycle gives none.

## Using the repository

The tools are those of an IHP SG13G2 open-source flow: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, and the kit in `$PDK_ROOT/ihp-sg13g2`.
Sign-off needs the `signoff` command installed on the machine; the project judges nothing by itself that `signoff`
judges.

Make `build` a link to a scratch folder with room for about 20 GB before you start, for example
`ln -s /var/cache/knifefish/build build`.

| Command | What it does | Time |
|---|---|---|
| `make test` | The test command: reference model and its release 1.1 copy, histogram unit bench, function sign-off (lock, design, bench, coverage, mutants) at both levels of both releases, the partition flow through global placement with its checks, the top placed with its floorplan check and early sign-off, scan checks, the four-state reset simulation, and the current-density check's failure case | about 20 minutes |
| `make signoff` | Both levels from a clean checkout to GDS, the top's post-route repair (`make top-eco`), then `signoff run` for `channel_partition` and `knifefish` and the project's own checks, then release 1.1's ECO stages with their sign-off (`signoff/*_strip_mask.toml`) and the same checks on them: scan, four-state reset, the specification's targets with flat timing on sign-off's extraction, supply feeds, the supply current-density bound and the stricter antenna reading, each with its failure case | 2 hours 33 minutes (e29beb8) and 2 hours 55 minutes (release 1.0, sharing the machine) on 8 threads from an empty build; in release 1.1's run, 3 hours 25 minutes for release 1.0's part and about 2 hours 10 minutes for the ECO's, partly beside it |
| `signoff run signoff/NAME.toml --release --out DIR` | The release bars on the last `make signoff`, for each level with an `--out` of its own: nothing may be open, the testbench's extra runs do not count, and the figures must match `runs/signoff.csv` | 18 minutes for the partition on 4 threads, 13 for the top on 8 |
| `make strip-mask-partition`, `make strip-mask-top` | Release 1.1's ECO stages on release 1.0's routed partition and top, with `make strip-mask-partition-views`, `make strip-mask-partition-clock-check` and `make strip-mask-pictures` (the close-up of the new cells) | about 20 minutes and 3 minutes on 8 threads |
| `make handoff` | The hand-off views in `build/handoff` from the last `make signoff`, of release 1.1 (`HANDOFF_RELEASE=1.0` writes release 1.0's into `build/handoff_1_0`): both levels' GDS, netlists, SPEF at three corners, stand-alone SDC for each mode and corner, the partition's LEF and Liberty at three corners, and `htree.tcl`, with a manifest naming the commit. It fails on a missing view or one older than its database | a few minutes, after `make signoff` |

Continuous integration runs `.ci/run`, which installs the packages it uses and calls `make test`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Self-checking top-level testbench, which also serves the partition |
| `model/` | Python reference model |
| `eco/` | Release 1.1's patch to the frozen RTL, model and testbench (`strip_mask.patch`) |
| `tests/` | Model checks, the histogram unit bench, and the inputs that show the project's checks failing |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Flow settings and hooks per level, and a small Tcl library in `flow/lib` |
| `scripts/` | The project's own checks of floorplan, scan, targets and flat timing |
| `signoff/` | Sign-off configuration, the specification's limits, and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
