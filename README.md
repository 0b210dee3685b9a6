# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed top level, release 1.3](runs/knifefish_routed.png)

The routed top level of release 1.3: the four partitions, the south pair mirrored, each with its two histogram
SRAMs at its inner west corner; the spine with the monitor keep-out (white) in the west and the four level-1 ring
SRAMs in the east, their read registers in the middle channel under their pins. The routed partition alone is in
`runs/channel_partition_routed.png`, and the south-west corner of the top, with the strip port buffers in their
margin and the supply ring, in `runs/knifefish_strip_margin.png`.

## Release 1.3

Release 1.3 is the block as it now stands. It holds the strip mask (`MASK` in bit 15 of each strip's `STRIP_CFG`)
and the main reset's synchronized path to the histogram SRAMs' drivers (design review, S1), as release 1.2 did,
and closes release 1.2's two sign-off misses: the partition's setup on the histogram's old-count increment, which
flat timing also found, and one top net over its capacitance limit. Both levels are laid out again by a new run
from the RTL. The record is `runs/release_1_3.rst`.

**Both levels are signed off: `SIGNOFF PASS` for `channel_partition` (29 checks) and `knifefish` (30 checks).** The
release run is `make signoff` from an empty build in a fresh clone of 1abff15 beside the specification's lock, on 8
threads; the clone was brought forward while it ran, each step before the stage that it changed (`runs/release_1_3.rst`
lists them), and the top's post-route repair and sign-off were run again at 6c63fbb after its first sign-off found one
clock buffer over the fanout limit. One target of the project's own is missed and listed in `signoff/pending`: clock
skew over all sinks of both levels, 0.947 ns against 0.8 ns. Every other own check passed, flat timing included.

What changed from release 1.2, each from a failing run or a trial on one:

- RTL: the old count's two sums (`old_count + 1` for the next same-bin update, `old_count + 2` for `B_DIN`) are
  kept instances of `count_increment`, so that hold repair's delay cells for `B_DIN` (about 1 ns at the slow
  corner) cannot sit on the one-cycle increment. Function unchanged.
- Both levels get a post-route repair on extractions made as sign-off makes them, in two rounds: the second round
  judges again the nets that the first round's antenna repair rerouted (`flow/knifefish/eco.tcl`; `make top-eco`,
  and in `make partition-final`).
- The partition's global route judges slew and capacitance again after its antenna repair.
- The area recovery after the partition's tree may not turn a cell into a delay cell and leaves the cells behind
  an SRAM output at their size; in the first run it had turned 92 buffers into delay cells.
- Each histogram overflow flag is clocked from its SRAM's `B_CLK` net, so that its path from the read data has the
  read clock's lead.

Release 1.2 (run at c6a5cc2, hand-off at 1280ad0, `runs/release_1_2.rst`) was not signed off and is superseded; its
views were written by `make handoff` with both sign-offs `OPEN`. Release 1.1's ECO, which built the strip mask on
release 1.0's routed databases, is not part of the build or CI, since its patch does not apply to the RTL that already
holds it. Its files stay in the tree and run at commit a026fde: `eco/strip_mask.patch`, `eco/strip_mask.mk`
(`mk/strip_mask.mk` there), `flow/channel_partition/strip_mask.tcl`, `flow/channel_partition/strip_mask_route.tcl`,
`flow/knifefish/strip_mask.tcl`, `flow/lib/eco.tcl`, `scripts/functional_eco.py`, `signoff/*_strip_mask.toml` and
`designs/*_strip_mask.json`. Release 1.0 is commit f73c6bf and was signed off; release 1.1 is commit a026fde and missed
flat skew by 13 ps (`runs/release_1_1.rst`).

`signoff run --release` passed at both levels on the release build (partition 30 checks, top 31), and `make handoff`
wrote release 1.3's views (`runs/release_1_3.rst`). CI (`.ci/run`, empty `HOME`) passed on clean clones of 02b24f0 (23
minutes, reduced job counts) and 5260fad (18 minutes); the commit after 5260fad changes only this README.

## Status

Release 1.3 meets every sign-off item at both levels and every target but one: the skew over all sinks (0.947 ns against
0.8 ns, `signoff/pending`). The table gives release 1.3's figures from its release run (`runs/release_1_3.rst`, rows
R1.3 of `runs/README.rst`) and, beside them, release 1.2's as this README stated them (rows R1.2); a figure of release
1.3 that is worse than release 1.2's is marked *worse*. Release 1.0's and 1.1's figures are in their run records.

**Outline and RTL.** The partition outline is 1,064 x 1,064 um (1,132,096 um2) and the die 2,188 x 2,818 um
(6,165,784 um2), the die-area goals of the specification's limits. The RTL was frozen at commit e9c083f for
release 1.0; release 1.2 added the strip mask and the synchronized reset of the histogram SRAMs' drivers, and
release 1.3 builds the old count's two sums apart.

