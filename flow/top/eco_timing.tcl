source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set started [clock seconds]

read_db $::env(RESULTS_DIR)/5_route_base.odb
set block [ord::get_db_block]

# extraction ahead of the SDC, as in report_route.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/5_route_base.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]

set setup_ends {}
set hold_ends {}
set file [open $::env(TOP_ECO_ENDPOINTS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line kind name
  lappend ${kind}_ends $name
}
close $file

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc worst_slack {pins delay} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner] {
      if {$worst eq "" || [$path slack] < $worst} {
        set worst [$path slack]
      }
    }
  }
  return $worst
}

proc worst_hold_through {pin} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -through $pin -path_delay min -corner $corner] {
      if {$worst eq "" || [$path slack] < $worst} {
        set worst [$path slack]
      }
    }
  }
  return $worst
}

proc report_endpoints {tag} {
  puts "\nECO endpoints, $tag"
  foreach name [concat $::setup_ends $::hold_ends] {
    set delay [expr {$name in $::setup_ends ? "max" : "min"}]
    set line [format "  %-3s %-52s" $delay $name]
    foreach corner $::env(CORNERS) {
      set paths [find_timing_paths -to [get_pins $name] -path_delay $delay -corner $corner]
      append line [format "  %-5s %7s ps" $corner [expr {[llength $paths] ? [ps [[lindex $paths 0] slack]] : "-"}]]
    }
    puts $line
  }
}

report_endpoints "routed"

# routing follows the edits
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# setup by sizing
# The path is mostly hold buffers, so LVT cells on it go to their SLVT twin
# from the endpoint back, as long as every hold path through the cell keeps
# its margin. The twins share the footprint and pins, so wires stay.
set swapped {}
foreach name $setup_ends {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0]
  set pins [[$path path] pins]
  if {[get_full_name [lindex $pins 0]] eq $name} {
    set pins [lreverse $pins]
  }
  set start [[lindex $pins 0] instance]
  set drivers {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[$pin is_driver] && $inst ne "NULL" && $inst ne $start && $inst ni $drivers} {
      lappend drivers $inst
    }
  }
  foreach inst [lreverse $drivers] {
    if {[worst_slack [get_pins $name] max] >= $setup_margin} {
      break
    }
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin] || [get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    if {[worst_hold_through $output] < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend swapped [get_full_name $inst]
  }
  utl::info FLW 970 "eco: setup [ps [worst_slack [get_pins $name] max]] ps at $name"
}
utl::info FLW 971 "eco: [llength $swapped] cells swapped to SLVT: $swapped"

# hold by delay cells at the failing pins
# insert_buffer crashes without -buffer_name and -net_name, and appends a
# number to both.
set added {}
set touched {}
foreach name $hold_ends {
  set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  set box [$load getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set step 0} {$step < 8} {incr step} {
    set slack [worst_slack [get_pins $name] min]
    if {$slack eq "" || $slack >= $hold_margin} {
      break
    }
    set need [expr {($hold_margin - $slack) * 1e12}]
    if {$need > 30} {
      set cell HB4xp67_ASAP7_75t_L
    } elseif {$need > 15} {
      set cell HB2xp67_ASAP7_75t_L
    } else {
      set cell HB1xp67_ASAP7_75t_L
    }
    set old_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name eco_hold_ -net_name eco_hold_net_
    set new_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set inst [[$new_net getFirstOutput] getInst]
    lappend added $inst
    lappend touched $old_net $new_net
    utl::info FLW 972 "eco: hold [ps $slack] ps at $name, [$inst getName] ($cell) added"
  }
  utl::info FLW 973 "eco: hold [ps [worst_slack [get_pins $name] min]] ps at $name"
}
global_connect

# legalize the new cells only
set frozen {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lappend frozen $inst [$inst getLocation] [$inst getOrient]
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set moved 0
foreach {inst location orient} $frozen {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
check_placement -verbose
utl::info FLW 974 "eco: [llength $added] cells added, $moved unchanged cells moved"

# timing of the edits, with the new nets unextracted
report_endpoints "edited"

# rewire
# The detailed router routes every net from its guide, wire or not, and the
# old wires then stand in its way. With only the touched nets' wires removed
# it counted 239,000 violations at 30% of its first pass, against 1,053 in the
# routed top's own first pass. Every signal wire is removed instead, and the
# guides of the incremental global route are kept.
set touched [lsort -unique $touched]
utl::info FLW 975 "eco: [llength $touched] nets with changed pins"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 976 "eco: wires of $removed nets removed"

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_route_eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [read [open $::env(REPORTS_DIR)/5_route_eco_drc.rpt]]]
}
utl::info FLW 977 "eco: $violations routing violations after detailed route"
if {![design_is_routed]} {
  error "eco: unrouted nets after detailed route"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 978 [format "eco: %d cells added, %d swapped, %d nets with changed pins, %.1f minutes" \
  [llength $added] [llength $swapped] [llength $touched] [expr {([clock seconds] - $started) / 60.0}]]
