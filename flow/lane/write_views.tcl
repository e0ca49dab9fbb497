source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: one corner a session, not $view_corner"
}
file mkdir $::env(LANE_VIEWS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(LANE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# A placed lane has no tree and its view no insertion. Once the tree is
# built, the port delays count from its mean arrival and the view carries it.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $stage] || [string match 5_[23]* $stage]} {
  # extract_parasitics leaves the timer without parasitics until they are
  # read back: without read_spef the views carried the clock tree with no
  # wire delay (111 to 185 ps at SS where the routed tree has 242 to 421).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(LANE_VIEWS)/zfp_lane_$view_corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
if {$stage eq "3_place"} {
  set_clock_latency -source 0 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
write_timing_model -scene $view_corner -library_name zfp_lane_$view_corner -cell_name zfp_lane \
  $::env(LANE_VIEWS)/zfp_lane_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/zfp_lane.lef
}
