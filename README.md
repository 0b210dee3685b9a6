# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed top level, run T6](runs/knifefish_routed.png)

The routed top level (run T6): the four partitions, the south pair mirrored, each with its two histogram SRAMs
at its inner west corner; the spine with the monitor keep-out (white) in the west and the four level-1 ring
SRAMs in the east, their read registers in the middle channel under their pins. The routed partition alone is in
`runs/channel_partition_routed.png`, and the south-west corner of the top, with the strip port buffers in their
margin and the supply ring, in `runs/knifefish_strip_margin.png`.

## Status

Both levels sign off at the outlines of the specification's die-area goals. The release run is `make signoff`
from an empty build in a clean clone of commit e29beb8, beside the specification's lock. It ended `SIGNOFF PASS`
for `channel_partition` (29 checks) and for `knifefish` (30 checks), with every check of the project's own passing,
in 2 hours 33 minutes on 8 threads, and `signoff/pending` is empty. It rebuilt runs P3 and T6 exactly: the flow's
database checksums equal theirs at every stage from synthesis to fill at both levels, except the top's
global-route database, whose routed successor is again the same; the post-route repair changed the same 7 cells,
and sign-off wrote the same figures to `runs/signoff.csv` (`runs/outline_closure.rst`). P3 and T6 themselves were
built in a clone that was pulled forward as the rebuild's fixes landed. Commits after e29beb8 change only
documents and run records. CI (`.ci/run`, empty `HOME`) passed on a clean clone of e29beb8 (30 minutes at
`CI_JOBS=4`, beside the release run). Run numbers refer to `runs/README.rst`, and the sign-off figures are in
`runs/signoff.csv`.

**Outline and RTL freeze.** The RTL is frozen at commit e9c083f. The partition outline is 1,064 x 1,064 um
(1,132,096 um2) and the die 2,188 x 2,818 um (6,165,784 um2), the die-area goals of the specification's limits.
Run T5 (commit d803e30) built the same RTL at 1,070 um and 2,200 x 2,830 um, and `runs/outline_closure.rst` gives
both runs side by side with what changed between them.

| Target (slow corner, hold also fast) | Specification | Measured | Run |
|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | bench `workload`, both levels |
| Histogram updates per crossing, per partition | 6 | 6 | bench `workload`, both levels |
| Strip-to-trigger latency | at most 12 cycles plus the programmed delay (3 cycles a crossing of D), equal for all strips | carried hits 12 cycles at D = 0 and 153 at D = 47, staying hits 9 and 150, all 96 strips equal | bench `latency_carry`, release run |
| Partition setup and hold, func and shift, 120.24 MHz | slack at least 0 | +0.066 ns setup, +0.049 ns hold | P3 sign-off, release run |
| Top setup and hold, func and shift | slack at least 0 | +0.588 ns setup, +0.053 ns hold | T6 sign-off, release run |
| Flat setup and hold, both levels, func and shift | slack at least 0 | +0.065 ns setup, +0.034 ns hold | release run, flat timing on sign-off's extraction |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 2.898 ns | release run, flat timing |
| Skew over all sinks of both levels | within 0.8 ns | 0.763 ns (0.590 ns over flip-flops alone) | release run, flat timing |
| Tap arrivals | within 100 ps | 5 ps slow, 4 ps typical, 3 ps fast | release run, `make target-clock-taps` |
| Partition die area | at most 1,132,096 um2 | 1,132,096 um2 (1,064 x 1,064 um) | P3 sign-off goal |
| Top die area | at most 6,165,784 um2 | 6,165,784 um2 (2,188 x 2,818 um) | T6 sign-off goal |
| Partition utilization | 52% | 51.69% | release run, `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | release run, `make target-channels` |
| Hold buffers | under 8% of cell area | partition 6.77%, top 1.50% | release run, `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | 0.248% summed (partition 0.057%, top 0.191%), supply fed at the die edges only | P3 and T6 sign-off, `make target-ir-drop` |
| TopMetal2 spacing beside wide lines | 5 um | no place under | release run, `make target-topmetal2` |
| Ring SRAM read paths at global routing | slack at least 0 | 128 paths, worst +1.250 ns | T6, `make top-read-paths` |
| DRC, LVS, antennas | clean | clean at both levels | P3 and T6 sign-off |
| Port buffers | a buffer or pad at every port | all 576 strip ports buffered at the die edge | T6 sign-off |
| Partition size | 16,000 cells; 330,000 um2 synthesized, 375,000 to 407,000 um2 after tree and repair | 13,350 logic cells, 19,406 placed; 411,606 um2 routed | P3 sign-off |
| Top size | 10,000 cells | 11,036 logic cells, 18,591 placed; 348,682 um2 routed | T6 sign-off |
| All levels | about 74,000 cells | 64,436 logic cells | T6 sign-off |
| Mutants killed | 85% | top 29 of 30; partition 26 of 30 by its own bench, 27 of 30 with the extra run | release run |
| Line and branch coverage | 90% | top 99.4% and 97.6%, partition 99.0% and 97.8% | release run |

