source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] floorplan.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(LANE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $stage] || [string match 5_[23]* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(lane)"}]
}

# slack at both corners
puts "\nsetup and hold"
foreach corner $::env(CORNERS) {
  puts [format "  %-5s setup worst %8.1f ps  total %10.1f ps   hold worst %7.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# insertion and skew at the registers, the SRAMs included
if {$stage ne "3_place"} {
  puts "\nclock tree"
  set latencies [dict get [clock_arrival::latencies] core_clk]
  foreach corner $::env(CORNERS) {
    set values {}
    dict for {pin corners} $latencies {
      if {[dict exists $corners $corner]} {
        lappend values [dict get $corners $corner]
      }
    }
    set mean [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-5s %d sinks  insertion min %.1f  mean %.1f  max %.1f ps  skew %.1f ps" $corner [llength $values] \
      [expr {1e12 * [tcl::mathfunc::min {*}$values]}] $mean [expr {1e12 * [tcl::mathfunc::max {*}$values]}] \
      [expr {1e12 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]]
  }
  dict for {pin corners} $latencies {
    if {[string match *u_sram/* [get_full_name $pin]]} {
      puts [format "  %s  slow %.1f ps" [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]]
    }
  }
}

# the worst endpoints, with the units they cross and their depth
puts "\nworst setup paths at slow"
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set path [$end path]
  set units {}
  set levels 0
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    incr levels
    set unit [unit_of [get_full_name [$pin instance]]]
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  puts [format "  %7.1f ps  %3d cells  %-44s -> %-44s  %s" [get_property $end slack] $levels \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]] [join $units " > "]]
}
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 -group_path_count 2

# pivot register through the reciprocal square root's first stage
set pivots [get_cells $lane::pivot_registers]
set first [get_cells $lane::first_stage_registers]
set pivot_slack [lindex [lsort -real [lmap end \
  [find_timing_paths -from $pivots -to $first -path_delay max -scenes slow -group_path_count 100] \
  {get_property $end slack}]] 0]
puts [format "\npivot to rsqrt first stage: worst setup slack %.1f ps at slow" $pivot_slack]
report_checks -from $pivots -to $first -path_delay max -scenes slow -digits 1

# utilization and cells by unit
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[netlist::microns [$core dx]] * [netlist::microns [$core dy]]}]
set counts [dict create]
set areas [dict create]
set slvt 0
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [netlist::area [list $inst]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {WELLTAP|ENDCAP} [$master getType]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set unit [unit_of [$inst getName]]
  dict incr counts $unit
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}
puts [format "\ncells: %d, %.0f um2 of cells, %.0f um2 of SRAM, core %.0f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts "\ncells by unit"
foreach unit [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d cells  %8.1f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
}

# picture source
write_def $::env(RESULTS_DIR)/$stage.def
