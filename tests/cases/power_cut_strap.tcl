# Top floorplan with a cut supply strap

# Add a VDD line on TopMetal2 that runs from the west die edge to x = 900 um, so that its east end lies inside the die
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set y [ord::microns_to_dbu 100.0]
odb::dbSBox_create $wire $layer 0 [expr {$y - [ord::microns_to_dbu 4.0]}] [ord::microns_to_dbu 900.0] \
  [expr {$y + [ord::microns_to_dbu 4.0]}] STRIPE
write_db $::env(CUT_DB)
puts "Power sources test: VDD line on TopMetal2 from x = 0 to 900 um written to $::env(CUT_DB)"
