# Timing ECO on a routed database, one mode a session.
#
# Inputs (environment):
#   ECO_IN      routed database to start from
#   ECO_OUT     database to write
#   ECO_SDC     the mode's SDC, read as sign-off reads it (SCAN_EN_FREE unset)
#   ECO_ROUTE   1: route every signal net again and fill; 0: leave the new
#               cells unrouted for a later session of another mode;
#               incremental: keep the wires of untouched nets, route the
#               nets of new and resized cells (their guides come from the
#               edit sessions, whose global router watches the edits), and
#               fill
#   ECO_LOG     endpoint table of this session, before and after the edits
#   ECO_EDITED  file of the cells added or resized, appended by each session
#               of a round and read by the one that routes incrementally
#   ECO_EDIT    0: no edits (a session that only routes, see ECO_EDITED)
#   ECO_REROUTE_FILE  file of pins (inst/pin, one a line, as the router
#               names them) whose nets an incremental route routes again
#               from scratch as well
#   HOLD_SLACK_MARGIN, SETUP_SLACK_MARGIN (ps): what a repaired endpoint keeps
#   ECO_SPEF    parasitics to time with: a file read for every corner, or
#               sign-off's parasitics folder (SS.spef, FF.spef, TT.spef for
#               the corners slow, fast, typical); without it the wires are extracted
#               with the flow's RCX rules
#   ECO_SWAP_ONLY  1: the only edits are LVT cells swapped to their SLVT
#               twins for setup, which keep the footprint and the pins, so
#               no cell moves and no wire changes; fillers stay, and the
#               database is written with its wires (ECO_ROUTE must be 0)
#   ECO_PRE_EDIT_TCL  the level's own edits, sourced ahead of the repairs
#   ECO_KEEP_GUIDES  1: an incremental route leaves the guides of the nets
#               that keep their wires
#   ECO_SETUP_ROUNDS  rounds of the setup swaps over the failing endpoints
#               (default 1): each round takes an endpoint's worst path anew
#
# Timing is taken at the flow's corners (SS and FF) on parasitics extracted
# with the flow's RCX rules. Endpoints are found, not listed: every endpoint
# under the margin at either corner. The edits:
#   * slew and capacitance by repair_design, then a buffer beside the
#     driver of each net that still has a pin over its slew limit
#   * clock slew at TT, with ECO_CLOCK_SLEW=1 and that corner loaded, by a
#     clock buffer at the middle of the loads of each clock net over the
#     limit (off by default, see below)
#   * setup by moving LVT cells on the worst path to their SLVT twins, from
#     the endpoint back; a swap that leaves a hold path through the cell
#     under the hold margin is undone
#   * hold by delay cells at the endpoint's pin, until it keeps the margin
#     at both corners; a delay cell that leaves the endpoint's setup under
#     the setup margin is taken out again
# Unchanged cells keep their places: only new and resized cells are
# legalized. With ECO_ROUTE=1 every signal wire is removed and the whole
# database is routed again from a fresh global route (the first way, when the
# router was thought to route every net from its guide). With
# ECO_ROUTE=incremental only the nets of new and resized cells lose their
# wires, and every other net loses its guide: the detailed router keeps the
# wires it is given (a plain detailed_route on the routed lane of run D kept
# 728 of its 731 violations in its first pass, runs/lane_route.rst). No
# session here extracts the database that it writes, see routed_eco.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] routed_eco.tcl]
set_thread_count $::env(NUM_CORES)
set started [clock seconds]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set mode [lindex [split [file rootname [file tail $::env(ECO_SDC)]] _] end]
set log [open $::env(ECO_LOG) w]
proc note {text} {
  puts $::log $text
  flush $::log
  puts $text
}
note "timing ECO, mode $mode, from [file tail $::env(ECO_IN)]"

