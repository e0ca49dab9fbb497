# The top's power grid laid again on a routed database, as flow/top/pdn.tcl
# now defines it, for a top that was routed on the grid before it. Signal
# wires are kept; where a new via stands in their way, the detailed router
# of the next ECO route moves them (flow/common/route_eco.mk).
# Inputs (environment): PDN_ECO_IN, PDN_ECO_OUT
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PDN_ECO_IN)
set block [ord::get_db_block]

proc grid_count {} {
  set counts [dict create]
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set shapes 0
    foreach swire [$net getSWires] {
      incr shapes [llength [$swire getWires]]
    }
    dict set counts $name $shapes
  }
  return $counts
}
puts "pdn_eco: grid shapes before: [grid_count]"

source $::env(PDN_TCL)
pdngen -ripup
puts "pdn_eco: grid shapes after rip-up: [grid_count]"
pdngen
global_connect
puts "pdn_eco: grid shapes after: [grid_count]"

foreach name {VDD VSS} {
  check_power_grid -net $name
}
orfs_write_db $::env(PDN_ECO_OUT)
