source [file join [file dirname [info script]] netlist.tcl]

namespace eval scan {
  # ASAP7 has scan twins for the plain flops only, and they keep QN alone,
  # so every stage of a chain inverts
  proc twin_of {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge size flavour]} {
      return SDF${edge}x${size}_$flavour
    }
    return ""
  }

  proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
  }

  proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
  }

  proc swap_flops {scan_enable_port} {
    set block [netlist::block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
      if {![netlist::is_register $inst] || [is_clock_gate $inst] || [is_scan_flop $inst]} {
        continue
      }
      set name [$inst getName]
      set master_name [[$inst getMaster] getName]
      set twin [twin_of $master_name]
      if {$twin eq ""} {
        error "scan: $name is a $master_name, which has no scan twin"
      }

      # odb swaps masters only between cells with the same pins, so the flop
      # is rebuilt under its own name
      set nets [dict create]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" || [$iterm getSigType] eq "CLOCK"} {
          dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      set output [dict get $nets QN]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$flop findITerm QN] connect $output
      }
      [$flop findITerm SE] connect $enable_net

      # until the chains are stitched each flop shifts into itself, which
      # keeps placement from seeing a scan net
      [$flop findITerm SI] connect $output
      incr count
    }
    utl::info FLW 901 "scan: $count flops swapped to scan flops"
    return $count
  }

  # clock source port, through repeaters and gates
  proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      if {[is_clock_gate $driver]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[netlist::is_repeater $driver]} {
        set net [[$driver getFirstInput] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # synchronizer second stage
  proc second_stage {flop} {
    set found {}
    set nets [netlist::output_nets $flop]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {$load eq $flop || ![$iterm isInputSignal]} {
            continue
          }
          if {[netlist::is_register $load] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          } elseif {[netlist::is_repeater $load]} {
            lappend next {*}[netlist::output_nets $load]
          }
        }
      }
      set nets $next
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
  }

  # dead net removal
  proc remove_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          return
        }
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set next "NULL"
      if {$driver ne ""} {
        if {[netlist::is_repeater $driver]} {
          set next [[$driver getFirstInput] getNet]
        } elseif {![string match TIE* [[$driver getMaster] getName]]} {
          return
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
      set net $next
    }
  }

  # Each chain takes an equal share of the flops, sorted by x into stripes,
  # and runs up the west half of its stripe and down the east half, so both
  # ends lie at the south edge with the scan pins. A synchronizer's first
  # stage goes right ahead of its second, so that no chain ends on it.
  # Flops on one clock net within one bin of the grid are kept together and
  # sorted by the bin's centre. A shift path between two gated branches
  # carries their skew into hold, and stitching purely by location crossed
  # branches at thousands of flops and left hold repair stalled.
  proc stitch {args} {
    set options [dict merge {-first 0 -keep_ahead {} -buffer BUFx2_ASAP7_75t_L -bin 20.0} $args]
    set chains [dict get $options -chains]
    set first [dict get $options -first]
    set clock [dict get $options -clock]
    set block [netlist::block]
    set db [ord::get_db]

    set flops {}
    foreach inst [$block getInsts] {
      if {![is_scan_flop $inst]} {
        continue
      }
      set root [clock_root [$inst findITerm CLK]]
      if {$root eq ""} {
        error "scan: the clock of [$inst getName] does not trace back to a port"
      }
      if {$root eq $clock} {
        lappend flops $inst
      }
    }
    if {[llength $flops] < $chains} {
      error "scan: [llength $flops] flops on $clock for $chains chains"
    }

    set ahead [dict create]
    set firsts [dict create]
    foreach inst $flops {
      foreach pattern [dict get $options -keep_ahead] {
        if {[string match $pattern [$inst getName]]} {
          set second [second_stage $inst]
          if {$second eq "" || $second ni $flops} {
            error "scan: [$inst getName] looks like a synchronizer but feeds no single scan flop on $clock"
          }
          dict set ahead [$second getName] $inst
          dict set firsts [$inst getName] 1
        }
      }
    }
    set units {}
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $firsts $name]} {
        continue
      }
      set unit [list $inst]
      if {[dict exists $ahead $name]} {
        set unit [list [dict get $ahead $name] $inst]
      }
      lassign [centre [lindex $unit 0]] x y
      lappend units [list $x $y $unit]
    }

    set bin [netlist::dbu [dict get $options -bin]]
    set blocks [dict create]
    foreach record $units {
      lassign $record x y unit
      set key [list [[[lindex $unit 0] findITerm CLK] getNet] [expr {$x / $bin}] [expr {$y / $bin}]]
      dict lappend blocks $key $record
    }
    set units {}
    dict for {key records} $blocks {
      set sum_x 0.0
      set sum_y 0.0
      foreach record $records {
        set sum_x [expr {$sum_x + [lindex $record 0]}]
        set sum_y [expr {$sum_y + [lindex $record 1]}]
      }
      set block_x [expr {$sum_x / [llength $records]}]
      set block_y [expr {$sum_y / [llength $records]}]
      foreach record $records {
        lappend units [list $block_x $block_y [lindex $record 2] [lindex $record 1]]
      }
    }

    set units [lsort -real -index 0 $units]
    set total [llength $units]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set stripe [lrange $units [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set up [lsort -real -index 1 [lsort -integer -index 3 [lrange $stripe 0 [expr {$half - 1}]]]]
      set down [lsort -real -decreasing -index 1 [lsort -integer -decreasing -index 3 [lrange $stripe $half end]]]
      set members {}
      foreach unit [concat $up $down] {
        lappend members {*}[lindex $unit 2]
      }
      lappend order $members
    }

    set report [open [dict get $options -file] w]
    set buffer_master [$db findMaster [dict get $options -buffer]]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set index [expr {$first + $chain}]
      set members [lindex $order $chain]
      set input [$block findBTerm "scan_in\[$index\]"]
      set output [$block findBTerm "scan_out\[$index\]"]
      if {$input eq "NULL" || $output eq "NULL"} {
        error "scan: no port scan_in\[$index\] or scan_out\[$index\]"
      }

      set previous [$input getNet]
      foreach flop $members {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
      }

      # the RTL ties scan_out low, so its tie cell and port buffer go
      set tied [$output getNet]
      $output disconnect
      remove_dangling $tied
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer getFirstInput] connect $previous
      set net [odb::dbNet_create $block "scan_out_net_$index"]
      [$buffer getFirstOutput] connect $net
      $output connect $net
      set last [[lindex $members end] getBBox]
      $buffer setLocation [$last xMin] [$last yMin]
      $buffer setPlacementStatus PLACED

      puts $report "chain $chain scan_in\[$index\] scan_out\[$index\] [llength $members]"
      foreach flop $members {
        puts $report [$flop getName]
      }
    }
    close $report
    utl::info FLW 902 "scan: [llength $flops] flops on $clock stitched into $chains chains"
  }
}