| Target (slow corner, hold also fast) | Specification | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | 96 | bench `workload`, both levels |
| Histogram updates per crossing, per partition | 6 | 6 | 6 | bench `workload`, both levels |
| Strip-to-trigger latency | at most 12 cycles plus the programmed delay (3 cycles a crossing of D), equal for all strips | bench `latency_carry` passes: carried hits 12 cycles at D = 0 and 153 at D = 47, staying hits 9 and 150, all 96 strips equal | the same | bench `latency_carry` |
| Histogram SRAM inputs across a main reset | change only at a clock edge | no move in `reset_within_cycle` and `resets` | the same | `make test-sram-inputs` |
| Partition setup and hold, func and shift, 120.24 MHz | slack at least 0 | +0.064 ns, +0.039 ns | -0.564 ns (missed), +0.023 ns | partition sign-off |
| Top setup and hold, func and shift | slack at least 0 | +0.077 ns, +0.031 ns, both *worse* | +0.608 ns, +0.036 ns | top sign-off |
| Flat setup and hold, both levels, func and shift | slack at least 0 | +0.040 ns setup (strip inputs), +0.031 ns hold | -0.564 ns (missed), +0.017 ns | flat timing on sign-off's extraction |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 3.242 ns, *worse* | 2.901 ns | flat timing |
| Skew over all sinks of both levels | within 0.8 ns | **0.947 ns, missed** (`signoff/pending`); 0.795 ns over flops alone | 0.749 ns | flat timing |
| Tap arrivals | within 100 ps | 2 ps slow, 3 ps typical, 3 ps fast | 4 ps slow, 4 ps typical, 3 ps fast | `make target-clock-taps` |
| Partition die area | at most 1,132,096 um2 | 1,132,096 um2 (1,064 x 1,064 um) | the same | partition sign-off goal |
| Top die area | at most 6,165,784 um2 | 6,165,784 um2 (2,188 x 2,818 um) | the same | top sign-off goal |
| Partition utilization | 52% | 51.92%, *worse* | 51.89% | `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | 40 um | `make target-channels` |
| Hold buffers | under 8% of cell area | partition 7.19%, top 2.37%, both *worse* | partition 7.16%, top 1.50% | `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | 0.270% summed (partition 0.066%, top 0.204%), *worse*; supply fed at the die edges only | 0.244% summed (partition 0.061%, top 0.183%) | both sign-offs and `make target-ir-drop` |
| TopMetal2 spacing beside wide lines | 5 um | no place under | no place under | `make target-topmetal2` |
| Ring SRAM read paths at global routing | slack at least 0 | 128 paths, worst +1.118 ns, *worse* | 128 paths, worst +1.165 ns | `make top-read-paths` |
| Scan enable in shift, both levels (flat, top's 10 ns budget) | slack at least 0 | +13.858 ns setup *worse*, +0.556 ns hold | +15.079 ns setup, +0.361 ns hold | flat timing `scan_enable` group |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | both sign-offs |
| Pin capacitance and slew | within Liberty's and the SDC's limits | within at both levels | one top pin over (360.5 fF against 300 fF), missed | top sign-off `electrical` |
| Port buffers | a buffer or pad at every port | all 576 strip ports buffered at the die edge | the same | top sign-off |
| Partition size | 16,000 cells; 330,000 um2 synthesized, 375,000 to 407,000 um2 after tree and repair | 13,735 logic cells, 19,543 placed; 413,453 um2 routed, *worse* | 13,657, 19,500; 413,202 um2 | partition sign-off |
| Top size | 10,000 cells | 11,012 logic cells, 18,973 placed; 353,784 um2 routed, *worse* | 11,012 logic cells, 18,746 placed; 349,321 um2 routed | top sign-off |
| All levels | about 74,000 cells | 65,952 logic cells | 65,640 logic cells | top sign-off |
| Mutants killed | 85% | top 29 of 30 (96.7%); partition 27 of 30 (90.0%), at the release bars too; partition control mutants 16 of 20 (80%, bar 70%), *worse* | top 29 of 30 (96.7%); partition 27 of 30 (90.0%), at the release bars too; partition control mutants 17 of 20 (85%) | sign-off; `--release` runs |
| Line and branch coverage | 90% | top 99.7% and 97.9%, partition 100% and 98.9% | top 99.7% and 97.9%, partition 100% and 98.9% | sign-off |

Open items and known weaknesses:

- Clock skew over all sinks of both levels is 0.947 ns against 0.8 ns (`signoff/pending`). The latest sink is
  `u_calibration_engine/window_sum[31]` at 3.242 ns: its leaf buffer hangs on 515 fF of wire from its parent
  (`clkbuf_5_30_0_clk_top_regs`), 0.679 ns in the leaf's arc. The partitions' overflow flags, now on their SRAM's
  `B_CLK` net, reach 3.112 ns, 0.2 ns after `B_CLK`, behind the clock pin buffers that the post-route repair gave them
  for 0.14 ns of slew. Over flops alone the spread is 0.795 ns; the earliest sinks are the ring SRAMs' `A_CLK` at 2.295
  ns, early by design. A buffer halfway along that clock net, and a leaf of the flags' own beside `B_CLK`, were not
  tried.
- Top setup fell to +0.077 ns (+0.608 ns in release 1.2), on the calibration engine's window sums (`response_subtract`
  to `window_sum[35]`), which that late leaf captures.
