set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE func]
set database [setting CLOCK_DB]
set netlist [setting CLOCK_NETLIST]
set spef [setting CLOCK_SPEF]
set ideal [expr {[setting CLOCK_IDEAL 0] ne "0"}]
set fault [setting CLOCK_FAULT]
if {$level ni {lane top} || $corner ni {slow fast} || $mode ni {func shift}} {
  puts "FAIL: level '$level', corner '$corner' or mode '$mode' unknown"
  exit 1
}
if {$fault ni {"" insertion}} {
  puts "FAIL: fault '$fault' unknown"
  exit 1
}
if {($database eq "") == ($netlist eq "")} {
  puts "FAIL: name either CLOCK_DB or CLOCK_NETLIST"
  exit 1
}
if {$netlist ne "" && $spef eq ""} {
  puts "FAIL: a netlist needs CLOCK_SPEF"
  exit 1
}
if {$database ne "" && [info commands ::ord::get_db] eq ""} {
  puts "FAIL: CLOCK_DB needs openroad"
  exit 1
}
set inputs [list $database $netlist $spef]
if {$level eq "top"} {
  set lane_view [file join [setting LANE_VIEWS build/lane/views] zfp_lane_$corner.lib]
  lappend inputs $lane_view
}
foreach path $inputs {
  if {$path ne "" && ![file isfile $path]} {
    puts "FAIL: no file $path"
    exit 1
  }
}
if {[setting FLOW_HOME] eq ""} {
  puts "FAIL: FLOW_HOME is not set"
  exit 1
}
sta::set_thread_count [setting CHECK_THREADS 2]

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
if {$level eq "top"} {
  read_liberty $lane_view
}

# design and parasitics
if {$database ne ""} {
  read_db $database
} else {
  read_verilog $netlist
  link_design zfp_$level
}
if {![llength [get_cells -quiet *]]} {
  puts "FAIL: nothing linked"
  exit 1
}
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. constraints zfp_${level}_$mode.sdc]
if {$ideal} {
  set clocking "ideal clocks, so the figures are the delays of the clock nets as they stand"
} else {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks"
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated after placement, clock wires as M5"
}

# 300 ps more from the clock's source to every register, in memory, which
# the lane's limit must catch
if {$fault eq "insertion"} {
  set_clock_latency -source 300 [get_clocks core_clk]
  puts "fault: core_clk 300 ps late at every register"
}

# Arrivals are read only after a full timing update, because this OpenSTA
# crashes on a pin's arrival property before one.
sta::find_timing 1

proc number {value} {
  return [string is double -strict $value]
}

# The early and late arrivals differ by the derates, so their midpoint is
# taken as the pin's insertion.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![number $early] || ![number $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc driven_by_tree {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[regexp {^(BUF|INV|HB|CKINV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high]
}

# The lane's view carries its own tree as the clock pin's shortest and
# longest path. It is read from the file, since OpenSTA gives no query for
# these arcs.
proc view_tree {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [regexp -inline -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text]
  if {![llength $start]} {
    return {}
  }
  set body [string range $text [lindex $start 0 1] end]
  set next [regexp -inline -indices {\n\s*pin\s*\(} $body]
  if {[llength $next]} {
    set body [string range $body 0 [lindex $next 0 0]]
  }
  set found {}
  foreach kind {min max} {
    set at [string first ${kind}_clock_tree_path $body]
    if {$at < 0 || ![regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} [string range $body $at end] -> value]} {
      return {}
    }
    lappend found $value
  }
  return $found
}

if {$level eq "top"} {
  set lane_tree [view_tree $lane_view]
  if {![llength $lane_tree]} {
    fail "$lane_view has no clock tree paths on core_clk"
    set lane_tree {0 0}
  }
  lassign $lane_tree lane_early lane_late
}

