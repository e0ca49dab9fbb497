source [file join [file dirname [info script]] floorplan.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, M6 straps as the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} straps [list $lane::m5_straps $lane::m6_straps] {
  add_pdn_stripe -grid lane -layer $layer -width [dict get $straps width] \
    -spacing [dict get $straps spacing] -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM rails on M4, reached from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $lane::sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
