source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# the frozen top, timed with the lane views that LANE_VIEWS names
set start $::env(ECO_TOP_START)
set stage [file rootname [file tail $start]]
read_db $start
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst {paths} {
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [lindex [lsort -real [lmap path $paths {sta::time_sta_ui [$path slack]}]] 0]]
}

puts "\ntop with the lane views of $::env(LANE_VIEWS), $stage"
foreach corner {slow fast} {
  puts [format "  %-5s setup worst %8s ps   hold worst %8s ps" $corner \
    [worst [find_timing_paths -path_delay max -scenes $corner -group_path_count 1]] \
    [worst [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]]]
}

# the lane register bus, whose write data bit 2 only the ECO lane reads
set bus [get_pins -quiet -of_objects [get_cells u_lane*] -filter "name =~ reg_req_*"]
foreach corner {slow fast} {
  puts [format "  %-5s into the lanes' reg_req_*: setup %8s ps   hold %8s ps" $corner \
    [worst [find_timing_paths -to $bus -path_delay max -scenes $corner -group_path_count 400]] \
    [worst [find_timing_paths -to $bus -path_delay min -scenes $corner -group_path_count 400]]]
}
set data [get_pins -quiet -of_objects [get_cells u_lane*] -filter "name == reg_req_wdata\[2\]"]
puts "\ninto reg_req_wdata\[2\] of the lanes"
report_checks -to $data -path_delay min_max -scenes {slow fast} -digits 1 -format end