puts "clock tree of zfp_$level, mode $mode, corner $corner, $clocking"
puts "design: [expr {$database ne "" ? $database : $netlist}]"
puts "parasitics: $parasitics"
if {$level eq "top"} {
  puts [format "lane view: %s, own insertion %.1f to %.1f ps" $lane_view $lane_early $lane_late]
}

set lane_cells [get_cells -quiet -filter "ref_name == zfp_lane" *]
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *]
set unclocked {}
foreach pin [get_pins -quiet -of_objects [concat $lane_cells $sram_cells] -filter "direction == input"] {
  if {[get_property $pin is_clock] && ![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] macro clock pins see no clock, first [lindex $unclocked 0]"
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  # The SRAMs' write clocks launch nothing, so all_registers leaves them out.
  foreach pin [get_pins -quiet -of_objects [concat $lane_cells $sram_cells] -filter "direction == input"] {
    if {[get_property $pin is_clock] && $name in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }

  # Each lane pin stands for the lane's registers, from its view's shortest
  # to its longest path after the pin.
  set srams {}
  set lanes {}
  set mean_values {}
  set range_values {}
  set buffered 0
  set unreached 0
  dict for {pin_name pin} $sinks {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref]} {
      continue
    }
    set value [insertion $pin]
    if {$value eq ""} {
      incr unreached
      continue
    }
    incr buffered [driven_by_tree $pin]
    if {[string match fake* $ref]} {
      lappend srams [list $pin_name $value]
    } elseif {$ref eq "zfp_lane"} {
      lappend lanes [list $pin_name $value]
      lappend mean_values [expr {$value + ($lane_early + $lane_late) / 2.0}]
      lappend range_values [expr {$value + $lane_early}] [expr {$value + $lane_late}]
    } else {
      lappend mean_values $value
      lappend range_values $value
    }
  }

  set figures [statistics $mean_values]
  if {![llength $figures]} {
    fail "$name reaches no register"
    continue
  }
  lassign $figures count - mean -
  set low [tcl::mathfunc::min {*}$range_values]
  set high [tcl::mathfunc::max {*}$range_values]
  set sram_figures [statistics [lmap sram $srams {lindex $sram 1}]]
  set sram_low [expr {[llength $sram_figures] ? [lindex $sram_figures 1] : 0}]
  set sram_high [expr {[llength $sram_figures] ? [lindex $sram_figures 3] : 0}]

  puts [format "%s: %d register sinks%s, insertion min %.1f  mean %.1f  max %.1f ps, skew %.1f ps" $name $count \
    [expr {[llength $lanes] ? " ([llength $lanes] of them lane pins)" : ""}] $low $mean $high [expr {$high - $low}]]
  foreach entry $lanes {
    lassign $entry pin value
    puts [format "  %-24s pin %.1f ps, lane registers %.1f to %.1f ps" $pin $value \
      [expr {$value + $lane_early}] [expr {$value + $lane_late}]]
  }
  if {[llength $srams]} {
    puts [format "  %d SRAM clock pins, insertion %.1f to %.1f ps" [llength $srams] $sram_low $sram_high]
    foreach entry [lsort -index 0 $srams] {
      puts [format "    %-56s %.1f ps" {*}$entry]
    }
  }
  if {$unreached} {
    fail "$unreached clock pins of $name have no arrival"
  }
  set tree [expr {$buffered > 0}]
  if {!$ideal && !$tree} {
    fail "no clock buffer drives a register of $name, so the database has no tree"
  }
  puts [format "CLOCK %s registers %d lanes %d min %.3f mean %.3f max %.3f skew %.3f srams %d sram_min %.3f sram_max %.3f tree %d propagated %d" \
    $name $count [llength $lanes] $low $mean $high [expr {$high - $low}] [llength $srams] $sram_low $sram_high \
    $tree [expr {!$ideal}]]
}

if {$failures} {
  puts "CLOCK TREE FAIL: $failures"
  exit 1
}
puts "CLOCK TREE MEASURED"
