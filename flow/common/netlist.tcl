namespace eval netlist {
  proc block {} {
    return [ord::get_db_block]
  }

  proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
  }

  proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
  }

  proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential]}]
  }

  proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    return $nets
  }

  proc data_input {iterm} {
    set name [[$iterm getMTerm] getName]
    return [expr {[$iterm isInputSignal] && $name ni {CLK SE SI}}]
  }

  # cells up to the next registers, entered on data pins only so that scan
  # and clock pins end the walk
  proc forward_cone {starts {limit 50000}} {
    set seen [dict create]
    foreach inst $starts {
      dict set seen [$inst getName] 1
    }
    set logic {}
    set registers {}
    set nets {}
    foreach inst $starts {
      lappend nets {*}[output_nets $inst]
    }
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![data_input $iterm]} {
            continue
          }
          set inst [$iterm getInst]
          set name [$inst getName]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_register $inst]} {
            lappend registers $inst
            continue
          }
          lappend logic $inst
          if {[llength $logic] > $limit} {
            error "forward_cone: more than $limit cells"
          }
          lappend next {*}[output_nets $inst]
        }
      }
      set nets $next
    }
    return [list $logic $registers]
  }

  # ports driven directly or through repeaters
  proc driven_ports {inst {depth 3}} {
    set ports {}
    set nets [output_nets $inst]
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [is_repeater $load]} {
            lappend next {*}[output_nets $load]
          }
        }
      }
      set nets $next
    }
    return $ports
  }

  proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return 0
    }
    return [regexp {^(BUF|INV|HB)} [$master getName]]
  }

  proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  proc area {insts} {
    set total 0.0
    foreach inst $insts {
      set total [expr {$total + [master_area [$inst getMaster]]}]
    }
    return $total
  }

  proc find_insts {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    return $found
  }

  proc masters_named {name} {
    set found {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        lappend found $inst
      }
    }
    return $found
  }
}
