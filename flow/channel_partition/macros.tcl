# Histogram SRAM placement

source $::env(FLOW_LIBRARY)/query.tcl

set block [ord::get_db_block]
set srams [instances_of_master RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $srams] != 2} {
  error "Macros: expected two histogram SRAMs, found [llength $srams]"
}

# Find the rows' origin and pitch
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]

# Order the SRAMs by the half they serve
# Half 0 serves strips 0 to 11, whose pins lie on the outer edge above the SRAMs, so it takes the upper place.
set half0 ""
set half1 ""
foreach inst $srams {
  if {[string match *histogram0* [$inst getName]]} { set half0 $inst }
  if {[string match *histogram1* [$inst getName]]} { set half1 $inst }
}
if {$half0 eq "" || $half1 eq ""} {
  error "Macros: cannot tell the two histogram halves apart: [lmap inst $srams {$inst getName}]"
}

# Place the lower SRAM flipped in the inner west corner, its pin row facing up and its back on the inner edge
set lower_y $core_y
place_macro -macro_name [$half1 getName] -location [list $core_x $lower_y] -orientation MX
puts [format "Macros: %s at (%.2f, %.2f) MX" [$half1 getName] $core_x $lower_y]

# Place the upper SRAM above the engine channel, pin row facing down
set upper_y [snap_up [expr {$lower_y + $sram_height + $::env(SRAM_CHANNEL_UM)}] $core_y $row_height]
place_macro -macro_name [$half0 getName] -location [list $core_x $upper_y] -orientation R0
puts [format "Macros: %s at (%.2f, %.2f) R0, channel %.2f um" [$half0 getName] $core_x $upper_y \
  [expr {$upper_y - $lower_y - $sram_height}]]

foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# Keep cells off the SRAMs' pin-less ends and the upper one's back
# A thin band of cells against an edge without pins only crowds the routing there, so block a halo on those edges.
set halo $::env(SRAM_HALO_UM)
set east [expr {$core_x + $sram_width}]
set upper_top [expr {$upper_y + $sram_height}]
set blockages [list \
  [list $east $lower_y [expr {$east + $halo}] [expr {$lower_y + $sram_height}]] \
  [list $east $upper_y [expr {$east + $halo}] $upper_top] \
  [list $core_x $upper_top [expr {$east + $halo}] [expr {$upper_top + $halo}]]]
foreach box $blockages {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "Macros: placement blockage %.2f %.2f %.2f %.2f" {*}$box]
}
