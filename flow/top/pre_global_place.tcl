source [file join [file dirname [info script]] floorplan.tcl]

# The spine registers stand in the spine halfway between lane 0 and lane 3,
# because no lane pin on the north edge is reached within the lanes' 450 ps
# budget from a register at either end of the lane row. They are placed here
# as FIRM, so that the placer puts their logic around them, and released
# after global placement. The read address register is the east input
# register. The bus group holds the register bus requests and response
# capture, the capture of the tone credits and tone-done pulses, and the
# lanes' reset stage. A fence this small stalls the global placer.
set block [ord::get_db_block]
set ::spine_rows {}
foreach row [$block getRows] {
  if {[netlist::microns [[$row getBBox] yMin]] > [top::lane_top]} {
    lappend ::spine_rows [list [[$row getBBox] yMin] $row]
  }
}
set ::spine_rows [lmap entry [lsort -integer -index 0 $::spine_rows] {lindex $entry 1}]
set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend ::fixed_boxes [$inst getBBox]
  }
}

proc overlaps_fixed {x y width} {
  foreach box $::fixed_boxes {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [$box xMax]
    }
  }
  return ""
}

# every other spine row, columns 2.7 um apart around the centre
proc place_in_spine {patterns pin} {
  set members {}
  foreach pattern $patterns {
    lappend members {*}[netlist::find_insts $pattern]
  }
  if {![llength $members]} {
    error "spine: no register matches $patterns"
  }
  set centre 0.0
  foreach index {0 3} {
    set centre [expr {$centre + ([top::lane_x $index] + [lindex [top::lane_pin $pin] 1]) / 2}]
  }
  set rows {}
  for {set index 0} {$index < [llength $::spine_rows]} {incr index 2} {
    lappend rows [lindex $::spine_rows $index]
  }
  set columns [expr {int(ceil([llength $members] / double([llength $rows])))}]
  set site [netlist::dbu 0.054]
  set index 0
  foreach inst $members {
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    set origin [[$row getBBox] xMin]
    set x [netlist::dbu [expr {$centre + (($index / [llength $rows]) - $columns / 2.0) * 2.7}]]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    set y [[$row getBBox] yMin]
    while {[set right [overlaps_fixed $x $y [[$inst getMaster] getWidth]]] ne ""} {
      set x [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::info FLW 925 [format "spine: %d registers placed around x = %.1f um" [llength $members] $centre]
}

place_in_spine {u_map_port.pre_rd_*} {pre_rd_addr[0]}
place_in_spine {u_control.reg_req_* u_control.response_* u_dispatch.returned* u_control.done_pulses*
  u_map_port.reset_stage*} reg_req_valid
