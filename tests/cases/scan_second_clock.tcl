# Scan chain on two clocks

# Clock the flop before the last one of chain 0 from a new port, and feed the last flop's data input from it, so
# that chain 0 mixes clocks and ends on a synchronizer's first stage
set block [ord::get_db_block]
set clock_net [odb::dbNet_create $block aux_clk]
set clock_port [odb::dbBTerm_create $clock_net aux_clk]
$clock_port setIoType INPUT

# Find the last two flops of chain 0
foreach iterm [[[$block findBTerm "scan_out\[0\]"] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set last [$iterm getInst]
  }
}
if {![is_flop [instance_master $last]]} {
  set last [driving_cell [$last findITerm A]]
}
set previous [driving_cell [$last findITerm SCD]]

[$previous findITerm CLK] connect $clock_net
[$last findITerm D] connect [[$previous findITerm Q] getNet]
puts "Scan case: [$previous getName] clocked from aux_clk, and feeding [$last getName]"
