# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed top level, run T3](runs/knifefish_routed.png)

The routed top level (run T3): the four partitions, the south pair mirrored, each with its two histogram SRAMs
at its inner west corner; the spine with the monitor keep-out (white) in the west and the four level-1 ring
SRAMs in the east. The routed partition alone is in `runs/channel_partition_routed.png`.

## Status

The partition signs off: `SIGNOFF PASS` in run P2 at commit 0c1e14c, and again with the same figures when it was
rebuilt from a clean clone at commit 00b770c, whose partition sources are unchanged since. The top level
(run T3, flow of commit bf34c89) was rebuilt from the frozen RTL in that clone and ends `SIGNOFF OPEN`: 28 checks
pass, and `electrical` fails only on the strip port buffers, which stand in `signoff/pending`. So the top is
**not signed off**. Flat timing of both levels with sign-off's extracted parasitics closes in both modes at both
corners. Run numbers refer to `runs/README.rst`, and the sign-off figures are in `runs/signoff.csv`.

Both levels were built and judged by the targets that `make signoff` calls, in one clean clone, in the order it
calls them: `make signoff-partition`, then `make top-eco`, `signoff run` of the top with `--record`, and the
project's own checks. The top's floorplan and post-route repair stages were rerun in that clone while the fixes
of the run record "Top rebuild from the frozen RTL" went in, and each rerun took the committed scripts of its
step. `make signoff` as one command was then started on that built tree at commit 3a4343c. It rebuilt nothing and
signed the partition off again (`SIGNOFF PASS`), but its top sign-off and own checks had not ended at this
commit, so the top's figures below come from the separate runs named in the table.

**RTL freeze.** The RTL is frozen at commit e9c083f. The partition outline is 1,070 x 1,070 um (1,144,900 um2)
and the die 2,200 x 2,800 um (6,160,000 um2), as built in runs P2 and T3.

| Target (slow corner, hold also fast) | Specification | Measured | Run |
|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | bench `workload`, both levels |
| Histogram updates per crossing, per partition | 6 | 6 | bench `workload`, both levels |
| Partition setup and hold, func and shift, 120.24 MHz | slack at least 0 | +0.153 ns setup, +0.033 ns hold | P2 sign-off |
| Top setup and hold, func and shift | slack at least 0 | +0.124 ns setup, +0.041 ns hold | T3 sign-off |
| Flat setup and hold, both levels, func and shift | slack at least 0 | +0.124 ns setup, +0.041 ns hold | T3 with P2, `make flat-timing` |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 2.82 ns | T3 with P2, `make flat-timing` |
| Skew over all sinks of both levels | within 0.8 ns | 0.75 ns | T3 with P2, `make flat-timing` |
| Tap arrivals | within 100 ps | 4 ps slow, 1 ps fast | T3, `make target-clock-taps` |
| Partition utilization | 52% | 50.85% | P2, `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | T3, `make target-channels` |
| Hold buffers | under 8% of cell area | partition 6.59%, top 2.52% | P2 and T3, `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | 0.221% summed (partition 0.065%, top 0.157%) | P2 and T3 sign-off, `make target-ir-drop` |
| TopMetal2 spacing beside wide lines | 5 um | no place under | T3, `make target-topmetal2` |
| DRC, LVS, antennas | clean | clean at both levels | P2 and T3 sign-off |
| Partition cells | about 16,000 | 13,350 logic cells, 19,468 placed | P2 sign-off |
| Top cells | about 10,000 | 11,036 logic cells, 18,315 placed | T3 sign-off |
| All levels | about 74,000 cells | 64,436 logic cells | T3 sign-off |
| Mutants killed | 85% | top 29 of 30, partition 26 of 30 | commit ac3403b |
| Line and branch coverage | 90% | top 99.4% and 97.6%, partition 99.0% and 97.8% | commit ac3403b |

Open items (each stands in `signoff/pending` with its figure):

- Top `electrical`, port buffers: the 576 strip ports reach their partition pins with no top-level buffer. The
  partitions stand 10 um inside the die edge, and that margin has neither a row nor a supply for a buffer. Giving
  it both needs a wider margin or a supply strap along it, and so a change of the floorplan.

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
| `make test` | The test command: reference model, histogram unit bench, function sign-off (lock, design, bench, coverage, mutants) at both levels, the partition flow through global placement with its checks, the top placed with its floorplan check and early sign-off, scan checks and the four-state reset simulation | about 15 minutes |
| `make signoff` | Both levels from a clean checkout to GDS, the top's post-route repair (`make top-eco`), then `signoff run` for `channel_partition` and `knifefish` and the project's own checks | about 3 hours on 8 threads |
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
