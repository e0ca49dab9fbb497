source [file join [file dirname [info script]] netlist.tcl]

namespace eval pins {
  variable used [dict create]
  variable grids [dict create]

  proc layer {name} {
    return [[[ord::get_db] getTech] findLayer $name]
  }

  proc tracks {layer_name axis} {
    variable grids
    if {![dict exists $grids $layer_name $axis]} {
      set grid [[netlist::block] findTrackGrid [layer $layer_name]]
      set values [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
      dict set grids $layer_name $axis [lmap value $values {netlist::microns $value}]
    }
    return [dict get $grids $layer_name $axis]
  }

  proc blocked {layer_name position keepouts} {
    if {![dict exists $keepouts $layer_name]} {
      return 0
    }
    foreach band [dict get $keepouts $layer_name] {
      lassign $band low high
      if {$position >= $low && $position <= $high} {
        return 1
      }
    }
    return 0
  }

  # a pin also claims the tracks beside it, to leave the router room for
  # pin access
  proc free_track {side layer_name axis target reach keepouts} {
    variable used
    set best ""
    foreach position [tracks $layer_name $axis] {
      set distance [expr {abs($position - $target)}]
      if {$distance > $reach || ($best ne "" && $distance >= abs($best - $target))} {
        continue
      }
      if {[blocked $layer_name $position $keepouts]} {
        continue
      }
      if {[dict exists $used $side $layer_name [format %.3f $position]]} {
        continue
      }
      set best $position
    }
    if {$best ne ""} {
      set pitch [expr {[lindex [tracks $layer_name $axis] 1] - [lindex [tracks $layer_name $axis] 0]}]
      foreach offset {-1 0 1} {
        dict set used $side $layer_name [format %.3f [expr {$best + $offset * $pitch}]] 1
      }
    }
    return $best
  }

  # The layers take turns, and a pin whose spot lies in a keep-out band of
  # its layer goes to the next layer. Opposite edges given the same names,
  # range and keep-outs therefore get the same heights.
  proc place_along {side names from to layers {keepouts {}} {length 0.3}} {
    set block [netlist::block]
    set die [$block getDieArea]
    set axis [expr {$side in {west east} ? "y" : "x"}]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set edge [dict get [list \
      west [netlist::microns [$die xMin]] east [netlist::microns [$die xMax]] \
      south [netlist::microns [$die yMin]] north [netlist::microns [$die yMax]]] $side]
    set index 0
    foreach name $names {
      set target [expr {$from + ($index + 0.5) * $step}]
      set turn [expr {$index % [llength $layers]}]
      set choices [concat [lrange $layers $turn end] [lrange $layers 0 [expr {$turn - 1}]]]
      set position ""
      foreach reach [list [expr {$step / 2}] [expr {$step * 4}]] {
        foreach layer_name $choices {
          set position [free_track $side $layer_name $axis $target $reach $keepouts]
          if {$position ne ""} {
            break
          }
        }
        if {$position ne ""} {
          break
        }
      }
      if {$position eq ""} {
        error "pins: no free track for $name on $side near $target um"
      }
      set width [netlist::microns [[layer $layer_name] getWidth]]
      if {$axis eq "y"} {
        set location [list $edge $position]
        set size [list $length $width]
      } else {
        set location [list $position $edge]
        set size [list $width $length]
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      incr index
    }
  }

  proc bits {base width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }

  # one band per net and period
  proc strap_bands {start pitch width spacing nets end margin} {
    set bands {}
    for {set base $start} {$base < $end} {set base [expr {$base + $pitch}]} {
      for {set net 0} {$net < $nets} {incr net} {
        set low [expr {$base + $net * ($width + $spacing)}]
        lappend bands [list [expr {$low - $margin}] [expr {$low + $width + $margin}]]
      }
    }
    return $bands
  }
}
