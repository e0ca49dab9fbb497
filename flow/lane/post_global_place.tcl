source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set group [$block findGroup regfile]
if {$group ne "NULL"} {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# clamp fence in place of the blockage
set fence ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set fence [$blockage getBBox]
    set bounds [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$fence eq ""} {
  error "post_global_place: no clamp region blockage"
}
set region [odb::dbRegion_create $block eco_clamp]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$bounds
set group [odb::dbGroup_create $region eco_clamp]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
}
utl::info FLW 912 "post_global_place: [llength [$group getInsts]] cells fenced in the clamp region"

scan::stitch -chains 8 -clock core_clk -file $::env(RESULTS_DIR)/scan_chains.txt
