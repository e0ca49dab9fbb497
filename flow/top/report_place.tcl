source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] floorplan.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc unit_of {name} {
  set parts [split $name .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

# slack at both corners, each clock on its own
puts "\nsetup and hold"
foreach corner $::env(CORNERS) {
  foreach clock {core_clk mac_clk} {
    set figures {}
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set total 0.0
      set failing 0
      foreach end $ends {
        if {[$end slack] < 0} {
          set total [expr {$total + [$end slack]}]
          incr failing
        }
      }
      lappend figures [ps [[lindex $ends 0] slack]] [ps $total] $failing
    }
    puts [format "  %-5s %-8s setup worst %8.1f ps  total %9.1f ps  (%d)   hold worst %7.1f ps  total %8.1f ps  (%d)" \
      $corner $clock {*}$figures]
  }
}

# the worst endpoints, with the units they cross and their depth
puts "\nworst setup paths at slow"
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set units {}
  set levels 0
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$pin is_driver] == 0} {
      continue
    }
    incr levels
    set unit [unit_of [get_full_name $inst]]
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  puts [format "  %7.1f ps  %3d cells  %-48s -> %-48s  %s" [ps [$end slack]] $levels \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]] [join $units " > "]]
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 -group_path_count 3

# Lane pins on the spine against the lanes' budget of 450 ps outside: the
# arrival at an input, and for an output the rest of the cycle that the
# path to its top register takes.
puts "\nlane spine pins at slow, worst time outside the lane"
set period [get_property [get_clocks core_clk] period]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set line [format "  %-8s" $lane]
  foreach {direction patterns} {in {pre_rd_* reg_req_* core_rst_n} out {reg_rsp_* tone_credit tone_done}} {
    set worst -1e9
    set where ""
    foreach pattern $patterns {
      foreach pin [get_pins $lane/$pattern] {
        set arrivals [lsearch -all -inline -regexp [list [get_property $pin arrival_max_rise] \
          [get_property $pin arrival_max_fall]] {^-?[0-9.]+$}]
        if {![llength $arrivals]} {
          continue
        }
        set arrival [tcl::mathfunc::max {*}$arrivals]
        if {$direction eq "in"} {
          set outside $arrival
        } else {
          set outside [expr {$period - [get_property $pin slack_max] - $arrival}]
        }
        if {$outside > $worst} {
          set worst $outside
          set where [get_property $pin lib_pin_name]
        }
      }
    }
    append line [format "  %-3s %6.1f ps (%-16s)" $direction $worst $where]
  }
  puts $line
}

# cells, area and the project's utilization, with the lane outlines taken
# out of the core and the channels and spine left in
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[netlist::microns [$core dx]] * [netlist::microns [$core dy]]}]
set cells 0
set cell_area 0.0
set sram_area 0.0
set lane_area 0.0
set slvt 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [netlist::area [list $inst]]
  if {[$master getName] eq $top::lane_master} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![regexp {WELLTAP|ENDCAP} [$master getType]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    dict incr counts [unit_of [$inst getName]]
  }
}
set region [expr {$core_area - $lane_area}]
puts [format "\nplaced: %d cells, %.0f um2 of cells, %.0f um2 of SRAM, core %.0f um2 less %.0f um2 of lanes, utilization %.1f%%, SLVT %.1f%% of cells" \
  $cells $cell_area $sram_area $core_area $lane_area [expr {100 * ($cell_area + $sram_area) / $region}] \
  [expr {100.0 * $slvt / $cells}]]
puts "\ncells by unit"
foreach unit [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d" $unit [dict get $counts $unit]]
}
