set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TRIAL_DIR)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $out/r7_trial.v
link_design zfp_r7_trial

# pins left open by the netlist keep no net
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getITerms]] == 1} { odb::dbNet_destroy $net }
}

# planned top outline
# The west region is 112 um wide for the column and 168 um for the row.
set arrangement $::env(ARRANGEMENT)
set west_width [expr {$arrangement eq "column" ? 112.0 : 168.0}]
set core_width [expr {$west_width + 4 * 78.0 + 3 * 8.0 + 12.0}]
set core_right [expr {2.16 + 0.054 * round($core_width / 0.054)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + 2.16}] 158.49] \
  -core_area [list 2.16 2.16 $core_right 156.33]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc place_sram {index orient x y} {
  set inst [[ord::get_db_block] findInst feedback_sram$index]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# feedback srams
# column: pairs face a shared channel of 4.008 um, the lower one in MYR90
# (pins up) and the upper one in R90 (pins down), so rd_out is on the east
# half of every pin edge. x = 18.168 puts every pin centre on an M5 track,
# and the y steps put it on an M4 track.
# row: pairs face a shared channel of 6 um, MY (pins east) then R0 (pins
# west), flush with the south and west core edges, which leaves 10.24 um
# beside lane 0 for dispatch.
if {$arrangement eq "column"} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set lower_y [expr {2.168 + 37.488 * $pair}]
    place_sram [expr {2 * $pair}] MYR90 18.168 $lower_y
    place_sram [expr {2 * $pair + 1}] R90 18.168 [expr {$lower_y + 20.728}]
  }
} else {
  for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [expr {2.16 + 39.44 * $pair}]
    place_sram [expr {2 * $pair}] MY $west_x 2.16
    place_sram [expr {2 * $pair + 1}] R0 [expr {$west_x + 22.72}] 2.16
  }
}

# lane row stand-in
# The lanes own M1 to M6 over their outlines, so the trial keeps its wires out.
set lane_west [expr {2.16 + $west_width}]
set lane_box [list $lane_west 2.16 [expr {$lane_west + 336.0}] 148.16]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $lane_box {expr {round($value * $dbu)}}]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 0.5 -halo_width_y 0.5

source $::env(TOP_FLOW)/pdn.tcl

# turned srams
# The turned rails run across the pin edge, so M6 straps meet them directly.
# They are centred on the macro, at least 1.4 um from the pin edge.
define_pdn_grid -name sram_turned -voltage_domains CORE -macro \
  -cells fakeram_256x128 -orient {R90 MYR90} -halo {2.1 2.1 2.1 2.1}
add_pdn_stripe -grid sram_turned -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.466
add_pdn_connect -grid sram_turned -layers {M4 M6}
add_pdn_connect -grid sram_turned -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# buffers beside their logic
# Write data comes from control at the west edge and read data goes to
# dispatch against lane 0. Address and controls are driven from the channel
# next to their pins. In the row arrangement that logic sits above the row.
set dispatch_x [expr {$lane_west - 6.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} { continue }
  regexp {^buf(\d)_([a-z]+)} [$inst getName] -> sram pin
  set sram_inst [$block findInst feedback_sram$sram]
  set buffer_pin [expr {$pin eq "rd" ? "A" : "Y"}]
  foreach iterm [[[$inst findITerm $buffer_pin] getNet] getITerms] {
    if {[$iterm getInst] eq $sram_inst} {
      lassign [$iterm getAvgXY] -> pin_x pin_y
    }
  }
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set toward [expr {$sram % 2 ? -1.0 : 1.0}]
  if {$arrangement eq "column"} {
    set x [expr {$pin_x}]
    set y [expr {$pin_y + 2.0 * $toward}]
    set band_y $y
  } else {
    set x [expr {$pin_x + 3.0 * $toward}]
    set y $pin_y
    set band_y [expr {90.0 + 0.75 * $pin_y}]
  }
  switch $pin {
    rd { set x $dispatch_x; set y $band_y }
    wd { set x 8.0; set y $band_y }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {200 60}
check_placement -verbose

# route the sram nets alone
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/r7_congestion.rpt -verbose
detailed_route -output_drc $out/r7_route_drc.rpt -verbose 1

write_db $out/r7_trial.odb

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set report [open $out/r7_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "r7: signal nets without wire: $unrouted"
puts "r7: router markers: $markers"
if {$unrouted > 0 || $markers > 0 || ![design_is_routed]} {
  error "r7: the sram nets did not route clean"
}
