source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] pre_cts.tcl]

# another clock gate size than the stage's
if {[info exists ::env(LANE_ICG_MASTER)] && $::env(LANE_ICG_MASTER) ne ""} {
  set master [[ord::get_db] findMaster $::env(LANE_ICG_MASTER)]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr count
    }
  }
  utl::info FLW 940 "cts_trial: $count clock gates now $::env(LANE_ICG_MASTER)"
}

set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters

# An own trunk leaves the builder only the nets below its taps, and none
# when it has built the leaves too.
if {[info exists ::env(LANE_CTS_TRUNK)] && $::env(LANE_CTS_TRUNK) ne ""} {
  source $::env(LANE_CTS_TRUNK)
  if {$::trunk_clock_nets ne ""} {
    clock_tree_synthesis {*}$::env(LANE_CTS_TRIAL_ARGS) -clk_nets [join $::trunk_clock_nets " "]
  }
} else {
  clock_tree_synthesis {*}$::env(LANE_CTS_TRIAL_ARGS)
}

# Insertion counts from the clock pin. read_sdc adds to the constraints of
# 3_place.sdc, so the pin keeps that SDC's driver (BUFx4_ASAP7_75t_R).
set ::clock_tree_built 1
set ::env(LANE_TIMING_VIEW) 1
read_sdc $::env(LANE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# arrival at the register clock pins, and the buffers above each
set arrivals {}
set depths {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![netlist::is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  lappend arrivals [get_property $pin arrival_max_rise]
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    incr depth
    set net [[$driver getFirstInput] getNet]
  }
  lappend depths $depth
}
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
utl::info FLW 941 [format "cts_trial: %d registers, late arrival min %.1f mean %.1f max %.1f ps, cells above a register %d to %d" \
  $count [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    incr buffers
  }
}
utl::info FLW 942 "cts_trial: $buffers tree cells"
orfs_write_db $::env(RESULTS_DIR)/4_trial_$::env(LANE_CTS_TRIAL_NAME).odb
