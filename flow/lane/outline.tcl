source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# cell and SRAM area as it will stand once the flops are scan flops
set db [ord::get_db]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan::twin_of [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + [netlist::master_area $master]}]
}

# Four lanes side by side must give a top of 3:1, so the core height h solves
# aspect * (h + spine + scan band) = west + 4 area / (u h) + channels + east.
lassign $lane::top_channels channel_count channel_width
set fixed_width [expr {$lane::top_west + $channel_count * $channel_width + $lane::top_east}]
set fixed_height [expr {$lane::top_spine + $lane::top_scan_band}]
set a $lane::top_aspect
set b [expr {$lane::top_aspect * $fixed_height - $fixed_width}]
set c [expr {-4.0 * $area / $lane::utilization}]
set core_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {ceil($core_height + 2 * $lane::core_margin_y)}]
set core_height [expr {$die_height - 2 * $lane::core_margin_y}]
set core_width [expr {$area / ($lane::utilization * $core_height)}]
set die_width [expr {ceil($core_width + 2 * $lane::core_margin_x)}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) [list $lane::core_margin_x $lane::core_margin_y \
  [expr {$die_width - $lane::core_margin_x}] [expr {$die_height - $lane::core_margin_y}]]
set top_width [expr {$fixed_width + 4 * $die_width}]
set top_height [expr {$fixed_height + $die_height}]
utl::info FLW 920 [format "outline: %.0f um2 of cells and SRAMs with scan flops, die %.0f x %.0f um" \
  $area $die_width $die_height]
utl::info FLW 921 [format "outline: top core %.0f x %.0f um, %.2f:1" $top_width $top_height \
  [expr {$top_width / $top_height}]]

# the top's floorplan checks the lane abstract against this size
set handle [open [file join $::env(WORK_HOME) outline.txt] w]
puts $handle "$die_width $die_height"
close $handle
