# The SDC delivered for one mode: the mode's SDC read on the final database
# as sign-off reads it (scan_en held in the functional mode, drivers as
# given), then written out by OpenSTA's write_sdc. The written file holds
# plain SDC commands with numbers: each port delay keeps the reference
# register that the mode's SDC chose at the tree's mean arrival, by name,
# and needs no script of the sign-off tool.
#   HANDOFF_ODB    the final database
#   HANDOFF_SDC    the mode's SDC
#   HANDOFF_OUT    the delivered SDC
#   HANDOFF_LIBS   a file to which the Liberty files of the first corner are
#                  written, for the check that loads the SDC in sta
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# A database before routing (a trial) is timed on placement estimates.
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file rootname [file tail $::env(HANDOFF_ODB)]]
if {[string match 6_* $stage] || [string match 5_[23]* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(HANDOFF_OUT)].spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  estimate_parasitics -placement
}

unset -nocomplain ::env(SCAN_EN_FREE) ::env(TOP_TIMING_VIEW) ::env(LANE_TIMING_VIEW)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
set first [lindex $::env(CORNERS) 0]
set libs [set ::env([string toupper $first]_LIB_FILES)]
set out [open $::env(HANDOFF_LIBS) w]
puts $out [join $libs \n]
close $out
puts "handoff: wrote $::env(HANDOFF_OUT)"
