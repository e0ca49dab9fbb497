source [file join [file dirname [info script]] netlist.tcl]

namespace eval checks {
  variable failures {}

  proc fail {message} {
    variable failures
    lappend failures $message
    puts "FAIL: $message"
  }

  proc pass {message} {
    puts "ok: $message"
  }

  # every object query in the SDC must match
  proc read_sdc_strict {path} {
    variable failures
    set before [llength $failures]
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach query $queries {
      rename ::$query ::checks::loose_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [::checks::loose_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
          ::checks::fail "QUERY $args in the SDC matches nothing"
        }
        return $found
      }]
    }
    set result [catch {read_sdc $path} message]
    foreach query $queries {
      rename ::$query {}
      rename ::checks::loose_$query ::$query
    }
    if {$result} {
      fail "reading [file tail $path]: $message"
    } elseif {[llength $failures] == $before} {
      pass "every query in [file tail $path] matches"
    }
  }

  proc constrained {} {
    set text ""
    sta::with_output_to_variable text {
      check_setup -verbose -unconstrained_endpoints -no_input_delay -multiple_clock -no_clock -loops -generated_clocks
    }
    set text [string trim $text]
    if {$text ne ""} {
      puts $text
      fail "check_setup reports unconstrained or unclocked parts"
    } else {
      pass "check_setup is clean"
    }
  }

  proc macros_legal {allowed_orients} {
    set block [netlist::block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set bad 0
    foreach inst $macros {
      set name [$inst getName]
      set box [$inst getBBox]
      if {![$inst isFixed]} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
        incr bad
      }
      if {[$inst getOrient] ni $allowed_orients} {
        fail "macro $name is in [$inst getOrient], not one of $allowed_orients"
        incr bad
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
        incr bad
      }
      lassign [$inst getOrigin] x y
      if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
        incr bad
      }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
      set a [[lindex $macros $i] getBBox]
      for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
            min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
          fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
          incr bad
        }
      }
    }
    if {!$bad} {
      pass "[llength $macros] macros fixed, inside the core, on grid, apart, in $allowed_orients"
    }
  }

  proc cells_legal {} {
    if {[catch {check_placement -verbose} message]} {
      fail "check_placement: $message"
    } else {
      pass "check_placement is clean"
    }
  }

  # supply pins and grid
  proc supplies {} {
    set block [netlist::block]
    set loose 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
          if {$loose < 10} {
            puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
          }
          incr loose
        }
      }
    }
    if {$loose} {
      fail "$loose supply pins are not connected"
    } else {
      pass "every supply pin is on a supply net"
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "check_power_grid [$net getName]: $message"
      } else {
        pass "check_power_grid [$net getName]"
      }
    }
  }

  proc finish {} {
    variable failures
    if {[llength $failures]} {
      puts "[llength $failures] checks failed"
      exit 1
    }
    puts "all checks passed"
  }
}
