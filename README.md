# Knifefish-LBS

Knifefish-LBS is the hit synchronizer of the barrel muon link board. It takes 96 RPC strips, each with a hit flag and a
5-bit phase in every bunch crossing, aligns them in time, removes wide clusters and sends the aligned hits to the
trigger serializer as three 32-bit beats per crossing. It keeps a phase histogram and a hit rate for every strip,
finds each strip's best phase window, and buffers 512 crossings for level-1 readout over a 16-bit DAQ link. You
configure it over a 32-bit AHB-Lite slave.

It is built in IHP SG13G2 at 120.24 MHz, three main-clock cycles per bunch crossing, as one channel partition
(`channel_partition`, 24 strips, two two-port SRAMs) hardened once and placed four times, plus the top level
(`knifefish`) with four single-port SRAMs in a horizontal spine.

![Routed channel partition, run P2](runs/channel_partition_routed.png)

The routed channel partition (run P2): the two histogram SRAMs in the inner west corner with their pin rows
facing the channel between them, the strips entering the outer (upper) edge. The top level is not routed yet.

## Status

The partition signs off (`SIGNOFF PASS`, run P2, commit 0c1e14c, figures in `runs/signoff.csv`). The top level
does not yet: it is placed with its scan chains stitched and its H-tree built, but not routed.
The RTL is not frozen. Run numbers refer to `runs/README.rst`.

| Target (slow corner, hold also fast) | Specification | Measured | Run |
|---|---|---|---|
| Trigger strips per crossing | 96 | 96 | bench `workload`, both levels, commit ac3403b |
| Histogram updates per crossing, per partition | 6 | 6 | bench `workload`, both levels, commit ac3403b |
| Partition setup, 120.24 MHz, func and shift | slack at least 0 | +0.153 ns | P2 sign-off |
| Partition hold, fast corner | slack at least 0 | +0.033 ns | P2 sign-off |
| Top and flat setup and hold | slack at least 0 | open: top not routed | -- |
| Partition utilization | 52% | 50.85% | P2, `make target-utilization` |
| Channels between partitions | at most 40 um | 40 um | top placement, `make target-channels` |
| Insertion delay to any flop or SRAM | at most 5.1 ns | 3.20 ns, estimated | P1 with the top's clock tree, placement parasitics, `make flat-timing` |
| Skew over all sinks | within 0.8 ns | 0.78 ns, estimated | as above |
| Tap arrivals | within 100 ps | 4 ps, estimated | top clock tree, `make target-clock-taps` |
| Hold buffers | under 8% of cell area | partition 6.59%, top 1.62% (clock tree stage) | P2, `make target-hold-buffers` |
| Static IR drop, both levels together | within 3% per rail | partition 0.065%, top open | P2 sign-off |
| TopMetal2 spacing beside wide lines | 5 um | 0 places under (top power grid) | top placement, `make target-topmetal2` |
| Partition DRC, LVS, antennas | clean | clean | P2 sign-off |
| Partition cells | about 16,000 | 13,350 logic cells, 19,468 placed | P2 sign-off |
| Top cells | about 10,000 | 12,648 at synthesis | earlier top synthesis |
| Mutants killed | 85% | top 29 of 30, partition 26 of 30 | commit ac3403b |
| Line and branch coverage | 90% | top 99.4% and 97.6%, partition 99.0% and 97.8% | commit ac3403b |

Open items, each also in `signoff/pending` where sign-off reports it:

- The top level has no routed database yet, so its sign-off, flat timing with extracted parasitics, the summed IR
  drop and the top's GDS are open.
- The chains are longer than the plan's estimate of about 800 flops: 897 in each partition chain and 1,357 in
  each top `clk` chain, because the flop counts are higher than estimated and the plan fixes 19 chains.
- Figures marked estimated rest on the top's placement parasitics, not on extraction.

## Using the repository

The tools are those of an IHP SG13G2 open-source flow: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, and the kit in `$PDK_ROOT/ihp-sg13g2`.
Sign-off needs the `signoff` command installed on the machine; the project judges nothing by itself that `signoff`
judges.

Make `build` a link to a scratch folder with room for about 20 GB before you start, for example
`ln -s /var/cache/knifefish/build build`.

| Command | What it does | Time |
|---|---|---|
| `make test` | The test command: reference model, histogram unit bench, function sign-off (lock, design, bench, coverage, mutants) at both levels, the partition flow through global placement with its checks, and the top placed with its floorplan check and early sign-off | about 20 minutes |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` for `channel_partition` and `knifefish` and the project's own checks | hours |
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
