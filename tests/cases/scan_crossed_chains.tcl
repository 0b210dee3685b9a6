# Crossed scan chains

# Swap the scan inputs of flop 100 of chain 0 and flop 200 of chain 1 in the netlist only, so that each chain
# runs on in the other while the database still counts the old lengths
set first [lindex $::scan_chains 0 100]
set second [lindex $::scan_chains 1 200]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "Scan case: scan inputs of [$first getName] and [$second getName] swapped"
