source [file join [file dirname [info script]] floorplan.tcl]

# The channels between lanes lose their rows. No top wire can cross a lane
# on M1 to M6, so a buffer placed in a channel leaves its net with a
# horizontal run over the lane that only the spine or the south band can
# carry. The chains cross the channels as straight wires and need no cells.
set block [ord::get_db_block]
set lanes [lsort -integer -index 0 [lmap lane [netlist::masters_named $top::lane_master] {
  list [[$lane getBBox] xMin] $lane
}]]
set rows 0
set cells 0
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[lindex $lanes [expr {$index - 1}] 1] getBBox]
  set east [[lindex $lanes $index 1] getBBox]
  set gap [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 2] &&
        [$box yMin] >= [lindex $gap 1] && [$box yMax] <= [lindex $gap 3]} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 2] &&
        [$box yMin] >= [lindex $gap 1] && [$box yMax] <= [lindex $gap 3]} {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
}
utl::info FLW 926 "top: $rows rows and $cells tap cells taken out of the lane channels"
