source [file join [file dirname [info script]] floorplan.tcl]

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them early, so their clock pins leave the net until the tree is built.
set ::sram_insts [netlist::masters_named $lane::sram_master]
foreach sram $::sram_insts {
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] disconnect
  }
}
utl::info FLW 930 "pre_cts: clock pins of [llength $::sram_insts] SRAMs left out of the tree"

# clock wires estimated on M5, where the trunk runs
set_wire_rc -clock -layer M5
