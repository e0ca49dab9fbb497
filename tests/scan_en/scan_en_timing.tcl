# scan_en timed in a mode: every scan flop SE pin, every clock gate test
# enable and every hardened lane's scan_en pin that scan_en drives must end
# a timed path from the scan_en port, for setup and for hold, with the
# mode's SDC read as sign-off reads it. Prints the count, the worst setup and
# hold slack at each loaded corner, and "scan_en_timing: PASS" or FAIL
# (exit status 1). A missing database, SDC or pin, an unread SDC or a
# crash fails too.
#   SCAN_EN_DB    the database (placed, tree or final)
#   SCAN_EN_SDC   the mode's SDC
#   SCAN_EN_MODE  the mode's name, for the report
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "scan_en_timing: $::env(SCAN_EN_MODE): FAIL: $message"
  exit 1
}

if {[catch {
  read_db $::env(SCAN_EN_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set stage [file rootname [file tail $::env(SCAN_EN_DB)]]
  if {[string match 3_* $stage] || [string match 4_* $stage]} {
    estimate_parasitics -placement
  } elseif {[string match 5_1* $stage]} {
    estimate_parasitics -global_routing
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(SCAN_EN_DB)]_scan_en.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    file delete $spef
  }
  unset -nocomplain ::env(SCAN_EN_FREE) ::env(LANE_TIMING_VIEW) ::env(TOP_TIMING_VIEW)
  if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SCAN_EN_SDC)
} message]} {
  fail "could not load: $message"
}

# the pins that scan_en drives, through buffers and inverters only
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  fail "no scan_en port"
}
set targets {}
set frontier [list [$port getNet]]
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        lappend targets "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set frontier $next
}
if {![llength $targets]} {
  fail "scan_en drives no pin"
}

set timed 0
set untimed {}
foreach name $targets {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend untimed "$name (not in the timer)"
    continue
  }
  set ok 1
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay]
    if {![llength $paths]} {
      set ok 0
    }
  }
  if {$ok} {
    incr timed
  } else {
    lappend untimed $name
  }
}

puts "scan_en_timing: $::env(SCAN_EN_MODE): $timed of [llength $targets] pins driven by scan_en end timed setup and hold paths from it"
foreach name $::env(CORNERS) {
  foreach delay {max min} {
    set worst [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $name]
    if {[llength $worst]} {
      set path [lindex $worst 0]
      puts [format "scan_en_timing: $::env(SCAN_EN_MODE): %s %s worst %.1f ps at %s" $name \
        [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
}
if {[llength $untimed]} {
  puts "scan_en_timing: $::env(SCAN_EN_MODE): untimed, first 10: [lrange $untimed 0 9]"
  fail "[llength $untimed] pins driven by scan_en end no timed setup and hold path from it"
}
puts "scan_en_timing: $::env(SCAN_EN_MODE): PASS"
