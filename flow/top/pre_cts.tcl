source [file join [file dirname [info script]] floorplan.tcl]

# The fences have held the mac domain and the spine registers in place
# through placement. They go now, because the legalizer would push clock
# and hold buffers that land in a fence out of it and away from their flops.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# feedback srams off the clock net until the tree is built
set ::sram_clocks {}
foreach sram [netlist::masters_named $top::sram_master] {
  set pin [$sram findITerm clk]
  lappend ::sram_clocks [list $sram [$pin getNet]]
  $pin disconnect
}
utl::info FLW 930 "top: [llength $::sram_clocks] SRAM clock pins left out of the tree"

# Clock wires are estimated as M5 rather than at the platform's average of
# 51 ohm/um, which is well above any upper layer.
set_wire_rc -clock -layer M5