# The SDC takes its reference pins from the clock arrivals it sees, so the
# parasitics come first.
set swap_only [expr {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)}]
if {$swap_only && $::env(ECO_ROUTE) ne "0"} {
  error "eco: ECO_SWAP_ONLY=1 changes no wire and needs ECO_ROUTE=0"
}
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  # sign-off's own extraction (its via resistances): the flow's RCX rules
  # read setup 106 ps better on the routed lane than sign-off did
  if {![file exists $::env(ECO_SPEF)]} {
    error "eco: no parasitics file $::env(ECO_SPEF)"
  }
  set spef $::env(ECO_SPEF)
  note "parasitics from [file normalize $spef]"
} else {
  set spef [file rootname $::env(ECO_OUT)]_$mode.spef
  extract_apart $::env(ECO_IN) $spef
  note "parasitics extracted from [file tail $::env(ECO_IN)] in a session of their own"
}
# a folder of sign-off's parasitics gives each corner its own extraction
# (max RC at SS, min RC at FF); one file serves every corner
set corner_spef {slow SS.spef fast FF.spef typical TT.spef}
foreach corner $::env(CORNERS) {
  if {[file isdirectory $spef]} {
    read_spef -corner $corner [file join $spef [dict get $corner_spef $corner]]
  } else {
    read_spef -corner $corner $spef
  }
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set setup_margin [expr {([info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0) * 1e-12}]
set slow [lindex $::env(CORNERS) 0]

proc ps {seconds} {
  if {$seconds eq ""} {
    return "-"
  }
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

proc worst_through {pin delay} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -through $pin -path_delay $delay -corner $corner] {
      if {$worst eq "" || [$path slack] < $worst} {
        set worst [$path slack]
      }
    }
  }
  return $worst
}

# endpoints under a margin at any corner, as pin names
proc failing_endpoints {delay margin} {
  set names {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

proc summary {tag} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set count 0
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        incr count
        if {$worst eq "" || [$path slack] < $worst} {
          set worst [$path slack]
        }
      }
      note [format "%-8s %-5s %-4s worst %8s ps, %d endpoints below zero" $tag $corner $delay [ps $worst] $count]
    }
  }
}

summary routed

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# cells added or resized by the earlier sessions of this round
set earlier [dict create]
if {[info exists ::env(ECO_EDITED)] && [file exists $::env(ECO_EDITED)]} {
  set stream [open $::env(ECO_EDITED)]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
      dict set earlier $name 1
    }
  }
  close $stream
}

set incremental [expr {$::env(ECO_ROUTE) eq "incremental"}]
# ECO_EDIT=0: no edits, for a session that only routes the cells that the
# earlier sessions of the round added (ECO_ROUTE=incremental)
set edit [expr {![info exists ::env(ECO_EDIT)] || $::env(ECO_EDIT)}]
# A session that edits a routed database lets the global router watch
# (global_route -start_incremental before the edits, -end_incremental after
# legalization): it routes the nets that change, and their guides are stored
# with the database, so that the session that routes finds a guide on every
# net. grt::have_routes reads false once a net lacks one.
set routes [grt::have_routes]
note "global route stored with the database: [expr {$routes ? "yes" : "no"}]"
set watch [expr {$edit && $routes && !$swap_only}]
if {$incremental && !$routes} {
  error "eco: ECO_ROUTE=incremental needs a global route on every net of [file tail $::env(ECO_IN)]"
}
# the flow's global route settings (layers, adjustments) for the router
proc global_route_settings {} {
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  } else {
    source $::env(FASTROUTE_TCL)
  }
}
if {$watch} {
  global_route_settings
  global_route -start_incremental
}

if {!$swap_only} {
  remove_fillers
}