Open items and known weaknesses:

- The partition's histogram read-clock lead is set at the tree's estimate (at least 0.45 ns) and grows by 0.08 to
  0.19 ns in routing, to 0.642 ns in P3. The rule has met three builds of one floorplan. A lead much above
  0.7 ns would take the skew over its limit, and one under about 0.53 ns failed the read data to the overflow flag.
- The skew over all sinks of both levels, 0.763 ns against 0.8 ns, leaves 37 ps. The partition's setup slack at
  sign-off is +0.066 ns, against +0.153 ns in P2.
- The clock nets across the SRAMs and the H-tree trunk are routed group by group in separate sessions, because the
  global router stops with GRT-0229 on them together. Scratch sessions on T6's tree database show that the stop
  needs the trunk's double-width rule and the other nets in one session, at the gap between the ring SRAM columns,
  but not why the router reaches its limit there. Each group is routed without seeing the others' wires; the
  final global route and detailed routing see all of them.
- The post-route repair's clock-pin rule (0.12 ns at the slow corner) and read-path rule changed nothing in T6.
  They were written for misses of run T4 and of a trial of the new floorplan.
- Two mutants at the histogram's prefix nodes stay survivors. Reaching them needs over a million updates of one
  bin, and sign-off forbids a bench from preloading the SRAM inside the design (`runs/bench_history.rst`).
- Electromigration is bounded on the supply nets only (`make supply-em`, worst bound 49.1% of the Metal1 limit),
  from the static analysis's average currents, with the LEF's limits not derated for temperature. Signal nets were
  not checked.
- The stricter antenna reading (`make top-antenna-strict`) finds four gates, the n and p gates of two SRAM inputs,
  between a ratio of 200 and 220, which the sign-off tool's notes allow for this reading: 214.1 inside a histogram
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
| `make test` | The test command: reference model, histogram unit bench, function sign-off (lock, design, bench, coverage, mutants) at both levels, the partition flow through global placement with its checks, the top placed with its floorplan check and early sign-off, scan checks, the four-state reset simulation, and the current-density check's failure case | about 20 minutes |
| `make signoff` | Both levels from a clean checkout to GDS, the top's post-route repair (`make top-eco`), then `signoff run` for `channel_partition` and `knifefish` and the project's own checks: scan, four-state reset, the specification's targets with flat timing on sign-off's extraction, supply feeds, the supply current-density bound and the stricter antenna reading, each with its failure case | about 2 hours 30 minutes on 8 threads from an empty build |
| `make handoff` | The hand-off views in `build/handoff` from the last `make signoff`: both levels' GDS, netlists, SPEF at three corners, stand-alone SDC for each mode and corner, the partition's LEF and Liberty at three corners, and `htree.tcl`, with a manifest naming the commit. It fails on a missing view or one older than its database | a few minutes, after `make signoff` |

Continuous integration runs `.ci/run`, which installs the packages it uses and calls `make test`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Self-checking top-level testbench, which also serves the partition |
| `model/` | Python reference model |
| `tests/` | Model checks, the histogram unit bench, and the inputs that show the project's checks failing |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Flow settings and hooks per level, and a small Tcl library in `flow/lib` |
| `scripts/` | The project's own checks of floorplan, scan, targets and flat timing |
| `signoff/` | Sign-off configuration, the specification's limits, and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
