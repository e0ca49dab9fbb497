source [file join [file dirname [info script]] .. common pins.tcl]

namespace eval lane {
  # outline from the synthesized area and the top's aspect ratio
  variable top_aspect 3.0
  variable top_west 168.0
  variable top_channels {3 8.0}
  variable top_east 12.0
  variable top_spine 8.0
  variable top_scan_band 2.0
  variable core_margin_x 0.216
  variable core_margin_y 0.27
  variable utilization 0.50

  # precoder store against the east side
  variable sram_master fakeregfile_128x64
  variable sram_orient R0
  variable chain_strip 5.4
  variable column_channel 7.0
  variable pin_channel 5.0
  variable stack_bottom 2.16
  variable sram_clock_lift 5

  # supply straps, offsets from the core's lower left corner
  variable m5_straps {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
  variable m6_straps {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}

  # region kept sparse for the pivot clamp
  variable eco_side 15.0
  variable eco_density 0.35
  variable pivot_registers {u_rsqrt/pivot* u_rsqrt/norm*}
  variable first_stage_registers {u_rsqrt/first_*}
  variable status_registers {u_regs/sticky_*}

  proc core {} {
    set box [[netlist::block] getCoreArea]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {netlist::microns $value}]
  }

  proc sram_size {} {
    variable sram_master
    set master [[ord::get_db] findMaster $sram_master]
    return [list [netlist::microns [$master getWidth]] [netlist::microns [$master getHeight]]]
  }

  proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
  }

  # x of the west and east columns, on the site grid
  proc columns {} {
    variable chain_strip
    variable column_channel
    lassign [core] lx ly ux uy
    lassign [sram_size] width height
    set east [snap [expr {$ux - $chain_strip - $width}] $lx 0.054]
    set west [snap [expr {$east - $column_channel - $width}] $lx 0.054]
    return [list $west $east]
  }

  # y of the three rows of the stack, abutted, bottom first
  proc rows {} {
    variable stack_bottom
    lassign [core] lx ly ux uy
    lassign [sram_size] width height
    set bottom [snap [expr {$ly + $stack_bottom}] $ly 0.27]
    return [list $bottom [expr {$bottom + $height}] [expr {$bottom + 2 * $height}]]
  }

  proc stack_top {} {
    lassign [sram_size] width height
    return [expr {[lindex [rows] end] + $height}]
  }

  proc strap_bands {straps axis margin} {
    lassign [core] lx ly ux uy
    set start [expr {($axis eq "y" ? $ly : $lx) + [dict get $straps offset]}]
    set end [expr {$axis eq "y" ? $uy : $ux}]
    return [pins::strap_bands $start [dict get $straps pitch] [dict get $straps width] \
      [dict get $straps spacing] 2 $end $margin]
  }
}