set slew_buffers 0
set clock_buffers 0
set swapped {}
set added 0
set ::eco_rewired {}
if {$edit} {
if {!$swap_only} {

# the level's own edits ahead of the repairs; they list the cells whose pins
# they connect anew in ::eco_rewired
if {[info exists ::env(ECO_PRE_EDIT_TCL)] && $::env(ECO_PRE_EDIT_TCL) ne ""} {
  source $::env(ECO_PRE_EDIT_TCL)
  note "[llength $::eco_rewired] cells connected anew by [file tail $::env(ECO_PRE_EDIT_TCL)]: $::eco_rewired"
}

# slew and capacitance
repair_design -verbose

# Slew that repair_design leaves: on routed parasitics it found violations
# on the top's register inputs and made no change. Each net with a pin over
# its limit gets a buffer beside its driver, which then drives the wire.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
for {set round 0} {$round < 2} {incr round} {
  set nets {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set nets [lsort -unique $nets]
  note "slew round $round: [llength $nets] nets with a pin over its limit"
  if {![llength $nets]} {
    break
  }
  foreach name $nets {
    # the timer gives bus names plain, the database escapes the brackets of
    # a name that is not a bus bit
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
      set db_net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
      note "slew $name: a port or not a signal net, left"
      continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      note "slew $name: driven by a block, left"
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_ -net_name eco_slew_net_
    incr slew_buffers
  }
}
set left [slew_violators]
note "$slew_buffers slew buffers added, [llength $left] pins still over their slew limit (edited nets keep their old parasitics until routed): [lrange $left 0 19]"

# Clock slew at TT, where sign-off holds clock pins to the specification's
# 60 ps (ECO_CLOCK_SLEW_PS), with ECO_CLOCK_SLEW=1 and the typical corner
# loaded. A leaf buffer placed far from its registers drove them over a long
# wire (38 um, 88.5 ps on the earlier routed top): each clock net with a load
# over the limit gets a clock buffer at the middle of its loads.
# It is off by default. Tried on the earlier routed top, it put buffers on 26
# clock nets, and the edited clock nets, timed on their old extracted
# parasitics until routed again, then read up to -159 ps of hold at SS on
# 492 endpoints, against 6 before: the later setup and hold edits would then
# chase figures that routing does not give.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes [get_scenes typical] $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {- value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
proc clock_slew_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne "" && [typical_slew $pin] > $limit} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) && "typical" in $::env(CORNERS)} {
  set_propagated_clock [all_clocks]
  set limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 60}]
  set nets [clock_slew_nets [expr {$limit - 5}]]
  note "clock slew: [llength $nets] clock nets with a load over [expr {$limit - 5}] ps at TT"
  foreach net $nets {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
    set x [ord::dbu_to_microns [expr {$xs / $count}]]
    set y [ord::dbu_to_microns [expr {$ys / $count}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_clock_ -net_name eco_clock_net_
    incr clock_buffers
    note "clock slew [$net getName]: buffer at ($x, $y) for $count loads"
  }
  set left [clock_slew_nets $limit]
  note "$clock_buffers clock buffers added, [llength $left] clock nets still over $limit ps at TT (edited nets keep their old parasitics until routed)"
}
}

set setup_ends [failing_endpoints max $setup_margin]
set hold_ends [failing_endpoints min $hold_margin]
note "[llength $setup_ends] setup and [llength $hold_ends] hold endpoints under the margins"

# setup by SLVT twins; a later round takes each endpoint's worst path anew,
# since after the swaps another path to it may be the worst
set rounds [expr {[info exists ::env(ECO_SETUP_ROUNDS)] ? $::env(ECO_SETUP_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
if {$round > 1} {
  set setup_ends [failing_endpoints max $setup_margin]
  note "setup round $round: [llength $setup_ends] endpoints under the margin"
  if {[llength $setup_ends] == 0} {
    break
  }
}
foreach name $setup_ends {
  set before [worst_slack [get_pins $name] max]
  if {$before eq "" || $before >= $setup_margin} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner $slow] 0]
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
    set hold [worst_through $output min]
    if {$hold ne "" && $hold < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend swapped [get_full_name $inst]
  }
  note "setup $name: [ps $before] -> [ps [worst_slack [get_pins $name] max]] ps"
}
}
note "[llength $swapped] cells swapped to SLVT"

# hold by delay cells at the endpoint's pin
# insert_buffer needs -buffer_name and -net_name, and appends a number.
if {$swap_only} {
  note "hold: no delay cells in a swap-only round ([llength $hold_ends] endpoints under the margin)"
  set hold_ends {}
}
foreach name $hold_ends {
  set before [worst_slack [get_pins $name] min]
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
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    set old_net [$db_pin getNet]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name eco_hold_ -net_name eco_hold_net_
    set new_net [$db_pin getNet]
    set inst [[$new_net getFirstOutput] getInst]
    set setup [worst_slack [get_pins $name] max]
    if {$setup ne "" && $setup < $setup_margin} {
      # taken out again: the endpoint would miss setup
      $db_pin disconnect
      $db_pin connect $old_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
      note "hold $name: a delay cell would leave setup at [ps $setup] ps, none added"
      break
    }
    incr added
  }
  note "hold $name: [ps $before] -> [ps [worst_slack [get_pins $name] min]] ps"
}
note "$added delay cells added"
}
global_connect

