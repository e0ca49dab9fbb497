source [file join [file dirname [info script]] floorplan.tcl]

# The pivot registers, the first stage behind them and the status register
# are fixed on a sparse grid in a square that other cells stay out of.
# Global placement cannot take a fence this small (GPL-0305), so the square
# is a hard blockage until it is done, and a fence replaces it after.
set block [ord::get_db_block]
set pivots {}
foreach pattern $lane::pivot_registers {
  lappend pivots {*}[netlist::find_insts $pattern]
}
set status {}
foreach pattern $lane::status_registers {
  lappend status {*}[netlist::find_insts $pattern]
}
if {![llength $pivots] || ![llength $status]} {
  error "clamp region: no pivot ($lane::pivot_registers) or status ($lane::status_registers) registers"
}
lassign [netlist::forward_cone $pivots] logic first_stage
set members [concat $pivots $logic $first_stage $status]
set area [netlist::area $members]
set side [expr {max($lane::eco_side, sqrt($area / $lane::eco_density))}]
lassign [lane::core] lx ly ux uy
set centre_x [expr {($lx + [lindex [lane::columns] 0] - $lane::pin_channel) / 2}]
set centre_y [expr {($ly + $uy) / 2}]
set eco_lx [lane::snap [expr {$centre_x - $side / 2}] $lx 0.054]
set eco_ly [lane::snap [expr {$centre_y - $side / 2}] $ly 0.54]
set eco_ux [lane::snap [expr {$eco_lx + $side + 0.054}] $lx 0.054]
set eco_uy [lane::snap [expr {$eco_ly + $side + 0.54}] $ly 0.54]

# columns from west to east in the order of the logic, every other row
set row_orient ""
foreach row [$block getRows] {
  if {[netlist::dbu $eco_ly] >= [[$row getBBox] yMin] && [netlist::dbu $eco_ly] < [[$row getBBox] yMax]} {
    set row_orient [$row getOrient]
  }
}
set per_column [expr {int(($eco_uy - $eco_ly) / 0.54)}]
set columns [expr {int(ceil([llength $members] / double($per_column)))}]
set column_pitch [expr {($eco_ux - $eco_lx) / $columns}]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend taps [$inst getBBox]
  }
}
proc clashes {taps x y width} {
  foreach box $taps {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [$box xMax]
    }
  }
  return ""
}
set index 0
foreach inst $members {
  set x [netlist::dbu [lane::snap [expr {$eco_lx + ($index / $per_column + 0.1) * $column_pitch}] $lx 0.054]]
  set y [netlist::dbu [expr {$eco_ly + ($index % $per_column) * 0.54}]]
  set width [[$inst getMaster] getWidth]
  while {[set right [clashes $taps $x $y $width]] ne ""} {
    set x $right
  }
  $inst setLocationOrient $row_orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
odb::dbBlockage_create $block [netlist::dbu $eco_lx] [netlist::dbu $eco_ly] [netlist::dbu $eco_ux] [netlist::dbu $eco_uy]
utl::info FLW 911 [format "clamp region %.2f %.2f %.2f %.2f, %d cells, %.1f um2, density %.2f" \
  $eco_lx $eco_ly $eco_ux $eco_uy [llength $members] $area \
  [expr {$area / (($eco_ux - $eco_lx) * ($eco_uy - $eco_ly))}]]

# register file region
# LANE_REGFILE_REGION (boxes of x0 y0 x1 y1 in um) holds the register file's cells to
# a box for global placement alone. Spread over the lane's full height, its
# read trees run north to south and fill M3 and M5, while the horizontal
# layers keep half their tracks.
if {[info exists ::env(LANE_REGFILE_REGION)] && $::env(LANE_REGFILE_REGION) ne ""} {
  set region [odb::dbRegion_create $block regfile]
  $region setRegionType INCLUSIVE
  foreach {x0 y0 x1 y1} $::env(LANE_REGFILE_REGION) {
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {netlist::dbu $value}]
  }
  set group [odb::dbGroup_create $region regfile]
  set members 0
  foreach inst [netlist::find_insts u_regfile/*] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 913 "register file region $::env(LANE_REGFILE_REGION), $members cells"
}
