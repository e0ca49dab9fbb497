source [file join [file dirname [info script]] .. common netlist.tcl]

namespace eval top {
  # outline, in um
  variable margin 2.16
  variable lane_channel 8.0
  variable east_width 12.0
  variable spine_height 8.0
  variable south_band 2.0

  # west region: mac strip, control, feedback srams, dispatch beside lane 0.
  # It takes the width that makes the core 3:1, and at least the width that
  # these need. The srams stand in the middle of what the mac strip leaves.
  variable aspect 3.0
  variable mac_width 30.0
  variable logic_width 14.0

  # feedback srams, two rows of two facing pairs. The channel between a
  # pair holds both SRAMs' pins and their hold buffers (the fakeram wants
  # about 50 ps of hold on every input): at 6 um, the box x 105 to 135 um,
  # y 0 to 30 um around the south mouth of the second pair's channel held
  # 1,177 cells after the global-route repair, and the top's second fresh
  # global route overflowed there alone (166, runs/top_lane_clock.rst). The
  # west region is set by the 3:1 outline, not by the SRAM block, so a wider
  # channel moves neither the lanes nor the outline.
  variable sram_master fakeram_256x128
  variable sram_channel 12.0
  variable sram_row_gap 4.32
  variable sram_pairs_per_row 2
  variable sram_rows 2

  variable lane_master zfp_lane
  variable lanes 4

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

  # The lane's abstract must have the size that the lane flow published, so
  # that a stale view is never floorplanned on.
  proc lane_size {} {
    variable lane_master
    lassign [master_size $lane_master] width height
    if {![info exists ::env(LANE_OUTLINE)] || ![file exists $::env(LANE_OUTLINE)]} {
      error "top: the lane outline file (LANE_OUTLINE) is missing"
    }
    set handle [open $::env(LANE_OUTLINE)]
    lassign [split [string trim [read $handle]]] outline_width outline_height
    close $handle
    if {![string is double -strict $outline_width] || ![string is double -strict $outline_height] ||
        abs($outline_width - $width) > 0.001 || abs($outline_height - $height) > 0.001} {
      error "top: the lane abstract is $width x $height um, the lane outline says\
        '$outline_width $outline_height'"
    }
    return [list $width $height]
  }

  proc sram_block_width {} {
    variable sram_master
    variable sram_channel
    variable sram_pairs_per_row
    lassign [master_size $sram_master] width height
    return [expr {$sram_pairs_per_row * (2 * $width + $sram_channel)}]
  }

  proc west_width {} {
    variable aspect
    variable mac_width
    variable logic_width
    variable lanes
    variable lane_channel
    variable east_width
    variable spine_height
    variable margin
    lassign [lane_size] lane_width lane_height
    set core_height [snap_up [expr {[lane_y] - $margin + $lane_height + $spine_height}] 0.27]
    set needed [expr {$mac_width + [sram_block_width] + 2 * $logic_width}]
    set even [expr {$aspect * $core_height - $lanes * $lane_width - ($lanes - 1) * $lane_channel - $east_width}]
    return [expr {max($needed, $even)}]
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
    variable lane_channel
    variable east_width
    variable spine_height
    variable lanes
    variable sram_master
    variable sram_rows
    variable sram_row_gap
    lassign [lane_size] lane_width lane_height
    set core_height [snap_up [expr {[lane_y] - $margin + $lane_height + $spine_height}] 0.27]
    set core_width [snap_up [expr {[west_width] + $lanes * $lane_width + ($lanes - 1) * $lane_channel \
      + $east_width}] 0.054]
    lassign [master_size $sram_master] sram_width sram_height
    set stack [expr {$sram_rows * $sram_height + ($sram_rows - 1) * $sram_row_gap}]
    if {$stack > $core_height - 20.0} {
      error "top: $sram_rows rows of feedback SRAMs ($stack um) leave under 20 um of a\
        $core_height um core for the logic above them"
    }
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
    variable lane_channel
    variable lane_master
    lassign [core] lx ly ux uy
    lassign [master_size $lane_master] lane_width lane_height
    set pitch [snap_up [expr {$lane_width + $lane_channel}] 0.048]
    return [expr {[snap_up [expr {$lx + [west_width]}] 0.048] + $index * $pitch}]
  }

  # {x y orient} of each sram, row by row from the south, pairs west to
  # east. A pair faces its shared channel: the first in MY (pins east), the
  # second in R0 (pins west).
  proc sram_slots {} {
    variable sram_master
    variable sram_channel
    variable sram_rows
    variable sram_row_gap
    variable sram_pairs_per_row
    variable mac_width
    lassign [core] lx ly ux uy
    lassign [master_size $sram_master] width height
    set west [snap_up [expr {$lx + ($mac_width + [west_width] - [sram_block_width]) / 2}] 0.054]
    set slots {}
    for {set row 0} {$row < $sram_rows} {incr row} {
      set y [expr {$ly + [snap_up [expr {$row * ($height + $sram_row_gap)}] 0.27]}]
      for {set pair 0} {$pair < $sram_pairs_per_row} {incr pair} {
        set x [expr {$west + $pair * (2 * $width + $sram_channel)}]
        lappend slots [list $x $y MY] [list [expr {$x + $width + $sram_channel}] $y R0]
      }
    }
    return $slots
  }

  # box of the sram stack, {lx ly ux uy}
  proc sram_box {} {
    variable sram_master
    lassign [master_size $sram_master] width height
    set slots [sram_slots]
    lassign [lindex $slots 0] lx ly
    lassign [lindex $slots end] ux uy
    return [list $lx $ly [expr {$ux + $width}] [expr {$uy + $height}]]
  }

  # layer and centre (um, from the master's origin) of a lane pin
  proc lane_pin {name} {
    variable lane_master
    set mterm [[[ord::get_db] findMaster $lane_master] findMTerm $name]
    if {$mterm eq "NULL"} {
      error "top: $lane_master has no pin $name"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [list [[$box getTechLayer] getName] \
      [netlist::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [netlist::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  proc lane_top {} {
    variable lane_master
    lassign [master_size $lane_master] lane_width lane_height
    return [expr {[lane_y] + $lane_height}]
  }
}
