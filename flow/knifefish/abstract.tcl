# Top abstract for chip integration

read_db $::env(TOP_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "Abstract: wrote $::env(HANDOFF_LEF)"
