source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_REPORT_ODB)
set tag $::env(TOP_REPORT_TAG)
set mode [lindex [split [file rootname [file tail $::env(TOP_REPORT_SDC)]] _] end]

# extraction, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/$tag.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The SDC picks its reference pins from the clock arrivals as it is read, so
# it comes after the parasitics. With SCAN_EN_FREE unset, scan_en is held by
# case analysis in func, as in sign-off.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_REPORT_SDC)

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# worst, total and count of failing endpoints
puts "\n$tag, $mode"
set failing {}
foreach corner $::env(CORNERS) {
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    set total 0.0
    set count 0
    foreach end $ends {
      if {[$end slack] < 0} {
        set total [expr {$total + [$end slack]}]
        incr count
        lappend failing [list $corner $delay [ps [$end slack]] [get_full_name [$end pin]]]
      }
    }
    lappend figures [ps [[lindex $ends 0] slack]] [ps $total] $count
  }
  puts [format "  %-5s setup worst %7.1f ps  total %8.1f ps  (%d)   hold worst %7.1f ps  total %8.1f ps  (%d)" \
    $corner {*}$figures]
}

puts "\nfailing endpoints"
foreach item $failing {
  lassign $item corner delay slack pin
  puts [format "  %-5s %-3s %7.1f ps  %s" $corner $delay $slack $pin]
}
