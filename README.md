# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed top level, release 1.4](runs/knifefish_routed.png)

The routed top level of release 1.4: the four partitions, the south pair mirrored, each with its two histogram
SRAMs at its inner west corner; the spine with the monitor keep-out (white) in the west and the four level-1 ring
SRAMs in the east, their read registers in the middle channel under their pins. The routed partition alone is in
`runs/channel_partition_routed.png`, and the south-west corner of the top, with the strip port buffers in their
margin and the supply ring, in `runs/knifefish_strip_margin.png`.

## Release 1.4

Release 1.4 is the block as it now stands. It has release 1.3's RTL, floorplan, outline, pins, supply and clock
structure, and closes release 1.3's one miss, the skew over all `clk` sinks of both levels (0.947 ns against
0.8 ns). Both levels are laid out again by a new run. The record is `runs/release_1_4.rst`.

**Both levels are signed off: `SIGNOFF PASS` for `channel_partition` (29 checks) and `knifefish` (30 checks), and every project check passes, the skew over all sinks included (0.680 ns).** The release build is `make signoff` (`SIGNOFF_JOBS=6 NUM_CORES=8`) in a clone at 4f26e9c beside the specification's lock, after the partition's repair, final stage and views had run at that commit; the top's post-route repair, its sign-off and the top-dependent project checks were then run again at 97208f1 in a copy of that build, in which make found every earlier stage up to date and the partition's repair, which the new step does not touch, was not run again. `runs/release_1_4.rst` gives every step. `signoff run --release` passed at both levels on that build (partition 30 checks, top 31). `make handoff` was not run for release 1.4, so `build/handoff` holds no release 1.4 views yet.

What changed from release 1.3, each from a cause found in release 1.3's run or in a failing run of this one:

- Top global route: a clock net whose global route runs over twice its pins' half perimeter, and 300 um more, is
  routed again alone on Metal5 and TopMetal1, as the H-tree trunk is, and takes that route where it is a quarter
  shorter. In release 1.3 the router took `clknet_5_30_0_clk_top_regs` 4,269 um round partition 1 for pins 1,078 um
  apart, and the leaf at its far end gave the latest sink, 3.242 ns.
- Top clock tree: a tree buffer whose loads' centroid lies over 300 um from it is moved there after the tree is built.
  The tree builder had left `clkbuf_5_29_0_clk_top_regs` 750 um from all six of its leaves, across a ring SRAM.
- Partition clock tree: each histogram overflow flag has a clock buffer of its own, fed from the net that feeds its
  SRAM's `B_CLK` leaf, standing halfway between that leaf and the flag, and sized to bring the flag nearest
  `B_CLK`. On the `B_CLK` net itself (release 1.3) the flag, about 600 um from the leaf, took a clock pin buffer
  after routing and arrived 0.2 ns after `B_CLK`.
- Post-route repair: the later round of each level leaves `repair_design` out and splits its slew and capacitance
  violators along their routed wires. In the first run of this release the partition's second round gave the net
  to an SRAM address pin an `sg13g2_buf_1`, which missed the slew limit at sign-off (1.231 ns against 0.595 ns).
- Top post-route repair: a ring SRAM whose `A_CLK` leads the top registers' mean by more than 0.3 ns on the repair's
  extraction gets one more buffer or delay cell beside the pin. In the second run of this release the top registers
  came 0.1 ns before the partitions' and the ring SRAMs 0.4 ns before them, and the skew over all sinks was 0.866 ns.

Earlier releases: release 1.3 (run at 1abff15 brought to 6c63fbb, hand-off at 7588c8a, `runs/release_1_3.rst`)
was signed off by `signoff` at both levels but missed the skew over all sinks, and is superseded. Release 1.2 (run
at c6a5cc2, hand-off at 1280ad0, `runs/release_1_2.rst`) was not signed off. Release 1.1's ECO, which built the
strip mask on release 1.0's routed databases, is not part of the build or CI, since its patch does not apply to the
RTL that already holds it. Its files stay in the tree and run at commit a026fde: `eco/strip_mask.patch`,
`eco/strip_mask.mk` (`mk/strip_mask.mk` there), `flow/channel_partition/strip_mask.tcl`,
`flow/channel_partition/strip_mask_route.tcl`, `flow/knifefish/strip_mask.tcl`, `flow/lib/eco.tcl`,
`scripts/functional_eco.py`, `signoff/*_strip_mask.toml` and `designs/*_strip_mask.json`. Release 1.0 is commit
f73c6bf and was signed off; release 1.1 is commit a026fde and missed flat skew by 13 ps (`runs/release_1_1.rst`).

CI (`.ci/run`, empty `HOME`) passed on a clean clone of d77c45d (30 minutes, reduced job counts, beside the release runs). The commits after d77c45d change the post-route repair, which CI does not run, and documents.

## Status

