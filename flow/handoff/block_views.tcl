# The block's hand-off views from its final database: its timing model at
# one corner (one corner a session, so that each view keeps its own
# clock-to-output) and, in the slow corner's session, its abstract LEF.
#   HANDOFF_ODB    the final database
#   HANDOFF_SDC    the functional SDC, read with TOP_TIMING_VIEW set: no
#                  drivers, scan_en timed in full (see the SDC)
#   HANDOFF_VIEWS  the folder the views go to
source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "handoff: one corner a session, not $view_corner"
}
file mkdir $::env(HANDOFF_VIEWS)
set design $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# The SDC picks its reference registers from the clock arrivals as it is
# read, so the parasitics come first.
# A database before routing (a trial) is timed on placement estimates.
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file rootname [file tail $::env(HANDOFF_ODB)]]
if {[string match 6_* $stage] || [string match 5_[23]* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(HANDOFF_VIEWS)/${design}_$view_corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

set ::env(TOP_TIMING_VIEW) 1
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -scene $view_corner -library_name ${design}_$view_corner -cell_name $design \
  $::env(HANDOFF_VIEWS)/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_VIEWS)/$design.lef
}
puts "handoff: wrote [file join $::env(HANDOFF_VIEWS) ${design}_$view_corner.lib]"
