source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: one corner a session, not $view_corner"
}
file mkdir $::env(LANE_VIEWS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the view carries the lane's own insertion once the tree is built, none before
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name zfp_lane_$view_corner -cell_name zfp_lane \
  $::env(LANE_VIEWS)/zfp_lane_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/zfp_lane.lef
}
