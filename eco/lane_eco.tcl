source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set here [file dirname [info script]]
source [file join $here .. flow common scan.tcl]
source [file join $here cones.tcl]
source [file join $here edit.tcl]
set_thread_count $::env(NUM_CORES)

set start $::env(ECO_START)
set routed [expr {![string match *3_place* [file tail $start]]}]
read_db $start
set block [ord::get_db_block]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
}

proc parasitics {} {
  if {$::routed && [edit::routed]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } elseif {$::routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# frozen timing
parasitics
set before [edit::timing_figures]
edit::report_timing frozen

# what the patched netlist changes
set base_netlist [edit::read_block $::env(ECO_BASE_NETLIST)]
set patched [edit::read_block $::env(ECO_NETLIST)]
set base_ids [cones::label $base_netlist]
set patched_ids [cones::label $patched]
expr {srand(7)}
cones::simulate
set base_sinks [cones::sinks $base_netlist $base_ids]
set patched_sinks [cones::sinks $patched $patched_ids]
set changed [cones::changed_functions $base_sinks $patched_sinks]
set removed [cones::removed_sinks $base_sinks $patched_sinks]
if {[llength $removed]} {
  error "eco: the patched netlist drops [llength $removed] register or port inputs: [lrange $removed 0 9]"
}
utl::info FLW 950 "eco: [llength $changed] register and port inputs differ from the frozen netlist"
foreach sink $changed {
  puts "  [join $sink /]"
}

# routing is opened before the edits so that it follows them
if {$routed} {
  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental
}

edit::start $block $patched $patched_ids [cones::net_index $base_netlist $base_ids]
edit::add_registers $changed
foreach sink $changed {
  edit::connect_sink $sink
}
edit::sweep
global_connect

# placement in the clamp region, every other cell locked
edit::place eco_clamp
edit::join_clock_and_scan $::env(ECO_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
edit::report_cells $::env(REPORTS_DIR)/eco_cells.txt

if {$routed} {
  edit::destroy_touched_wires
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  edit::detailed_route $::env(REPORTS_DIR)/eco_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

# timing of the patched lane
parasitics
set after [edit::timing_figures]
edit::report_timing patched
edit::report_figures $before $after

if {$routed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  write_db $::env(RESULTS_DIR)/3_place.odb
}
