source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set here [file dirname [info script]]
source [file join $here .. flow common scan.tcl]
source [file join $here .. flow common routed_eco.tcl]
source [file join $here cones.tcl]
source [file join $here edit.tcl]
set_thread_count $::env(NUM_CORES)

# 3_place, 4_cts, 5_1_grt or 6_final
set start $::env(ECO_START)
set stage [file rootname [file tail $start]]
read_db $start
set block [ord::get_db_block]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
set global_routed [expr {$stage in {5_1_grt 6_final}}]
set routed [expr {$stage eq "6_final"}]

# the routed database's own wires are extracted apart, see extract_apart
proc parasitics {} {
  if {$::routed} {
    set spef $::env(RESULTS_DIR)/eco_frozen.spef
    if {![file exists $spef]} {
      extract_apart $::start $spef
    }
    read_spef $spef
  } elseif {$::global_routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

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
set inputs {}
foreach sink $changed {
  if {[lindex $sink 1] ne "CLK"} {
    lappend inputs [join $sink /]
  }
}

# frozen timing, and the drive limits that the frozen lane already breaks
# under the estimate that the edits are judged with
parasitics
set before [edit::timing_figures $inputs]
edit::report_timing frozen
estimate_parasitics -placement
set frozen_violations [edit::violating_pins]

# routing is opened before the edits so that it follows them
if {$global_routed} {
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

# ports, drive and hold of the new logic
estimate_parasitics -placement
if {[edit::buffer_ports BUFx4f_ASAP7_75t_L]} {
  edit::legalize
  estimate_parasitics -placement
}
if {[edit::repair_drive $frozen_violations BUFx4f_ASAP7_75t_L]} {
  edit::legalize
  estimate_parasitics -placement
}
edit::repair_hold BUFx2_ASAP7_75t_L $::env(HOLD_SLACK_MARGIN) $::env(ECO_PORT_HOLD_MARGIN) \
  {estimate_parasitics -placement}
global_connect
edit::report_cells $::env(REPORTS_DIR)/eco_cells.txt

if {$routed} {
  edit::destroy_touched_wires
}
if {$global_routed} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
if {$routed} {
  utl::info FLW 964 "eco: guides taken off [clear_routed_guides $block] nets that keep their wires"
  edit::detailed_route $::env(REPORTS_DIR)/eco_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

# written before the routed wires are extracted and ordered
if {$routed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  write_db $::env(RESULTS_DIR)/$stage.odb
  parasitics
}

# timing of the patched lane
set after [edit::timing_figures $inputs]
edit::report_timing patched
edit::report_figures $before $after
