# openroad -exit scripts/check_top_floorplan.tcl, with FLOORPLAN_ODB and
# PLACED_ODB set, exits 1 on any miss
source [file join [file dirname [info script]] .. flow common checks.tcl]
source [file join [file dirname [info script]] .. flow common scan.tcl]
source [file join [file dirname [info script]] .. flow top floorplan.tcl]
source [file join [file dirname [info script]] floorplan_common.tcl]

foreach name {FLOORPLAN_ODB PLACED_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or names no file"
    exit 1
  }
}

set channel_band {7.5 12.0}
set aspect_band {2.8 3.6}
# The 3:1 outline around lanes of twice the planned area leaves the top
# region near 27%.
set utilization_band {0.25 0.60}
set cell_ceiling 26000
set sides {
  west  {} {s_axis_* m_axis_* mac_clk mac_rst_n}
  north {} {core_clk core_rst_n}
  east  {} {map_*}
  south {} {scan_en scan_in* scan_out*}
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {netlist::microns $value}]
}

read_db $::env(PLACED_ODB)

# utilization with the lane outlines out of the core and the channels and
# spine left in
set floorplan [floorplan::utilization $::env(FLOORPLAN_ODB) $utilization_band $top::lane_master]
lassign [box_um [$floorplan getCoreArea]] core_lx core_ly core_ux core_uy

# outline aspect
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
set message [format "core %.1f x %.1f um, aspect %.2f:1" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]
lassign $aspect_band low high
if {$aspect < $low || $aspect > $high} {
  checks::fail "$message, outside $low to $high"
} else {
  checks::pass $message
}

set block [ord::get_db_block]

# macros: legal, lanes in name order west to east in R0, srams in R0 and MY
checks::macros_legal {R0 MY}
set previous ""
set channels {}
for {set index 0} {$index < $top::lanes} {incr index} {
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL"} {
    checks::fail "no instance u_lane$index"
    continue
  }
  if {[$lane getOrient] ne "R0"} {
    checks::fail "u_lane$index is in [$lane getOrient], not R0"
  }
  set box [box_um [$lane getBBox]]
  if {$previous ne ""} {
    set channel [expr {[lindex $box 0] - [lindex $previous 2]}]
    lappend channels [format %.3f $channel]
    if {[lindex $box 1] != [lindex $previous 1]} {
      checks::fail "u_lane$index is not level with the lane west of it"
    }
  }
  set previous $box
}
lassign $channel_band low high
set outside 0
foreach channel $channels {
  if {$channel < $low || $channel > $high} {
    incr outside
  }
}
if {[llength $channels] != $top::lanes - 1 || $outside} {
  checks::fail "channels between lanes $channels um, outside $low to $high"
} else {
  checks::pass "channels between lanes $channels um, within $low to $high"
}
set turned 0
foreach inst [netlist::masters_named $top::sram_master] {
  if {[$inst getOrient] ni {R0 MY}} {
    incr turned
  }
}
if {$turned} {
  checks::fail "$turned feedback SRAMs are not in R0 or MY"
} else {
  checks::pass "feedback SRAMs in R0 and MY"
}

# pins: side, clock in the middle of the north edge
floorplan::pin_sides $block $sides
floorplan::clock_in_middle $block

# mac domain registers and clock gates within the strip along the west edge
set limit [expr {$core_lx + $top::mac_width}]
set far 0
set count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {!([netlist::is_register $inst] || [scan::is_clock_gate $inst])} {
    continue
  }
  if {[scan::clock_root [$inst findITerm CLK]] ne "mac_clk"} {
    continue
  }
  incr count
  if {[netlist::microns [[$inst getBBox] xMax]] > $limit} {
    if {$far < 5} {
      puts "  [$inst getName] ends at x = [format %.2f [netlist::microns [[$inst getBBox] xMax]]] um"
    }
    incr far
  }
}
if {$far || !$count} {
  checks::fail "$far of $count mac_clk registers lie beyond $top::mac_width um of the west core edge"
} else {
  checks::pass "all $count mac_clk registers within $top::mac_width um of the west core edge"
}

# the top's own cells against the specification's ceiling
set own 0
foreach inst [$block getInsts] {
  if {![floorplan::is_physical $inst] && ![[$inst getMaster] isBlock]} {
    incr own
  }
}
if {$own > $cell_ceiling} {
  checks::fail "$own cells at the top, over the ceiling of $cell_ceiling"
} else {
  checks::pass "$own cells at the top, within the ceiling of $cell_ceiling"
}

# check_placement stops with an error on a violation here
if {[catch {check_placement -verbose} message]} {
  checks::fail "check_placement: $message"
} else {
  checks::pass "check_placement is clean"
}
checks::supplies
checks::finish
