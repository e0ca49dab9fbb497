# Port registers that the tree clocks early, delayed to the mean, and late
# ones moved up the tree.
#
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival at those registers, at every corner ('clocks'; the
# specification's port budgets count from that mean). On the top of the
# first sign-off, u_map_port's pre_rd_addr registers at the east edge were
# clocked 63.2 ps before the mean at SS, against 58.8 ps (runs/signoff_final.rst).
# The tree builder does not balance them to the other port registers, so
# after the tree, before timing repair, each leaf net that clocks early port
# registers gets a clock buffer in front of them (insert_buffer -load_pins,
# the way the signoff manual's closing notes give for useful skew).
#
# Sourced from post_cts.tcl once the constraints are read against the built
# tree and the parasitics estimated. PORT_SKEW_SHARE of the limit (0.5
# unless set) is the distance from the mean that earns a buffer.

namespace eval port_skew {
  variable buffer_cell BUFx4f_ASAP7_75t_SL
  # buffers inserted so far, which names the next
  variable index 0

  # the ports that carry data of a clock: clocks, the scan controls and the
  # reset are left out (case analysis holds the scan controls in sign-off's
  # modes, and the reset is a crossing)
  proc data_bterms {} {
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp {^(core_clk|mac_clk|scan_en|test_mode|.*rst.*)$} [$bterm getName]]} {
        continue
      }
      if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend bterms $bterm
      }
    }
    return $bterms
  }

  # registers (by name) reached from the input ports through logic, and
  # those that reach the output ports, on data pins only; a clock gate ends
  # the walk but is not counted, since it is timed by its gating check
  proc register_names {} {
    set found [dict create]
    set inputs {}
    set outputs {}
    foreach bterm [data_bterms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs [$bterm getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getNet]
      }
    }
    # forward
    set seen [dict create]
    set nets $inputs
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![netlist::data_input $iterm]} {
            continue
          }
          set inst [$iterm getInst]
          set name [$inst getName]
          if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen $name 1
          if {[netlist::is_register $inst]} {
            if {![string match ICG* [[$inst getMaster] getName]]} {
              dict set found $name 1
            }
          } else {
            lappend next {*}[netlist::output_nets $inst]
          }
        }
      }
      set nets $next
    }
    # backward
    set seen [dict create]
    set nets $outputs
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set name [$inst getName]
          if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen $name 1
          if {[netlist::is_register $inst]} {
            if {![string match ICG* [[$inst getMaster] getName]]} {
              dict set found $name 1
            }
          } else {
            foreach input [$inst getITerms] {
              if {[netlist::data_input $input] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return [dict keys $found]
  }

  # clock pins of the port registers that the clock reaches
  proc registers {clock} {
    set pins {}
    foreach name [register_names] {
      set pin [get_pins -quiet $name/CLK]
      if {$pin eq ""} {
        continue
      }
      if {[on_clock $pin $clock]} {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc on_clock {pin clock} {
    foreach clk [get_property $pin clocks] {
      if {[get_full_name $clk] eq $clock} {
        return 1
      }
    }
    return 0
  }

  # clock pins of the chain heads on the clock, the registers whose scan
  # inputs the top's scan_in ports drive through buffers; sign-off counts
  # them as port registers
  proc chain_heads {clock} {
    set pins {}
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[netlist::is_register $inst]} {
            set pin [get_pins -quiet [$inst getName]/CLK]
            if {$pin ne "" && [on_clock $pin $clock]} {
              lappend pins $pin
            }
          } elseif {[netlist::is_repeater $inst]} {
            lappend next {*}[netlist::output_nets $inst]
          }
        }
      }
      set nets $next
    }
    return $pins
  }

  # late arrival at the slow corner, in the SDC's unit (ps); with the slow
  # and the fast corner loaded, the late arrival is the slow corner's
  proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      error "port_skew: no arrival at [get_full_name $pin]"
    }
    return $late
  }

  proc balance {clock period {mode ""}} {
    if {$mode eq ""} {
      set mode [expr {[info exists ::env(PORT_SKEW_MODE)] ? $::env(PORT_SKEW_MODE) : "insert"}]
    }
    variable buffer_cell
    set share [expr {[info exists ::env(PORT_SKEW_SHARE)] ? $::env(PORT_SKEW_SHARE) : 0.5}]
    set limit [expr {0.05 * $period}]
    set pins [registers $clock]
    if {[llength $pins] == 0} {
      error "port_skew: no port register on $clock"
    }
    set arrivals {}
    set sum 0.0
    foreach pin $pins {
      set value [arrival $pin]
      lappend arrivals [list $pin $value]
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set low [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
    set high [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    utl::info FLW 940 [format "port_skew: %s, %d port registers, arrival mean %.1f ps, from %.1f to %.1f, limit %.1f" \
      $clock [llength $pins] $mean $low $high $limit]
    # registers by their distance from the mean, in steps of a fifth of the
    # limit
    set step [expr {$limit / 5.0}]
    set bins [dict create]
    foreach entry $arrivals {
      dict incr bins [expr {int(floor(([lindex $entry 1] - $mean) / $step))}]
    }
    set text {}
    foreach bin [lsort -integer [dict keys $bins]] {
      lappend text [format "%+.0f:%d" [expr {$bin * $step}] [dict get $bins $bin]]
    }
    utl::info FLW 943 "port_skew: registers from each distance to the mean (ps:count) [join $text { }]"
    # the furthest from the mean, both ways
    set sorted [lsort -real -index 1 $arrivals]
    foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
      lassign $entry pin value
      utl::info FLW 942 [format "port_skew: %+.1f ps %s" [expr {$value - $mean}] [get_full_name $pin]]
    }
    if {$mode ne "insert"} {
      return 0
    }
    # early registers by leaf net
    set early {}
    foreach entry $arrivals {
      lassign $entry pin value
      if {$value < $mean - $share * $limit} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    # Late registers (PORT_SKEW_LATE=1, off by default): each leaves its leaf
    # net for the input net of the buffer that drives it, up to three levels, at the level whose arrival
    # is nearest the mean; only plain buffers are passed, never a clock gate
    # or an inverter, and no level earlier than the mean by more than the
    # share is taken. The arrival at the buffer's input stands for the
    # register's there; the wire to the register comes on top. Tried once on
    # the top's tree (two u_dispatch registers, +80.7 and +91.1 ps, moved up
    # one level each): the hold repair after it then inserted 61 buffers and
    # stopped at -105.5 ps, where without the move it inserted 7,558 and met
    # hold, so the move stays off until that is understood.
    set moved 0
    set late_move [expr {[info exists ::env(PORT_SKEW_LATE)] ? $::env(PORT_SKEW_LATE) : 0}]
    foreach entry [expr {$late_move ? $arrivals : {}}] {
      lassign $entry pin value
      if {$value <= $mean + $share * $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set best_net ""
      set best_gap [expr {$value - $mean}]
      for {set level 0} {$level < 3} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set at [arrival [get_pins [$inst getName]/A]]
        set gap [expr {$at - $mean}]
        if {$gap < -$share * $limit} {
          break
        }
        if {abs($gap) < abs($best_gap)} {
          set best_net [$input getNet]
          set best_gap $gap
        }
        set net [$input getNet]
      }
      if {$best_net ne ""} {
        set from [$iterm getNet]
        # through the timer's network edits, which keep the estimated
        # parasitics in step (an odb reconnection left them inconsistent,
        # EST-0104)
        disconnect_pin [get_nets [$from getName]] $pin
        connect_pin [get_nets [$best_net getName]] $pin
        utl::info FLW 944 [format "port_skew: %s from %s to %s, %+.1f ps from the mean before, %+.1f ps at the buffer's input" \
          [get_full_name $pin] [$from getName] [$best_net getName] [expr {$value - $mean}] $best_gap]
        incr moved
      }
    }
    # the moved pins' nets are estimated again before buffers go in
    if {$moved} {
      estimate_parasitics -placement
    }
    set block [ord::get_db_block]
    variable index
    set inserted 0
    dict for {net loads} $early {
      # the buffer stands at the loads' centre
      set xs {}
      set ys {}
      foreach pin $loads {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [netlist::microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
      set y [netlist::microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins $loads -location [list $x $y] \
        -buffer_name portskew_$index -net_name portskew_net_$index
      # the new net takes a number after the given name: found from a load
      [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
      utl::info FLW 941 "port_skew: $buffer_cell portskew_$index before [llength $loads] registers on $net"
      incr index
      incr inserted
    }
    return [expr {$inserted + $moved}]
  }
}
