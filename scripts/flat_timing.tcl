# sta -exit scripts/flat_timing.tcl, one mode and one corner a session;
# exits 1 on any miss
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

foreach name {FLAT_MODE FLAT_CORNER TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF} {
  if {![file isfile $::env($name)]} {
    puts "FAIL: $name names no file ($::env($name))"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  puts "FAIL: mode $mode or corner $corner unknown"
  exit 1
}
sta::set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner

# both levels, the lane linked as a module and never as a Liberty macro
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zfp_top
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    puts "FAIL: $lane is not a hierarchical instance of the lane netlist"
    exit 1
  }
}

read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL: report_parasitic_annotation printed nothing readable"
  exit 1
}

# A driver without parasitics is harmless only when nothing loads its net.
# The search stops at 20 such drivers.
set loaded {}
set first [string first "\n" $annotation]
set listed [string range $annotation $first [string first "Found" $annotation $first]-1]
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
    if {[llength $loaded] >= 20} {
      break
    }
  }
}

# The ideal clocks serve runs on placed databases, which have no tree yet.
if {![info exists ::env(FLAT_IDEAL_CLOCKS)]} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. constraints zfp_top_$mode.sdc]
if {![info exists ::env(FLAT_IDEAL_CLOCKS)]} {
  set_propagated_clock [all_clocks]
}

# The top's SDC times each lane as a macro, so the lane's own derate of its
# typical-only SRAMs is added here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# start and end sets of each level
set top_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "zfp_lane"} {
    lappend top_cells $cell
  }
}
set top_from [concat $top_cells [all_inputs -no_clocks]]
set top_to [concat $top_cells [all_outputs]]
foreach lane $lanes {
  set lane_cells($lane) [get_cells $lane/*]
}

# Path ends live only until the next search, so each is read at once.
proc worst_path {from to delay} {
  set worst {}
  foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  return $worst
}

# A slow top cell in front of lane 0, in memory: the last top cell on the
# worst setup path into u_lane0 is derated until that path misses by half a
# core period, which the top-to-lane section must report.
if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  if {$::env(FLAT_FAULT) ne "top_to_lane"} {
    puts "FAIL: fault $::env(FLAT_FAULT) unknown"
    exit 1
  }
  set end [lindex [find_timing_paths -from $top_from -to $lane_cells(u_lane0) -path_delay max] 0]
  set points [expr {$end eq "" ? {} : [get_property $end points]}]
  set entry [lsearch -glob [lmap point $points {get_full_name [get_property $point pin]}] u_lane0/*]
  set driver [expr {$entry > 0 ? [get_property [lindex $points $entry-1] pin] : ""}]
  if {$driver eq "" || [get_cells -quiet -of_objects $driver] eq ""} {
    puts "FAIL: fault: no top cell drives the worst path into u_lane0"
    exit 1
  }
  set cell [get_cells -of_objects $driver]
  set delay [expr {$entry > 1 ? [get_property [lindex $points $entry-1] arrival] -
                   [get_property [lindex $points $entry-2] arrival] : 0}]
  set period [get_property [get_clocks core_clk] period]
  set factor [expr {$delay > 1 ? 1 + ([get_property $end slack] + $period / 2) / $delay : 50}]
  set_timing_derate -late -cell_delay $factor $cell
  puts [format "fault: %s (%s) derated %.1f-fold late" [get_full_name $cell] [get_property $cell ref_name] $factor]
}

# Each section keeps the worst path over its pairs of start and end sets.
set sections {}
lappend sections "inside the top" [list [list $top_from $top_to]]
set pairs {}
foreach lane $lanes {
  lappend pairs [list $lane_cells($lane) $lane_cells($lane)]
}
lappend sections "inside lanes" $pairs
set all_lane_cells [concat {*}[lmap lane $lanes {set lane_cells($lane)}]]
lappend sections "top to lane" [list [list $top_from $all_lane_cells]]
lappend sections "lane to top" [list [list $all_lane_cells $top_to]]
set pairs {}
foreach lane $lanes {
  set others [concat {*}[lmap other $lanes {expr {$other eq $lane ? {} : $lane_cells($other)}}]]
  lappend pairs [list $lane_cells($lane) $others]
}
lappend sections "lane to lane" $pairs

set summary {}
set details {}
foreach {section pairs} $sections {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach pair $pairs {
      set path [worst_path {*}$pair $delay]
      if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
        set worst $path
      }
    }
    if {![llength $worst]} {
      fail "$section: no $check path in mode $mode at $corner"
      lappend summary [format "%-15s %-6s %13s" $section $check "no path"]
      continue
    }
    lassign $worst slack start end
    lappend summary [format "%-15s %-6s %10.1f ps  %s -> %s" $section $check $slack \
      [get_full_name $start] [get_full_name $end]]
    lappend details $section $check $delay $start $end
    if {$slack < 0} {
      fail [format "%s: %s slack %.1f ps in mode %s at %s" $section $check $slack $mode $corner]
    }
  }
}

foreach {section check delay start end} $details {
  puts "\n$section, worst $check path"
  report_checks -through $start -to $end -path_delay $delay -format full_clock_expanded -fields {fanout cap slew}
}

puts "\nflat timing, mode $mode, corner $corner[expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] ? ", ideal clocks" : ""}]"
puts "netlists: $::env(TOP_NETLIST), $::env(LANE_NETLIST)"
puts "parasitics: $::env(TOP_SPEF), $::env(LANE_SPEF) for each lane, $unannotated drivers unannotated\
  ([llength $loaded][expr {[llength $loaded] >= 20 ? " or more" : ""}] of them loaded), $partial partly annotated"
if {[llength $loaded]} {
  fail "loaded drivers have no parasitics, first [lindex $loaded 0]"
}
if {$partial} {
  fail "$partial drivers are partly annotated"
}
puts [format "%-15s %-6s %13s  %s" section check slack "worst path"]
foreach line $summary {
  puts $line
}
if {$failures} {
  puts "FLAT TIMING FAIL: $failures misses"
  exit 1
}
puts "FLAT TIMING PASS"
