source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set srams [netlist::masters_named $lane::sram_master]
if {[llength $srams] != 6} {
  error "macros: [llength $srams] $lane::sram_master found, 6 expected"
}

# order the SRAMs by the precoder chain bits that their read data reaches
set ranked {}
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  lassign [netlist::forward_cone [list $sram]] logic registers
  set bits {}
  foreach register $registers {
    foreach port [netlist::driven_ports $register] {
      if {[regexp {^pre_out_data\[(\d+)\]$} $port -> bit]} {
        lappend bits $bit
      }
    }
  }
  if {![llength $bits]} {
    error "macros: the read data of [$sram getName] reaches no pre_out_data bit"
  }
  lappend ranked [list [tcl::mathfunc::min {*}$bits] $sram]
  utl::info FLW 910 "macros: [$sram getName] feeds pre_out_data\[[tcl::mathfunc::min {*}$bits]:[tcl::mathfunc::max {*}$bits]\]"
}
set ranked [lsort -integer -index 0 $ranked]

# two columns of three, lowest bits at the bottom, pins facing west
lassign [lane::columns] west east
set index 0
foreach y [lane::rows] {
  foreach x [list $west $east] {
    set sram [lindex $ranked $index 1]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $lane::sram_orient
    incr index
  }
}

# keep logic out of the channels that the SRAM pins face, so that repair and
# hold buffers find room next to the pins later
lassign [lane::sram_size] width height
set bottom [lindex [lane::rows] 0]
set top [lane::stack_top]
create_blockage -region [list [expr {$west + $width}] $bottom $east $top] -soft
create_blockage -region [list [expr {$west - $lane::pin_channel}] $bottom $west $top] -soft

# Pin band (LANE_PIN_BAND_DENSITY, 0.40 in flow/lane/config.mk; empty turns
# it off): the detailed route of the lane left three quarters of its
# violations in a window of 20 x 40 um west of the pin channel, around the
# top end of the west SRAM column, where the register file and the store
# crowd (runs/lane_route.rst). A partial blockage there, LANE_PIN_BAND_WIDTH
# um wide (15 unless set), holds the placed density to the given fraction.
# At 0.40 and 15 um global-route overflow fell from 139 to 82; a 30 um band
# gave 152 (runs/lane_route.rst, placement trials).
if {[info exists ::env(LANE_PIN_BAND_DENSITY)] && $::env(LANE_PIN_BAND_DENSITY) ne ""} {
  set band_ux [expr {$west - $lane::pin_channel}]
  set band_width [expr {[info exists ::env(LANE_PIN_BAND_WIDTH)] ? $::env(LANE_PIN_BAND_WIDTH) : 15.0}]
  set band_lx [expr {$band_ux - $band_width}]
  create_blockage -region [list $band_lx [expr {$top - 25.0}] $band_ux [expr {$top + 20.0}]] \
    -max_density [expr {100.0 * $::env(LANE_PIN_BAND_DENSITY)}]
  utl::info FLW 937 "macros: partial blockage at [expr {100.0 * $::env(LANE_PIN_BAND_DENSITY)}]% over x $band_lx to $band_ux, y [expr {$top - 25.0}] to [expr {$top + 20.0}]"
}
