namespace eval cones {
  # one table for both netlists, so that equal ids mean equal structure
  variable keys [dict create]
  variable next_id 0
  variable structure [dict create]

  # ids are handed out in topological order
  proc intern {key} {
    variable keys
    variable next_id
    variable structure
    if {[dict exists $keys $key]} {
      return [dict get $keys $key]
    }
    dict set keys $key [incr next_id]
    dict set structure $next_id $key
    return $next_id
  }

  proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
  }

  proc signal_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK}} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc input_port {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    return ""
  }

  # Structural id of every signal net of a netlist block. A net is named by
  # its port or by the register or macro pin that drives it, and a gate's
  # output by its master and the ids on its inputs.
  proc label {block} {
    set ids [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set stack [list $net]
      while {[llength $stack]} {
        set top [lindex $stack end]
        set handle [$top getId]
        if {[dict exists $ids $handle]} {
          set stack [lrange $stack 0 end-1]
          continue
        }
        set port [input_port $top]
        set source [driver $top]
        if {$port ne ""} {
          dict set ids $handle [intern "port $port"]
        } elseif {$source eq ""} {
          dict set ids $handle [intern "open [$top getName]"]
        } elseif {[is_sequential [$source getInst]]} {
          dict set ids $handle [intern "reg [[$source getInst] getName] [[$source getMTerm] getName]"]
        } else {
          set gate [$source getInst]
          set key [list [[$gate getMaster] getName] [[$source getMTerm] getName]]
          set pending {}
          foreach iterm [signal_iterms $gate] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set input [$iterm getNet]
            if {$input eq "NULL"} {
              lappend key [[$iterm getMTerm] getName] 0
            } elseif {[dict exists $ids [$input getId]]} {
              lappend key [[$iterm getMTerm] getName] [dict get $ids [$input getId]]
            } else {
              lappend pending $input
            }
          }
          if {[llength $pending]} {
            lappend stack {*}$pending
            continue
          }
          dict set ids $handle [intern $key]
        }
        set stack [lrange $stack 0 end-1]
      }
    }
    return $ids
  }

  proc net_id {ids net} {
    if {$net eq "NULL"} {
      return 0
    }
    return [dict get $ids [$net getId]]
  }

  # register, macro and output port inputs, by name
  proc sinks {block ids} {
    set found [dict create]
    foreach inst [$block getInsts] {
      if {![is_sequential $inst]} {
        continue
      }
      foreach iterm [signal_iterms $inst] {
        if {[$iterm isInputSignal]} {
          dict set found [list [$inst getName] [[$iterm getMTerm] getName]] [net_id $ids [$iterm getNet]]
        }
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found [list port [$bterm getName]] [net_id $ids [$bterm getNet]]
      }
    }
    return $found
  }

  proc changed_sinks {base_sinks new_sinks} {
    set changed {}
    dict for {sink id} $new_sinks {
      if {![dict exists $base_sinks $sink] || [dict get $base_sinks $sink] != $id} {
        lappend changed $sink
      }
    }
    return $changed
  }

  proc removed_sinks {base_sinks new_sinks} {
    set removed {}
    dict for {sink id} $base_sinks {
      if {![dict exists $new_sinks $sink]} {
        lappend removed $sink
      }
    }
    return $removed
  }

  # id to the base netlist's net, for the nets that can be reused
  proc net_index {block ids} {
    set index [dict create]
    foreach net [$block getNets] {
      if {[dict exists $ids [$net getId]]} {
        set id [dict get $ids [$net getId]]
        if {![dict exists $index $id]} {
          dict set index $id $net
        }
      }
    }
    return $index
  }

  proc sink_net {block sink} {
    lassign $sink owner pin
    if {$owner eq "port"} {
      return [[$block findBTerm $pin] getNet]
    }
    return [[[$block findInst $owner] findITerm $pin] getNet]
  }
}

# Random simulation over the structural ids, with the same values on the
# same register outputs and ports in both netlists. Half of the patterns are
# biased towards 0 or 1, so that wide compares such as the pivot floor are
# exercised.
namespace eval cones {
  variable block_bits 256
  variable biases {0 0 1 -1 3 -3 5 -5}
  variable width [expr {256 * 8}]
  variable mask [expr {(1 << (256 * 8)) - 1}]
  variable values [dict create]
  variable functions [dict create]

  proc uniform {bits} {
    set word 0
    for {set done 0} {$done < $bits} {incr done 32} {
      set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
    }
    return $word
  }

  proc pattern {} {
    variable block_bits
    variable biases
    set word 0
    foreach bias $biases {
      set part [uniform $block_bits]
      for {set step 0} {$step < abs($bias)} {incr step} {
        if {$bias > 0} {
          set part [expr {$part & [uniform $block_bits]}]
        } else {
          set part [expr {$part | [uniform $block_bits]}]
        }
      }
      set word [expr {($word << $block_bits) | $part}]
    }
    return $word
  }

  # Liberty function of a cell output as a Tcl expression
  proc function {master pin} {
    variable functions
    if {[dict exists $functions $master $pin]} {
      return [dict get $functions $master $pin]
    }
    set port [lindex [get_lib_pins $master/$pin] 0]
    if {$port eq ""} {
      error "cones: no Liberty function for $master/$pin"
    }
    set text [$port function]
    set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)}]
    set body [string map {! ~ * & + |} $body]
    set body [regsub -all {(^|[^A-Za-z0-9_(])1($|[^A-Za-z0-9_)])} $body {\1$::cones::mask\2}]
    dict set functions $master $pin $body
    return $body
  }

  proc simulate {} {
    variable structure
    variable values
    variable mask
    dict for {id key} $structure {
      if {[dict exists $values $id]} {
        continue
      }
      set kind [lindex $key 0]
      if {$kind in {port reg open}} {
        dict set values $id [pattern]
        continue
      }
      lassign $key master pin
      array unset in
      foreach {input input_id} [lrange $key 2 end] {
        set in($input) [expr {$input_id == 0 ? 0 : [dict get $values $input_id]}]
      }
      dict set values $id [expr "([function $master $pin]) & \$mask"]
    }
  }

  proc differs {a b} {
    variable values
    return [expr {[dict get $values $a] != [dict get $values $b]}]
  }

  proc changed_functions {base_sinks new_sinks} {
    set changed {}
    dict for {sink id} $new_sinks {
      if {![dict exists $base_sinks $sink] || [differs [dict get $base_sinks $sink] $id]} {
        lappend changed $sink
      }
    }
    return $changed
  }
}
