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

set core_height [expr {$lane::die_height - 2 * $lane::core_margin_y}]
set core_width [expr {$area / ($lane::utilization * $core_height)}]
set die_width [expr {ceil($core_width + 2 * $lane::core_margin_x)}]
set ::env(DIE_AREA) "0 0 $die_width $lane::die_height"
set ::env(CORE_AREA) [list $lane::core_margin_x $lane::core_margin_y \
  [expr {$die_width - $lane::core_margin_x}] [expr {$lane::die_height - $lane::core_margin_y}]]
utl::info FLW 920 [format "outline: %.0f um2 of cells and SRAMs with scan flops, die %.0f x %.0f um" \
  $area $die_width $lane::die_height]
