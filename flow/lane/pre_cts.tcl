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

# Each register file entry's gate drives 40 registers, and the smallest
# gate took a tree of its own below it.
set gate_master [[ord::get_db] findMaster $::env(LANE_CLOCK_GATE)]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 933 "pre_cts: $gates clock gates sized to $::env(LANE_CLOCK_GATE)"

# clock wires estimated on M5, where the trunk runs
set_wire_rc -clock -layer M5