# legalize the new and resized cells only
set frozen {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lappend frozen $inst [$inst getLocation] [$inst getOrient]
  $inst setPlacementStatus LOCKED
}
if {$swap_only} {
  # twins share the footprint: nothing to legalize, and the fillers stay
  foreach {inst location orient} $frozen {
    $inst setPlacementStatus PLACED
  }
  set frozen {}
  foreach name $swapped {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [sta::sta_to_db_inst [get_cells $name]]
    }
    set twin [[$inst getMaster] getName]
    regsub {_ASAP7_75t_SL$} $twin _ASAP7_75t_L master
    set old [[ord::get_db] findMaster $master]
    if {$old eq "NULL" || [$old getWidth] != [[$inst getMaster] getWidth]
        || [$old getHeight] != [[$inst getMaster] getHeight]} {
      error "eco: $name: $twin and $master differ in size"
    }
  }
} else {
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
}
set moved 0
foreach {inst location orient} $frozen {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
check_placement -verbose
note "$changed cells new or resized, $moved unchanged cells moved"
if {$moved > 0} {
  error "eco: $moved unchanged cells moved in legalization"
}

if {$watch} {
  global_route -end_incremental -congestion_report_file [file rootname $::env(ECO_OUT)]_congestion.rpt
  note "global route of the edited nets stored: [expr {[grt::have_routes] ? "every net has a guide" : "some net has no guide"}]"
}

# The cells this session added or resized go into ECO_EDITED, after those of
# the earlier sessions of this round, for the session that routes
# incrementally: their nets are the ones to route again.
if {[info exists ::env(ECO_EDITED)]} {
  set stream [open $::env(ECO_EDITED) a]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $stream $name
    }
  }
  foreach name $::eco_rewired {
    puts $stream $name
  }
  close $stream
}

# the edited nets are unextracted here
summary edited

if {$incremental || $::env(ECO_ROUTE)} {
  set removed 0
  if {$incremental} {
    # the nets of new and resized cells lose their wires; every other net
    # keeps its wires and its global route
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
          && ![dict exists $earlier $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    # nets whose pins the router found without access in an earlier run
    # (DRT-1231) are routed again from scratch too
    if {[info exists ::env(ECO_REROUTE_FILE)] && $::env(ECO_REROUTE_FILE) ne ""} {
      set stream [open $::env(ECO_REROUTE_FILE)]
      set pins [split [string trim [read $stream]] \n]
      close $stream
      foreach pin $pins {
        set pin [string trim $pin]
        if {$pin eq "" || [string index $pin 0] eq "#"} {
          continue
        }
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco: no pin $pin on a net, to route again"
        }
        set net [$iterm getNet]
        dict set touched [$net getName] $net
        note "routed again as its pin had no access: [$net getName] ($pin)"
      }
    }
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
  }
  note "wires of $removed nets removed"
  global_route_settings
  if {$incremental} {
    # the guides of the edited nets came with the database; with
    # ECO_KEEP_GUIDES=1 the nets that keep their wires keep their guides too
    if {[info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES)} {
      note "guides kept on every net"
    } else {
      note "guides taken off [clear_routed_guides $block] nets that keep their wires"
    }
  } else {
    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args
    set grt_args {}
    if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
      set grt_args $::env(GLOBAL_ROUTE_ARGS)
    }
    global_route -congestion_report_file [file rootname $::env(ECO_OUT)]_congestion.rpt {*}$grt_args
  }

  set drc_report [file rootname $::env(ECO_OUT)]_drc.rpt
  set arguments [list -output_drc $drc_report -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set capture [file rootname $::env(ECO_OUT)]_drt.log
  detailed_route_clearing $block $arguments $capture
  # antenna repair as the flow's route stage does it
  if {!([info exists ::env(SKIP_ANTENNA_REPAIR_POST_DRT)] && $::env(SKIP_ANTENNA_REPAIR_POST_DRT))
      && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set round 0
    while {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
      detailed_route_clearing $block $arguments $capture
      incr round
    }
  }
  check_antennas -report_file [file rootname $::env(ECO_OUT)]_antennas.log
  if {![design_is_routed]} {
    error "eco: unrouted nets after detailed route"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  note "$violations routing violations after detailed route"
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # the database is written before extraction orders its wires
  orfs_write_db $::env(ECO_OUT)

  # timing on the new wires, by the flow's rules, beside the output and
  # never over the parasitics that the edits were timed with
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set routed_spef [file rootname $::env(ECO_OUT)]_routed.spef
  write_spef $routed_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
  }
  summary routed
} else {
  orfs_write_db $::env(ECO_OUT)
}
note [format "eco: %d slew buffers, %d cells swapped, %d delay cells, %d new or resized, %.1f minutes" \
  $slew_buffers [llength $swapped] $added $changed [expr {([clock seconds] - $started) / 60.0}]]
close $log
