source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

# Puts a top port on the die edge in line with a lane pin, on the same layer,
# so that the wire between them runs straight.
proc place_in_line {port side lane pin} {
  lassign [top::lane_pin $pin] layer x y
  set die [[netlist::block] getDieArea]
  set width [netlist::microns [[pins::layer $layer] getWidth]]
  if {$side eq "east"} {
    set location [list [netlist::microns [$die xMax]] [expr {[top::lane_y] + $y}]]
    set size [list 0.3 $width]
  } else {
    set location [list [expr {[top::lane_x $lane] + $x}] [netlist::microns [$die yMin]]]
    set size [list $width 0.3]
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

lassign [top::core] core_lx core_ly core_ux core_uy

# west edge: stream ports beside the upper sram row and the control above it
set names [concat [pins::bits s_axis_tdata 128] s_axis_tlast s_axis_tvalid s_axis_tready \
  mac_clk mac_rst_n m_axis_tready m_axis_tvalid m_axis_tlast [pins::bits m_axis_tdata 32]]
pins::place_along west $names [lindex [top::sram_slots] end 1] [expr {$core_uy - 1.0}] {M4 M6}

# north edge: clock in the middle, reset over the mac strip
set middle [expr {($core_lx + $core_ux) / 2}]
pins::place_along north {core_clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M5}
set reset_x [expr {$core_lx + $top::mac_width}]
pins::place_along north {core_rst_n} [expr {$reset_x - 0.5}] [expr {$reset_x + 0.5}] {M5}

# east edge: precoder word in line with lane 3's chain outputs, read request
# at the height of the spine
set last [expr {$top::lanes - 1}]
for {set bit 0} {$bit < 384} {incr bit} {
  place_in_line "map_rd_data\[$bit\]" east $last "pre_out_data\[$bit\]"
}
place_in_line map_rd_valid east $last pre_out_valid
pins::place_along east [concat map_rd_en [pins::bits map_rd_addr 9]] \
  [expr {[top::lane_top] + 0.5}] [expr {$core_uy - 0.5}] {M4 M6}

# south edge: lane chains under their lane pins, the top's own chains under
# the west region, mac_clk chains (5 to 7) within the mac strip
for {set lane 0} {$lane < $top::lanes} {incr lane} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set index [expr {8 + 8 * $lane + $chain}]
    place_in_line "scan_in\[$index\]" south $lane "scan_in\[$chain\]"
    place_in_line "scan_out\[$index\]" south $lane "scan_out\[$chain\]"
  }
}
set names {}
foreach chain {5 6 7} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pins::place_along south $names [expr {$core_lx + 1.0}] [expr {$core_lx + $top::mac_width - 1.0}] {M5}
set names {}
foreach chain {0 1 2 3} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend names scan_en
pins::place_along south $names [expr {$core_lx + $top::mac_width + 1.0}] \
  [expr {[top::lane_x 0] - 1.0}] {M5}

# The last core_clk chain takes the east-most flops, which are the mapper
# port registers, so its ends are under the east strip.
pins::place_along south {scan_in[4] scan_out[4]} [expr {$core_ux - $top::east_width + 1.0}] \
  [expr {$core_ux - 1.0}] {M5}
