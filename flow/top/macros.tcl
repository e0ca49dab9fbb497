source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

proc place_fixed {inst x y orient} {
  set dbu [[netlist::block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  utl::info FLW 921 [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# lanes in tone chain order, west to east
set lanes [netlist::masters_named $top::lane_master]
if {[llength $lanes] != $top::lanes} {
  error "macros: [llength $lanes] $top::lane_master found, $top::lanes expected"
}
set fed_by [dict create]
foreach lane $lanes {
  set driver "NULL"
  foreach iterm [[[$lane findITerm tone_in_valid] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set fed_by [$lane getName] $driver
}
set order {}
foreach lane $lanes {
  if {[[dict get $fed_by [$lane getName]] getMaster] ne [[lindex $lanes 0] getMaster]} {
    lappend order $lane
  }
}
if {[llength $order] != 1} {
  error "macros: [llength $order] lanes take the tone chain from dispatch, 1 expected"
}
while {[llength $order] < $top::lanes} {
  set next ""
  foreach lane $lanes {
    if {[dict get $fed_by [$lane getName]] eq [lindex $order end]} {
      set next $lane
    }
  }
  if {$next eq ""} {
    error "macros: no lane takes the tone chain from [[lindex $order end] getName]"
  }
  lappend order $next
}
set index 0
foreach lane $order {
  if {[$lane getName] ne "u_lane$index"} {
    error "macros: [$lane getName] is lane $index of the tone chain"
  }
  place_fixed $lane [top::lane_x $index] [top::lane_y] R0
  incr index
}

# feedback srams: each user's pair by the dispatch channel register that its
# read data reaches, users west to east, tone halves by name within a pair
set srams [netlist::masters_named $top::sram_master]
if {[llength $srams] != 8} {
  error "macros: [llength $srams] $top::sram_master found, 8 expected"
}
set ranked {}
foreach sram $srams {
  lassign [netlist::forward_cone [list $sram]] logic registers
  set users {}
  foreach register $registers {
    if {[regexp {^u_dispatch\.channel\\?\[(\d)\\?\]} [$register getName] -> user]} {
      lappend users $user
    }
  }
  set users [lsort -unique $users]
  if {[llength $users] != 1} {
    error "macros: [$sram getName] reaches the channel registers of users {$users}"
  }
  lappend ranked [list $users [$sram getName] $sram]
}
set ranked [lsort -integer -index 0 [lsort -dictionary -index 1 $ranked]]
foreach entry $ranked slot [top::sram_slots] {
  lassign $entry user name sram
  lassign $slot x y orient
  utl::info FLW 922 "macros: $name holds user $user"
  place_fixed $sram $x $y $orient
}

# mac domain: its registers, clock gates and the logic that they feed are
# kept in a strip along the whole west edge. The placer counts every
# placement blockage into the area of each region, so the design has none.
set members {}
set starts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[scan::clock_root [$inst findITerm CLK]] ne "mac_clk"} {
    continue
  }
  lappend members $inst
  if {![scan::is_clock_gate $inst]} {
    lappend starts $inst
  }
}
lappend members {*}[lindex [netlist::forward_cone $starts] 0]
set members [lsort -unique $members]

# Fences are cut on the row and site grid, because the placer takes a
# partly covered row as blocked.
proc fence {name lx ly ux uy members} {
  lassign [top::core] core_lx core_ly core_ux core_uy
  set box [list \
    [expr {$core_lx + ceil(($lx - $core_lx) / 0.054 - 1e-6) * 0.054}] \
    [expr {$core_ly + ceil(($ly - $core_ly) / 0.27 - 1e-6) * 0.27}] \
    [expr {$core_lx + floor(($ux - $core_lx) / 0.054 + 1e-6) * 0.054}] \
    [expr {$core_ly + floor(($uy - $core_ly) / 0.27 + 1e-6) * 0.27}]]
  set block [netlist::block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {netlist::dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 923 [format "macros: fence %s %s, %d cells, %.1f um2" $name \
    [lmap value $box {format %.3f $value}] [llength $members] [netlist::area $members]]
}

lassign [top::core] core_lx core_ly core_ux core_uy
fence mac_domain $core_lx $core_ly [expr {$core_lx + $top::mac_width}] $core_uy $members
