source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common checks.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
# the SDC as sign-off reads it, with scan_en held in the functional mode
unset -nocomplain ::env(SCAN_EN_FREE)
checks::read_sdc_strict $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {$::env(LANE_MODE) eq "func"} {
  checks::constrained
  checks::macros_legal {R0 MY}
  checks::cells_legal
  checks::supplies
}

checks::finish
