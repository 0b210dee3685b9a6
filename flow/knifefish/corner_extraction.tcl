# Top corner extraction

# Extract the routed top with the kit's OpenRCX rules. The via resistances come from the kit's technology LEF, since
# the database holds the values that the flow's own estimate set.
read_db $::env(EXTRACTION_DB)
set lef [read [set channel [open $::env(EXTRACTION_TECH_LEF)]]]
close $channel
set cuts 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "CUT" } {
    continue
  }
  set name [$layer getName]
  if { [regexp "\nLAYER $name\\s*\n(.*?)\nEND $name" $lef -> body]
       && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} "\n$body" -> ohms] } {
    $layer setResistance $ohms
    puts "Extraction: $name at $ohms ohms a cut"
    incr cuts
  }
}
if { $cuts == 0 } {
  utl::error FLW 930 "Extraction: no cut resistance in $::env(EXTRACTION_TECH_LEF)"
}

# Write one nominal extraction, which the caller scales to each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACTION_SPEF)
puts "Extraction: wrote $::env(EXTRACTION_SPEF)"
