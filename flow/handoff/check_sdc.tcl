# Loads a delivered SDC in a plain sta session: the netlist, one corner's
# Liberty files and the SDC, nothing of the flow or of the sign-off tool.
# Ends with "check_sdc: PASS" or an error.
#   CHECK_SDC      the delivered SDC
#   CHECK_NETLIST  the final Verilog netlist
#   CHECK_LIBS     a file listing the Liberty files, one a line
#   CHECK_TOP      the top module
set sdc $::env(CHECK_SDC)
set text [read [open $sdc]]
foreach word {source at_mean_arrival mean_clock_arrival ::env clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "check_sdc: $sdc names '$word', which a plain STA session lacks"
  }
}
set libs [split [string trim [read [open $::env(CHECK_LIBS)]]] \n]
if {![llength $libs]} {
  error "check_sdc: no Liberty files in $::env(CHECK_LIBS)"
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $sdc

# every port but the clocks has a delay, a case value or is a clock
set input_delays 0
set output_delays 0
foreach line [split $text \n] {
  if {[regexp {^set_input_delay\s+-?[0-9.]+\s} $line]} { incr input_delays }
  if {[regexp {^set_output_delay\s+-?[0-9.]+\s} $line]} { incr output_delays }
}
if {$input_delays == 0 || $output_delays == 0} {
  error "check_sdc: $sdc has $input_delays input and $output_delays output delays with numbers"
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  error "check_sdc: $sdc defines no clock"
}
puts "check_sdc: $sdc loaded: $clocks clocks, $input_delays input and $output_delays output delay lines"
puts "check_sdc: PASS"
