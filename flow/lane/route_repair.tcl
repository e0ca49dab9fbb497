# Route repair on the routed lane: the nets that the detailed router's last
# pass left in a violation (the 'srcs' of its report, supply nets aside)
# lose their wires and are routed again, alone, while every other net keeps
# its wires and loses its guide (flow/common/routed_eco.tcl), so that the
# router takes only them.
# Inputs (environment):
#   LANE_REPAIR_IN       the routed database, by its name in the results folder
#   LANE_REPAIR_REPORT   the router's report on it (5_route_drc.rpt)
#   LANE_REPAIR_OUT      the database written after the repair
#   LANE_REPAIR_DRC      the router's report after the repair
#   LANE_REPAIR_PASSES   the repair route's passes at most
# It fails on a report it can't read, on a violation with no net to route
# again, on unrouted nets, and when the repair leaves more violations than
# it found.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LANE_ROOT_DIR)/flow/common/routed_eco.tcl
load_design $::env(LANE_REPAIR_IN) 5_1_grt.sdc
set block [ord::get_db_block]

proc read_violations {path} {
  set stream [open $path]
  set violations {}
  set current {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set current [list $kind {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      lset current 1 $sources
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      lappend violations [list {*}$current $box]
    } elseif {[string trim $line] ne ""} {
      close $stream
      error "route_repair: can't read '$line' in $path"
    }
  }
  close $stream
  return $violations
}

# The report escapes '/', '[' and ']' in a name, and the database escapes
# them in some names and not in others, so names are compared unescaped.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![info exists ::nets_unescaped]} {
    set ::nets_unescaped [dict create]
    foreach net [$block getNets] {
      dict set ::nets_unescaped [string map {\\ ""} [$net getName]] $net
    }
  }
  set plain [string map {\\ ""} $name]
  return [expr {[dict exists $::nets_unescaped $plain] ? [dict get $::nets_unescaped $plain] : "NULL"}]
}

set violations [read_violations $::env(LANE_REPAIR_REPORT)]
utl::info FLW 970 "route_repair: [llength $violations] violations in $::env(LANE_REPAIR_REPORT)"
if {![llength $violations]} {
  utl::info FLW 974 "route_repair: nothing to repair"
  orfs_write_db $::env(LANE_REPAIR_OUT)
  file copy -force $::env(LANE_REPAIR_REPORT) $::env(LANE_REPAIR_DRC)
  return
}
set nets [dict create]
foreach violation $violations {
  lassign $violation kind sources box
  set found 0
  foreach source [split [string trim $sources] " "] {
    if {![string match net:* $source]} {
      continue
    }
    set net [find_net $block [string range $source 4 end]]
    if {$net eq "NULL"} {
      error "route_repair: no net [string range $source 4 end] in the database"
    }
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] $net
    set found 1
  }
  if {!$found} {
    error "route_repair: no signal net to route again at $kind, $box"
  }
}
foreach name [dict keys $nets] {
  set net [dict get $nets $name]
  if {![llength [$net getGuides]]} {
    error "route_repair: $name has no guide to route again"
  }
  utl::info FLW 971 "route_repair: wires of $name removed"
  odb::dbWire_destroy [$net getWire]
}
set kept [clear_routed_guides $block]
utl::info FLW 972 "route_repair: [dict size $nets] nets to route again, guides taken off $kept nets that keep their wires"

set_propagated_clock [all_clocks]
set arguments [list -output_drc $::env(LANE_REPAIR_DRC) -verbose 1 \
  -droute_end_iter $::env(LANE_REPAIR_PASSES)]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route_clearing $block $arguments [file rootname $::env(LANE_REPAIR_DRC)].log

if {![design_is_routed]} {
  error "route_repair: unrouted nets"
}
# every routed net gets its guide back, as the flow's route leaves them
foreach name [dict keys $::routed_guides] {
  restore_guides [$block findNet $name]
}
set after [llength [read_violations $::env(LANE_REPAIR_DRC)]]
utl::info FLW 973 "route_repair: [llength $violations] violations before, $after after"
if {$after > [llength $violations]} {
  error "route_repair: $after violations after the repair, [llength $violations] before"
}
orfs_write_db $::env(LANE_REPAIR_OUT)
