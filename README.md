# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed top level, run T5](runs/knifefish_routed.png)

The routed top level (run T5): the four partitions, the south pair mirrored, each with its two histogram SRAMs
at its inner west corner; the spine with the monitor keep-out (white) in the west and the four level-1 ring
SRAMs in the east. The routed partition alone is in `runs/channel_partition_routed.png`, and the south-west corner
of the top, with the strip port buffers in their margin and the supply ring, in `runs/knifefish_strip_margin.png`.

## Status

Both levels sign off. `make signoff` at commit d803e30 ends `SIGNOFF PASS` for `channel_partition` (28 checks)
and for `knifefish` (29 checks), with every check of the project's own passing, and `signoff/pending` is empty.
These figures come from run T5, that command in a clean clone on 8 threads, which took 135 minutes. Later commits
change only documents and the pictures target. Run numbers refer to
`runs/README.rst`, and the sign-off figures are in `runs/signoff.csv`.

Run T4, the same command from a clean clone at commit 967fb4c, signed the partition off and failed the top on one
setup path and one clock pin (`runs/top_port_buffers.rst`). The post-route repair of commit d803e30 mends both, and
`make signoff` run again on T4's tree at that commit rebuilt only that repair and passed at both levels with the
figures below.

**RTL freeze.** The RTL is frozen at commit e9c083f. The partition outline is 1,070 x 1,070 um (1,144,900 um2)
and the die 2,200 x 2,830 um (6,226,000 um2), as built in runs P2 and T5. The die grew from 2,800 um in run T3
to give the strip port buffers their rows.

| Target (slow corner, hold also fast) | Specification | Measured | Run |
|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | bench `workload`, both levels |
| Histogram updates per crossing, per partition | 6 | 6 | bench `workload`, both levels |
| Partition setup and hold, func and shift, 120.24 MHz | slack at least 0 | +0.153 ns setup, +0.033 ns hold | T5 sign-off (as P2) |
| Top setup and hold, func and shift | slack at least 0 | +0.164 ns setup, +0.065 ns hold | T5 sign-off |
| Flat setup and hold, both levels, func and shift | slack at least 0 | +0.153 ns setup, +0.072 ns hold | T5, `make flat-timing` on sign-off's extraction |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 2.82 ns | T5, `make flat-timing` on sign-off's extraction |
| Skew over all sinks of both levels | within 0.8 ns | 0.753 ns | T5, `make flat-timing` on sign-off's extraction |
| Tap arrivals | within 100 ps | 6 ps slow, 6 ps fast | T5, `make target-clock-taps` |
| Partition utilization | 52% | 50.85% | T5, `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | T5, `make target-channels` |
| Hold buffers | under 8% of cell area | partition 6.59%, top 2.02% | T5, `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | 0.226% summed (partition 0.065%, top 0.162%) | T5 sign-off, `make target-ir-drop` |
| TopMetal2 spacing beside wide lines | 5 um | no place under | T5, `make target-topmetal2` |
| DRC, LVS, antennas | clean | clean at both levels | T5 sign-off |
| Port buffers | a buffer or pad at every port | all 576 strip ports buffered at the die edge | T5 sign-off |
| Partition cells | about 16,000 | 13,350 logic cells, 19,468 placed | T5 sign-off |
| Top cells | about 10,000 | 11,036 logic cells, 18,892 placed | T5 sign-off |
| All levels | about 74,000 cells | 64,436 logic cells | T5 sign-off |
| Mutants killed | 85% | top 29 of 30, partition 26 of 30 | commit ac3403b |
| Line and branch coverage | 90% | top 99.4% and 97.6%, partition 99.0% and 97.8% | commit ac3403b |

`make signoff` runs its flat timing on the flow's nominal extraction, and there it reads +0.195 ns setup and
+0.075 ns hold, 2.75 ns insertion and 0.744 ns skew. The figures in the table are from `make flat-timing
FLAT_TOP_SPEF=build/signoff/knifefish/parasitics/%.spef FLAT_PARTITION_SPEF=build/signoff/channel_partition/parasitics/%.spef`
after it, which reads sign-off's corner extraction.

Open items and known weaknesses:

- The post-route repair (`flow/knifefish/eco.tcl`) judges the nominal extraction with fixed margins, not
  sign-off's corner extraction, and its two narrow rules (a buffer for a slow register clock pin, and two buffers
  in place of the repeaters of a failing SRAM read path) were written for the two misses of run T4 and have met no
  other case.
- About 150 of the 256 ring read registers are placed above or below the SRAM rows rather than in the middle
  channel. Moving the 128 that sample an SRAM output into the channel crowded global routing there, so the flow
  leaves them where global placement puts them and relies on the repair above when a read path detours.
- The skew over all sinks of both levels, 0.753 ns against 0.8 ns, leaves 47 ps.

Not a miss of any check, but short of the plan: the chains are longer than its estimate of about 800 flops, 897 in
each partition chain and 1,357 in each top `clk` chain, because the flop counts are higher than estimated and the
plan fixes 19 chains.

## Using the repository

The tools are those of an IHP SG13G2 open-source flow: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, and the kit in `$PDK_ROOT/ihp-sg13g2`.
Sign-off needs the `signoff` command installed on the machine; the project judges nothing by itself that `signoff`
judges.

Make `build` a link to a scratch folder with room for about 20 GB before you start, for example
`ln -s /var/cache/knifefish/build build`.

| Command | What it does | Time |
|---|---|---|
| `make test` | The test command: reference model, histogram unit bench, function sign-off (lock, design, bench, coverage, mutants) at both levels, the partition flow through global placement with its checks, the top placed with its floorplan check and early sign-off, scan checks and the four-state reset simulation | about 20 minutes |
| `make signoff` | Both levels from a clean checkout to GDS, the top's post-route repair (`make top-eco`), then `signoff run` for `channel_partition` and `knifefish` and the project's own checks | about 2 hours 10 minutes on 8 threads |
| `make handoff` | The hand-off views in `build/handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC) | after `make signoff` |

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
