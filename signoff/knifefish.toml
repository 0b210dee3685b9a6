include = "signoff/knifefish.limits.toml"
design = "designs/knifefish.json"

[files]
synth = "build/knifefish/synth/1_synth.v"
odb = "build/knifefish/final/6_final.odb"
gds = "build/knifefish/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