- The partition's histogram read-clock lead is set at the tree's estimate (at least 0.45 ns) and grows in routing, to
  0.548 and 0.577 ns at the slow corner (0.618 and 0.655 ns in release 1.2) in release 1.3. A lead much above 0.7 ns
  would take the skew over its limit. The overflow flags now share their SRAM's write clock net; on a trial before that,
  one flag clocked 0.38 ns ahead of `B_CLK` missed by 7 ps.
- The partition closes on its post-route repair: in the release run the routed partition read -0.074 ns on its
  extraction and the repair took it to +0.064 ns at sign-off. Its rebuffering fails on paths from an SRAM output
  (RSZ-0075), so such a path can only be resized there. The top's first repair round read -0.414 ns
  (`u_calibration_engine` window sums, left at -0.175 ns by the flow's global-route repair) and took it to +0.082 ns by
  resizing six cells.
- Partition hold is +0.039 ns and flat hold +0.031 ns at the fast corner.
- The flow times the main reset 0.4 ns later than its input budget from the clock tree on, and puts delay cells in front
  of the reset pins that hold repair leaves short of removal (none were needed in release 1.3). Without the margin, hold
  repair's delay cells on the reset tree's shared branches broke recovery and clock-gate enable setup by up to 0.31 ns
  in a release 1.2 run.
- The flow downsizes cells with 0.5 ns of setup slack after the tree, and tie cells within 50 um share one cell, to keep
  the partition under 52% (51.92%); without them it was 52.19% to 52.27% in release 1.2's runs.
- The level-1 ring's SRAMs still see their inputs move at a main reset. The specification gives why no event reads a
  disturbed ring word as a written frame; no simulation checks it beyond the runs `l1_latency` and `reset_mid_event`.
- A capture skew between the registers that the synchronized reset's registers sample (design review, S2) is covered by
  the register list in the specification only; a zero-delay simulation cannot show it.
- The clock nets across the SRAMs and the H-tree trunk are routed group by group in separate sessions, because the
  global router stops with GRT-0229 on them together. Each group is routed without seeing the others' wires; the final
  global route and detailed routing see all of them.
- Three partition mutants survive at the release bars: a prefix node stuck at 1 (reaching it needs over a million
  updates of one bin, and sign-off forbids a bench from preloading the SRAM inside the design,
  `runs/bench_history.rst`), the histogram SRAM's write clock inverted, and `!run` stuck at 1 in bin serving. Among the
  control mutants four survive (16 of 20, bar 70%): two in `count_increment` (bit 10 of the bypass sum's input stuck at
  0, and the next count's step of 1 made 0, which only a third update of one bin in consecutive cycles would show),
  `!clear` stuck at 0 in the overflow set and `!clearing` stuck at 1 in the write address. None got a better test or a
  written argument in this release.
- Scan capture relies on the tester pulsing `clk` and `hclk` in separate capture cycles, since the shift constraints
  waive hold between the two clocks' registers. Capture is timed at the 40 ns shift period only, and no ATPG was run.
  The shift simulation has no delays, so it shows the chains' order and the protocol, not the timing, which sign-off's
  shift mode checks.
- Electromigration is bounded on the supply nets only (`make supply-em`, worst bound 57.7% of the Metal1 limit), from
  the static analysis's average currents, with the LEF's limits not derated for temperature. Signal nets were not
  checked.
- The stricter antenna reading (`make top-antenna-strict`) finds six gates inside the partition (so in all four
  placements), from Metal3 and Metal4 on, at ratios up to 218.3, between the limit of 200 and the 220 that the sign-off
  tool's notes allow for this reading (two gates at 206.5 in release 1.2), *worse*. The gates were found by place, not
  traced to a net. The flow's router checks each layer alone and passes them.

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
| `make signoff` | Both levels from a clean checkout to GDS, with each level's post-route repair (`make partition-final`, `make top-eco`), then `signoff run` for `channel_partition` and `knifefish` and the project's own checks: scan, four-state reset, the specification's targets with flat timing on sign-off's extraction, supply feeds, the supply current-density bound and the stricter antenna reading, each with its failure case | 2 hours 54 minutes on 8 threads from an empty build to the last check in release 1.3's run, with the partition's repair and the top's repair and sign-off each run twice |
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
