source [file join [file dirname [info script]] .. common netlist.tcl]

namespace eval top {
  # outline, in um
  variable margin 2.16
  variable west_width 168.0
  variable lane_channel 8.0
  variable east_width 12.0
  variable spine_height 8.0
  variable south_band 2.0

  # feedback srams, one row of facing pairs along the south edge
  variable sram_master fakeram_256x128
  variable sram_channel 6.0

  variable lane_master zfp_lane
  variable lanes 4

  # mac domain strip along the west edge
  variable mac_width 30.0

  proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "top: no master $name"
    }
    return [list [netlist::microns [$master getWidth]] [netlist::microns [$master getHeight]]]
  }

  proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }

  # A band of rows under the lanes holds the buffers of the scan ports below
  # them. Lanes sit on a 0.192 um grid in y, so that their M4 and M6 pins
  # land on the top's tracks.
  proc lane_y {} {
    variable margin
    variable south_band
    return [snap_up [expr {$margin + $south_band}] 0.192]
  }

  proc outline {} {
    variable margin
    variable west_width
    variable lane_channel
    variable east_width
    variable spine_height
    variable lane_master
    variable lanes
    lassign [master_size $lane_master] lane_width lane_height
    set core_width [snap_up [expr {$west_width + $lanes * $lane_width + ($lanes - 1) * $lane_channel \
      + $east_width}] 0.054]
    set core_height [snap_up [expr {[lane_y] - $margin + $lane_height + $spine_height}] 0.27]
    set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
    return [list [lmap value $die {format %.3f $value}] [lmap value $core {format %.3f $value}]]
  }

  proc core {} {
    set box [[netlist::block] getCoreArea]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {netlist::microns $value}]
  }

  # Lanes sit on a 0.048 um grid in x, with equal channels.
  proc lane_x {index} {
    variable west_width
    variable lane_channel
    variable lane_master
    lassign [core] lx ly ux uy
    lassign [master_size $lane_master] lane_width lane_height
    set pitch [snap_up [expr {$lane_width + $lane_channel}] 0.048]
    return [expr {[snap_up [expr {$lx + $west_width}] 0.048] + $index * $pitch}]
  }

  # {x orient} of each sram, west to east. A pair faces its shared channel:
  # the first in MY (pins east), the second in R0 (pins west).
  proc sram_slots {} {
    variable sram_master
    variable sram_channel
    lassign [core] lx ly ux uy
    lassign [master_size $sram_master] width height
    set slots {}
    for {set pair 0} {$pair < 4} {incr pair} {
      set x [expr {$lx + $pair * (2 * $width + $sram_channel)}]
      lappend slots [list $x MY] [list [expr {$x + $width + $sram_channel}] R0]
    }
    return $slots
  }

  proc sram_top {} {
    variable sram_master
    lassign [core] lx ly ux uy
    lassign [master_size $sram_master] width height
    return [expr {$ly + $height}]
  }

  proc lane_top {} {
    variable lane_master
    lassign [master_size $lane_master] lane_width lane_height
    return [expr {[lane_y] + $lane_height}]
  }
}