Release 1.4 meets every sign-off item at both levels and every target; `signoff/pending` is empty. The table gives release 1.4's figures from its release run (`runs/release_1_4.rst`, rows R1.4 of
`runs/README.rst`) and, beside them, release 1.3's as this README stated them (rows R1.3); a figure of release 1.4
that is worse than release 1.3's is marked *worse*. Earlier releases' figures are in their run records.

**Outline and RTL.** The partition outline is 1,064 x 1,064 um (1,132,096 um2) and the die 2,188 x 2,818 um
(6,165,784 um2), the die-area goals of the specification's limits. The RTL was frozen at commit e9c083f for
release 1.0; release 1.2 added the strip mask and the synchronized reset of the histogram SRAMs' drivers, and
release 1.3 builds the old count's two sums apart. Release 1.4 changes no RTL.


| Target (slow corner, hold also fast) | Specification | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | 96 | bench `workload`, both levels |
| Histogram updates per crossing, per partition | 6 | 6 | 6 | bench `workload`, both levels |
| Strip-to-trigger latency | at most 12 cycles plus the programmed delay (3 cycles a crossing of D), equal for all strips | bench `latency_carry` passes: carried hits 12 cycles at D = 0 and 153 at D = 47, staying hits 9 and 150, all 96 strips equal | the same | bench `latency_carry` |
| Histogram SRAM inputs across a main reset | change only at a clock edge | no move in `reset_within_cycle` and `resets` (RTL unchanged since release 1.3) | the same | `make test-sram-inputs` |
| Partition setup and hold, func and shift, 120.24 MHz | slack at least 0 | +0.070 ns, +0.051 ns | +0.064 ns, +0.039 ns | partition sign-off |
| Top setup and hold, func and shift | slack at least 0 | +0.408 ns, +0.033 ns | +0.077 ns, +0.031 ns | top sign-off |
| Flat setup and hold, both levels, func and shift | slack at least 0 | +0.064 ns setup (strip inputs), +0.030 ns hold, *worse* | +0.040 ns setup (strip inputs), +0.031 ns hold | flat timing on sign-off's extraction |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 2.982 ns | 3.242 ns | flat timing |
| Skew over all sinks of both levels | within 0.8 ns | 0.680 ns; 0.640 ns over flops alone | 0.947 ns, missed; 0.795 ns over flops alone | flat timing |
| Tap arrivals | within 100 ps | 2 ps slow, 2 ps typical, 2 ps fast | 2 ps slow, 3 ps typical, 3 ps fast | `make target-clock-taps` |
| Partition die area | at most 1,132,096 um2 | 1,132,096 um2 (1,064 x 1,064 um) | the same | partition sign-off goal |
| Top die area | at most 6,165,784 um2 | 6,165,784 um2 (2,188 x 2,818 um) | the same | top sign-off goal |
| Partition utilization | 52% | 51.96%, *worse* | 51.92% | `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | 40 um | `make target-channels` |
| Hold buffers | under 8% of cell area | partition 7.23% *worse*, top 1.48% | partition 7.19%, top 2.37% | `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | 0.286% summed (partition 0.069%, top 0.217%), *worse*; supply fed at the die edges only | 0.270% summed (partition 0.066%, top 0.204%) | both sign-offs and `make target-ir-drop` |
| TopMetal2 spacing beside wide lines | 5 um | no place under | no place under | `make target-topmetal2` |
| Ring SRAM read paths at global routing | slack at least 0 | 128 paths, worst +1.119 ns (before the repair's read-clock buffers, which take up to 0.2 ns of it) | 128 paths, worst +1.118 ns | `make top-read-paths` |
| Scan enable in shift, both levels (flat, top's 10 ns budget) | slack at least 0 | +14.974 ns setup, +0.355 ns hold *worse* | +13.858 ns setup, +0.556 ns hold | flat timing `scan_enable` group |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | both sign-offs |
| Pin capacitance and slew | within Liberty's and the SDC's limits | within at both levels | within at both levels | sign-off `electrical` |
| Port buffers | a buffer or pad at every port | all 576 strip ports buffered at the die edge | the same | top sign-off |
| Partition size | 16,000 cells; 330,000 um2 synthesized, 375,000 to 407,000 um2 after tree and repair | 13,735 logic cells, 19,552 placed; 413,770 um2 routed, *worse* | 13,735 logic cells, 19,543 placed; 413,453 um2 routed | partition sign-off |
| Top size | 10,000 cells | 11,012 logic cells, 18,726 placed; 349,294 um2 routed | 11,012 logic cells, 18,973 placed; 353,784 um2 routed | top sign-off |
| All levels | about 74,000 cells | 65,952 logic cells | 65,952 logic cells | top sign-off |
| Mutants killed | 85% | top 29 of 30 (96.7%); partition 27 of 30 (90.0%), at the release bars too; partition control mutants 16 of 20 (80%, bar 70%) | top 29 of 30 (96.7%); partition 27 of 30 (90.0%), at the release bars too; partition control mutants 16 of 20 (80%, bar 70%) | sign-off; partition `--release` run |
| Line and branch coverage | 90% | top 99.7% and 97.9%, partition 100% and 98.9% | top 99.7% and 97.9%, partition 100% and 98.9% | sign-off |

Open items and known weaknesses:

- The skew over all sinks is 0.680 ns against 0.8 ns. The latest sinks are the partitions' overflow flags (2.982 ns) and `B_CLK` pins (2.926 to 2.929 ns), the earliest the ring SRAMs' `A_CLK` (2.301 to 2.330 ns) and the partitions' histogram `A_CLK` (2.318 ns).
- The skew limit leaves the ring SRAMs' read clock about 0.3 ns of lead, not the 0.4 ns that the tree step aims at, and
  the top's post-route repair adds a buffer or delay cell at each ring SRAM's `A_CLK` to hold it there. Hold repair pays
  the read ports' input hold that the lead no longer covers.
- The partition's histogram read-clock lead is set at the tree's estimate (at least 0.45 ns) and grows in routing, to
  0.562 and 0.602 ns (flow's extraction) at the slow corner in release 1.4. The partitions' `B_CLK` pins and overflow flags are the latest sinks of the
  chip, about 0.27 ns after the partition registers' mean, so a lead much above 0.7 ns would take the skew over its
  limit.
- The top tree is balanced to the partitions on the tree step's estimate; on sign-off's extraction the top registers
  came 0.10 ns before the partitions' in release 1.4.
- The partition closes on its post-route repair: in the release run the routed partition read -0.074 ns on its
  extraction and the repair took it to +0.057 ns (+0.070 ns at sign-off). Its rebuffering fails on paths from an SRAM
  output (RSZ-0075), so such a path can only be resized there. The later round of the repair at each level neither
  rebuffers nor runs `repair_design`, and its changes are judged only by sign-off.
- Partition hold is +0.051 ns and flat hold +0.030 ns at the fast corner.
- The flow times the main reset 0.4 ns later than its input budget from the clock tree on, and puts delay cells in front
  of the reset pins that hold repair leaves short of removal. Without the margin, hold repair's delay cells on the reset
  tree's shared branches broke recovery and clock-gate enable setup by up to 0.31 ns in a release 1.2 run.
- The flow downsizes cells with 0.5 ns of setup slack after the tree, and tie cells within 50 um share one cell, to keep
  the partition under 52% (51.96%); without them it was 52.19% to 52.27% in release 1.2's runs.
- The level-1 ring's SRAMs still see their inputs move at a main reset. The specification gives why no event reads a
  disturbed ring word as a written frame; no simulation checks it beyond the runs `l1_latency` and `reset_mid_event`.
- A capture skew between the registers that the synchronized reset's registers sample (design review, S2) is covered by
  the register list in the specification only; a zero-delay simulation cannot show it.
- The clock nets across the SRAMs, the H-tree trunk and the clock nets that the global router takes far round are
  routed group by group in separate sessions, because the global router stops with GRT-0229 on them together. Each
  group is routed without seeing the others' wires; detailed routing sees all of them.
- Three partition mutants survive at the release bars: a prefix node stuck at 1 (reaching it needs over a million
  updates of one bin, and sign-off forbids a bench from preloading the SRAM inside the design,
  `runs/bench_history.rst`), the histogram SRAM's write clock inverted, and `!run` stuck at 1 in bin serving. Among the
  control mutants four survive (16 of 20, bar 70%): two in `count_increment` (bit 10 of the bypass sum's input stuck at
  0, and the next count's step of 1 made 0, which only a third update of one bin in consecutive cycles would show),
  `!clear` stuck at 0 in the overflow set and `!clearing` stuck at 1 in the write address. None got a better test or a
  written argument in this release, which changes no RTL.
- Scan capture relies on the tester pulsing `clk` and `hclk` in separate capture cycles, since the shift constraints
  waive hold between the two clocks' registers. Capture is timed at the 40 ns shift period only, and no ATPG was run.
  The shift simulation has no delays, so it shows the chains' order and the protocol, not the timing, which sign-off's
  shift mode checks.
- Electromigration is bounded on the supply nets only (`make supply-em`, worst bound 68.2% of the Metal1 limit), from
  the static analysis's average currents, with the LEF's limits not derated for temperature. Signal nets were not
  checked.
- The stricter antenna reading (`make top-antenna-strict`) finds four gates inside the partition (so in all four placements), from Metal4 on, at ratios up to 202.5, between the limit of 200 and the 220 that the sign-off tool's notes allow for this reading (six gates up to 218.3 in release 1.3). The gates were found by place, not traced to a net.
  The flow's router checks each layer alone and passes them.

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
| `make signoff` | Both levels from a clean checkout to GDS, with each level's post-route repair (`make partition-final`, `make top-eco`), then `signoff run` for `channel_partition` and `knifefish` and the project's own checks: scan, four-state reset, the specification's targets with flat timing on sign-off's extraction, supply feeds, the supply current-density bound and the stricter antenna reading, each with its failure case | about 3 hours on 8 threads from an empty build; release 1.4 was built in steps (`runs/release_1_4.rst`) |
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
