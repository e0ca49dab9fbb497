source [file join [file dirname [info script]] .. common scan.tcl]

# Five chains are on core_clk and three on mac_clk, as the SDCs expect. The
# lanes' chains reach scan_in and scan_out 8 to 39 through the RTL.
scan::stitch -chains 5 -first 0 -clock core_clk -keep_ahead {*.stage1*} \
  -file $::env(RESULTS_DIR)/scan_chains_core.txt
scan::stitch -chains 3 -first 5 -clock mac_clk -keep_ahead {*.stage1*} \
  -file $::env(RESULTS_DIR)/scan_chains_mac.txt

# the spine registers go back to the legalizer
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
