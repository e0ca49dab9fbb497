source [file join [file dirname [info script]] floorplan.tcl]

# Writes one line per instance, "unit xmin ymin xmax ymax" in um, for
# picture.py. The first line is the die.
read_db $::env(TOP_PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(TOP_PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out [concat die [lmap value [list 0 0 [$die xMax] [$die yMax]] {netlist::microns $value}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {WELLTAP|ENDCAP} [$master getType]]} {
    continue
  }
  if {[$master getName] eq $top::lane_master} {
    set unit lane
  } elseif {[$master isBlock]} {
    set unit sram
  } else {
    set unit [lindex [split [$inst getName] .] 0]
  }
  set box [$inst getBBox]
  puts $out [concat $unit [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {netlist::microns $value}]]
}
close $out
