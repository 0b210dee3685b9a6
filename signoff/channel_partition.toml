include = "signoff/channel_partition.limits.toml"
design = "designs/channel_partition.json"

[files]
synth = "build/channel_partition/synth/1_synth.v"
odb = "build/channel_partition/final/6_final.odb"
gds = "build/channel_partition/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
