source [file join [file dirname [info script]] floorplan.tcl]

lassign [lane::core] core_lx core_ly core_ux core_uy
set horizontal_keepouts [dict create M6 [lane::strap_bands $lane::m6_straps y 0.3]]
set vertical_keepouts [dict create M5 [lane::strap_bands $lane::m5_straps x 0.3]]

# precoder chain across the height of the store, bit 0 at the bottom
set stack_bottom [lindex [lane::rows] 0]
set stack_top [lane::stack_top]
foreach side {west east} direction {in out} {
  set names [concat [pins::bits pre_${direction}_data 384] pre_${direction}_valid]
  pins::place_along $side $names $stack_bottom $stack_top {M4 M6} $horizontal_keepouts
}

# tone chain above the store
foreach side {west east} direction {in out} {
  set names [concat [pins::bits tone_${direction}_data 128] [pins::bits tone_${direction}_tag 8] tone_${direction}_valid]
  pins::place_along $side $names [expr {$stack_top + 1.0}] [expr {$core_uy - 0.5}] {M4 M6} $horizontal_keepouts
}

# north edge, clock in the middle
set middle [expr {($core_lx + $core_ux) / 2}]
pins::place_along north {core_clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M5} $vertical_keepouts
set names [concat tone_credit tone_done core_rst_n [pins::bits lane_id 2] \
  reg_req_valid reg_req_write [pins::bits reg_req_lane 2] [pins::bits reg_req_addr 4] \
  [pins::bits reg_req_wdata 32] reg_rsp_valid [pins::bits reg_rsp_data 32]]
pins::place_along north $names [expr {$core_lx + 2.0}] [expr {$middle - 1.0}] {M5} $vertical_keepouts
set names [concat pre_rd_en [pins::bits pre_rd_addr 9]]
pins::place_along north $names [lindex [lane::columns] 0] [expr {$core_ux - 2.0}] {M5} $vertical_keepouts

# south edge, chain ends under each stripe
set stripe [expr {($core_ux - $core_lx) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set centre [expr {$core_lx + ($chain + 0.5) * $stripe}]
  pins::place_along south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5} $vertical_keepouts
}
pins::place_along south {scan_en} [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M5} $vertical_keepouts
