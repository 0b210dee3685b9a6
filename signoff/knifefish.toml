include = "signoff/knifefish.limits.toml"
design = "designs/knifefish.json"

# While working, an earlier stage and the temporary partition views can stand in:
# -D stage=3_place -D partition_views=build/knifefish/abstract
[vars]
stage = "6_final"
partition_views = "build/channel_partition/views"

[files]
synth = "build/knifefish/results/1_2_yosys.v"
odb = "build/knifefish/results/$stage.odb"
gds = "build/knifefish/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Hardened partition, placed four times
[[macro]]
name = "channel_partition"
lef = "$partition_views/channel_partition.lef"
gds = "$partition_views/channel_partition.gds"
lib = { slow = "$partition_views/channel_partition_slow.lib", typical = "$partition_views/channel_partition_typ.lib", fast = "$partition_views/channel_partition_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/knifefish_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knifefish_shift.sdc"]

# AHB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge/req"]
reason = "Request from the hclk side, held high until the acknowledge comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge/ack"]
reason = "Acknowledge from the clk side, held high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["main_reset_q"]
reason = "Main domain out of reset, seen by the hclk side to refuse transfers while the main domain is in reset"

# Fields held while the handshake is up
[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge/hold_write", "u_ahb_bridge/hold_addr", "u_ahb_bridge/hold_wdata"]
reason = "Request fields, held from before req rises until ack is seen, captured on clk in the cycle that detects the rising req"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge/hold_error", "u_ahb_bridge/done_rdata"]
reason = "Answer fields, loaded before ack rises and held until req falls, read on hclk only after the synchronized ack"

# Main reset
# hresetn is not listed: it is synchronous to hclk, as AHB-Lite has it, and the slave leaves reset on its release.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizer, so the tester drives every register's reset straight from the pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Outside reset, asserted asynchronously and released through a two-stage synchronizer on clk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "The top chains are stitched after synthesis, and the RTL ties their outputs low until then"
