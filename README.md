# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed top level, release 1.2](runs/knifefish_routed.png)

The routed top level of release 1.2: the four partitions, the south pair mirrored, each with its two histogram
SRAMs at its inner west corner; the spine with the monitor keep-out (white) in the west and the four level-1 ring
SRAMs in the east, their read registers in the middle channel under their pins. The routed partition alone is in
`runs/channel_partition_routed.png`, and the south-west corner of the top, with the strip port buffers in their
margin and the supply ring, in `runs/knifefish_strip_margin.png`.

## Release 1.2

Release 1.2 holds the strip mask of release 1.1 (`MASK` in bit 15 of each strip's `STRIP_CFG`) in the RTL itself,
and mends a fault that release 1.1 shares with 1.0: the main reset could move the histogram SRAMs' inputs between
clock edges, inside the macros' setup and hold windows (design review, S1). Each partition now passes `rst_n`
through a synchronizer to the registers that drive histogram SRAM pins, as a synchronous reset, and the registers
that those sample have no reset. Both levels are laid out again by a new run from the RTL. The record is
`runs/release_1_2.rst`.

**Release 1.2 is not signed off.** Its release run is `make signoff` from an empty build in a fresh clone of
c6a5cc2 beside the specification's lock, on 8 threads. The clone was brought to 3fe9e5f while it ran
(`signoff/pending` only), and to 152c24b for a second pass of the top's post-route repair and of both sign-offs (a
repair margin that left the layout unchanged, and `signoff/pending`). `signoff` ended `SIGNOFF OPEN` for both
levels, with two misses listed in `signoff/pending`:

- `channel_partition`, setup at the slow corner: -0.564 ns on two endpoints of the histogram's old-count increment,
  a one-cycle path through four hold delay cells that hold repair placed on logic shared with the bypass value's
  path to the SRAM's `B_DIN` pins (up to 1.03 ns of hold). Every other partition check passed (28), and flat
  timing finds the same path as its only setup miss.
- `knifefish`, capacitance: one register bus buffer drives 360.5 fF against 300 fF, after the post-route repair's
  antenna rounds put two diodes on its net. Every other top check passed (28); `levels` stays open because the
  partition is not signed off.

`make handoff` in the release clone, brought to 1280ad0 (records only), wrote release 1.2's 28 views from the run's
databases, with a manifest naming 1280ad0 with a clean tree and both sign-offs `OPEN`.

The main reset's fix is shown by `make test-sram-inputs`: on release 1.1's RTL it reports 72 histogram SRAM input
moves between clock edges in the runs `reset_within_cycle` and `resets`, and on release 1.2's none. CI
(`.ci/run`, empty `HOME`) passed on clean clones of 3fe9e5f (19 minutes) and d41dfde (21 minutes); the commits
after d41dfde change only records and documents.

Release 1.1's ECO, which built the strip mask on release 1.0's routed databases, is no longer part of the build
or CI, since its patch does not apply to the RTL that already holds it. Its files stay in the tree and run at
commit a026fde: `eco/strip_mask.patch`, `eco/strip_mask.mk` (`mk/strip_mask.mk` there),
`flow/channel_partition/strip_mask.tcl`, `flow/channel_partition/strip_mask_route.tcl`,
`flow/knifefish/strip_mask.tcl`, `flow/lib/eco.tcl`, `scripts/functional_eco.py`, `signoff/*_strip_mask.toml` and
`designs/*_strip_mask.json`. Release 1.0 is commit f73c6bf and release 1.1 commit a026fde; each builds its own
databases from its own checkout. Release 1.0 was signed off; release 1.1 missed flat skew by 13 ps (0.813 ns against
0.8 ns, `runs/release_1_1.rst`).

## Status

