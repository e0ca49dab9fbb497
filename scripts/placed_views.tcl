# netlist and estimated parasitics of a placed database, for checks that
# run ahead of the routed views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(PLACED_ODB)
write_verilog $::env(VIEW_NETLIST)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