Release 1.2 misses two sign-off items and one target of the project's own, all from the release run
(`runs/release_1_2.rst`, rows R1.2 of `runs/README.rst`), and listed in `signoff/pending`: the partition's setup
slack on one path, which flat timing also finds, and one top net's capacitance. The table gives release 1.2's
figures and, beside them, those of release 1.1 as this README stated them (release 1.1's run, rows R1.1); a figure
of release 1.2 that is worse than release 1.1's is marked *worse*. Release 1.0's figures are in
`runs/release_1_0.rst`.

**Outline and RTL.** The partition outline is 1,064 x 1,064 um (1,132,096 um2) and the die 2,188 x 2,818 um
(6,165,784 um2), the die-area goals of the specification's limits. The RTL was frozen at commit e9c083f for
release 1.0; release 1.2 adds the strip mask and the synchronized reset of the histogram SRAMs' drivers to it.

| Target (slow corner, hold also fast) | Specification | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | 96 | bench `workload`, both levels |
| Histogram updates per crossing, per partition | 6 | 6 | 6 | bench `workload`, both levels |
| Strip-to-trigger latency | at most 12 cycles plus the programmed delay (3 cycles a crossing of D), equal for all strips | bench `latency_carry` passes: carried hits 12 cycles at D = 0 and 153 at D = 47, staying hits 9 and 150, all 96 strips equal | the same | bench `latency_carry` |
| Histogram SRAM inputs across a main reset | change only at a clock edge | no move in `reset_within_cycle` and `resets` | 72 moves (not checked then) | `make test-sram-inputs` |
| Partition setup and hold, func and shift, 120.24 MHz | slack at least 0 | **-0.564 ns setup, missed** (2 endpoints, `signoff/pending`); +0.023 ns hold, *worse* | +0.095 ns (a recovery check), +0.058 ns | partition sign-off |
| Top setup and hold, func and shift | slack at least 0 | +0.608 ns, +0.036 ns, both *worse* | +0.623 ns, +0.053 ns | top sign-off |
| Flat setup and hold, both levels, func and shift | slack at least 0 | **-0.564 ns setup, missed** (the partition's path); +0.017 ns hold, *worse* | +0.112 ns, +0.019 ns | flat timing on sign-off's extraction |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 2.901 ns | 2.947 ns | flat timing |
| Skew over all sinks of both levels | within 0.8 ns | 0.749 ns | 0.813 ns, missed | flat timing |
| Tap arrivals | within 100 ps | 4 ps slow, 4 ps typical, 3 ps fast | 5, 4 and 3 ps | `make target-clock-taps` |
| Partition die area | at most 1,132,096 um2 | 1,132,096 um2 (1,064 x 1,064 um) | the same | partition sign-off goal |
| Top die area | at most 6,165,784 um2 | 6,165,784 um2 (2,188 x 2,818 um) | the same | top sign-off goal |
| Partition utilization | 52% | 51.89% | 51.93% | `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | 40 um | `make target-channels` |
| Hold buffers | under 8% of cell area | partition 7.16% *worse*, top 1.50% | 6.79%, 1.50% | `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | 0.244% summed (partition 0.061%, top 0.183%), supply fed at the die edges only | 0.248% | both sign-offs and `make target-ir-drop` |
| TopMetal2 spacing beside wide lines | 5 um | no place under | no place under | `make target-topmetal2` |
| Ring SRAM read paths at global routing | slack at least 0 | 128 paths, worst +1.165 ns | the top was release 1.0's (+1.250 ns) | `make top-read-paths` |
| Scan enable in shift, both levels (flat, top's 10 ns budget) | slack at least 0 | +15.079 ns setup, +0.361 ns hold *worse* | +15.472 ns, +0.422 ns | flat timing `scan_enable` group |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | both sign-offs |
| Pin capacitance and slew | within Liberty's and the SDC's limits | **one top pin over, missed**: 360.5 fF against 300 fF (`signoff/pending`) | within | top sign-off `electrical` |
| Port buffers | a buffer or pad at every port | all 576 strip ports buffered at the die edge | the same | top sign-off |
| Partition size | 16,000 cells; 330,000 um2 synthesized, 375,000 to 407,000 um2 after tree and repair | 13,657 logic cells, 19,500 placed; 413,202 um2 routed | 13,543, 19,532; 413,522 um2 | partition sign-off |
| Top size | 10,000 cells | 11,012 logic cells, 18,746 placed; 349,321 um2 routed | 11,036, 18,591; 348,682 um2 | top sign-off |
| All levels | about 74,000 cells | 65,640 logic cells | 65,208 | top sign-off |
| Mutants killed | 85% | top 29 of 30 (96.7%); partition 27 of 30 (90.0%), at the release bars too | top 29 of 30; partition 27 of 30 at the release bars | sign-off; partition `--release` run |
| Line and branch coverage | 90% | top 99.7% and 97.9%, partition 100% and 98.9% | top 99.4% and 97.6%, partition 99.1% and 97.8% | sign-off |

Open items and known weaknesses:

- The partition's setup miss on the old count's increment (-0.564 ns) comes from hold repair's delay cells on
  logic shared with the path to the SRAM's `B_DIN`, whose hold is up to 1.03 ns. It is not fixed in this release.
- The top's capacitance miss comes from the post-route repair's antenna rounds, which reroute nets after the
  repair has judged them. It is not fixed in this release.
- The partition's histogram read-clock lead is set at the tree's estimate (at least 0.45 ns) and grows in routing,
  to 0.618 and 0.655 ns in release 1.2. A lead much above 0.7 ns would take the skew over its limit, and one under
  about 0.53 ns failed the read data to the overflow flag.
- Skew over all sinks is 0.749 ns against 0.8 ns, 51 ps to spare. Partition hold is +0.023 ns and flat hold
  +0.017 ns at the fast corner.
- The flow times the main reset 0.4 ns later than its input budget from the clock tree on, and puts delay cells in
  front of the reset pins that hold repair leaves short of removal (two in release 1.2). The reset tree is lighter
  than release 1.1's by the about 560 flip-flops that lost their reset, and without the margin hold repair's delay
  cells on its shared branches broke recovery and clock-gate enable setup by up to 0.31 ns.
- The flow downsizes cells with 0.5 ns of setup slack after the tree, and tie cells within 50 um share one cell, to
  keep the partition under 52% (51.89%); without them it was 52.19% to 52.27%.
- The level-1 ring's SRAMs still see their inputs move at a main reset. The specification gives why no event reads
  a disturbed ring word as a written frame; no simulation checks it beyond the runs `l1_latency` and
  `reset_mid_event`.
- A capture skew between the registers that the synchronized reset's registers sample (design review, S2) is
  covered by the register list in the specification only; a zero-delay simulation cannot show it.
- The clock nets across the SRAMs and the H-tree trunk are routed group by group in separate sessions, because the
  global router stops with GRT-0229 on them together. Each group is routed without seeing the others' wires; the
  final global route and detailed routing see all of them.
- Three partition mutants survive at the release bars: a prefix node stuck at 1 (reaching it needs over a million
  updates of one bin, and sign-off forbids a bench from preloading the SRAM inside the design,
  `runs/bench_history.rst`), the histogram SRAM's write clock inverted, and `!run` stuck at 1 in bin serving. None
  got a better test or a written argument in this release.
- Scan capture relies on the tester pulsing `clk` and `hclk` in separate capture cycles, since the shift
  constraints waive hold between the two clocks' registers. Capture is timed at the 40 ns shift period only, and no
  ATPG was run. The shift simulation has no delays, so it shows the chains' order and the protocol, not the timing,
  which sign-off's shift mode checks.
- Electromigration is bounded on the supply nets only (`make supply-em`, worst bound 65.9% of the Metal1 limit,
  *worse* than release 1.1's 49.1%), from the static analysis's average currents, with the LEF's limits not
  derated for temperature. Signal nets were not checked.
- The stricter antenna reading (`make top-antenna-strict`) finds two gates inside the partition (so in all four
  placements), from Metal3 on, at a ratio of 206.5, between the limit of 200 and the 220 that the sign-off tool's
  notes allow for this reading (215.2 in release 1.1). The gates were found by place, not traced to a net. The
  flow's router checks each layer alone and passes them.

Not a miss of any check, but short of the plan: the chains are longer than its estimate of about 800 flops, 904,
904, 904 and 901 in each partition and 1,357 and 1,358 in the top `clk` chains, because the flop counts are higher
than estimated and the plan fixes 19 chains.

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
| `make test` | The test command: reference model, histogram unit bench, the histogram SRAM input watch across main resets (`make test-sram-inputs`), function sign-off (lock, design, bench, coverage, mutants) at both levels, the partition flow through global placement with its checks, the top placed with its floorplan check and early sign-off, scan checks, the four-state reset simulation, and the current-density check's failure case | about 25 minutes |
| `make signoff` | Both levels from a clean checkout to GDS, the top's post-route repair (`make top-eco`), then `signoff run` for `channel_partition` and `knifefish` and the project's own checks: scan, four-state reset, the specification's targets with flat timing on sign-off's extraction, supply feeds, the supply current-density bound and the stricter antenna reading, each with its failure case | 2 hours 20 minutes on 8 threads from an empty build in release 1.2's run, with a second pass of the top's repair and both sign-offs |
| `signoff run signoff/NAME.toml --release --out DIR` | The release bars on the last `make signoff`, for each level with an `--out` of its own: nothing may be open, the testbench's extra runs do not count, and the figures must match `runs/signoff.csv` | about 20 minutes a level |
| `make handoff` | The hand-off views in `build/handoff` from the last `make signoff`: both levels' GDS, netlists, SPEF at three corners, stand-alone SDC for each mode and corner, the partition's LEF and Liberty at three corners, and `htree.tcl`, with a manifest naming the commit. It fails on a missing view or one older than its database | a few minutes, after `make signoff` |

Continuous integration runs `.ci/run`, which installs the packages it uses and calls `make test`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Self-checking top-level testbench, which also serves the partition |
| `model/` | Python reference model |
| `eco/` | Release 1.1's ECO, outside the build: the patch to release 1.0's RTL, model and testbench and its make rules, which run at commit a026fde |
| `tests/` | Model checks, the histogram unit bench, the histogram SRAM input watch, and the inputs that show the project's checks failing |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Flow settings and hooks per level, and a small Tcl library in `flow/lib` |
| `scripts/` | The project's own checks of floorplan, scan, targets and flat timing |
| `signoff/` | Sign-off configuration, the specification's limits, and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
