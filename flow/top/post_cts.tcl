source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# The driver of a net, through buffers and inverters, or "".
proc source_cell {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![netlist::is_repeater $driver]} {
      return $driver
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# Each feedback sram gets a clock buffer of its own beside the clock gate of
# the registers that write it, driven from the same net as that gate. The
# sram is then clocked a gate and a few buffers ahead of those registers,
# which covers the 50 ps of hold that its inputs need at every corner. Hung
# on a leaf of the ungated tree instead, the srams were clocked 250 ps after
# the write data registers at the fast corner.
set block [ord::get_db_block]
foreach entry $::sram_clocks {
  lassign $entry sram root
  set writer [source_cell [[$sram findITerm wd_in\[0\]] getNet]]
  if {$writer eq "" || ![netlist::is_register $writer]} {
    error "post_cts: no register writes [$sram getName]"
  }
  set gate [source_cell [[$writer findITerm CLK] getNet]]
  if {$gate eq "" || ![scan::is_clock_gate $gate]} {
    error "post_cts: the write data of [$sram getName] is not behind a clock gate"
  }
  set parent [[$gate findITerm CLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  regsub -all {[^A-Za-z0-9]+} [$sram getName] _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $parent
  [$buffer getFirstOutput] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "top: [$sram getName] clocked by [$buffer getName] from [$parent getName]"
}

# Each lane's clock pin whose driver stands farther than
# TOP_LANE_CLOCK_REACH um away gets a clock buffer of its own at the pin, in
# the channel north of the lane. In the make signoff of 2026-12-22 the tree's
# wire repair left lanes 0 and 3 driven by a BUFx24 146 um east of their
# pins; on global-route parasitics that last wire, loaded by the lane's 69 fF
# pin, took 313 ps with a slew of 944 ps at FF, against the tree's estimate on
# M5 at the tree step. The lanes' registers were then clocked late, hold
# into lane 0 read -128 ps at global route, and the 462 hold buffers of its
# repair crowded the 4 um channel south of lanes 2 and 3, where the fresh
# global route overflowed (runs/top_lane_clock.rst).
set lane_reach [expr {[info exists ::env(TOP_LANE_CLOCK_REACH)] ? $::env(TOP_LANE_CLOCK_REACH) : 20.0}]
set dbu [$block getDbUnitsPerMicron]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $top::lane_master} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "post_cts: no driver on the clock net [$net getName] of [$lane getName]"
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set reach [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set name "[$lane getName]/[[$iterm getMTerm] getName]"
    if {$reach <= $lane_reach} {
      utl::info FLW 933 "top: $name driven by [$driver getName] [format %.1f $reach] um away"
      continue
    }
    regsub -all {[^A-Za-z0-9]+} $name _ tag
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master clkbuf_pin_$tag]
    set pin_net [odb::dbNet_create $block clknet_pin_$tag]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer getFirstInput] connect $net
    [$buffer getFirstOutput] connect $pin_net
    # north of the lane when the pin is on its north edge, else south
    set lane_box [$lane getBBox]
    if {$pin_y > ([$lane_box yMin] + [$lane_box yMax]) / 2} {
      set y [expr {[$lane_box yMax] + $dbu}]
    } else {
      set y [expr {[$lane_box yMin] - $dbu - [$master getHeight]}]
    }
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 934 "top: $name driven by [$driver getName] [format %.1f $reach] um away; [$buffer getName] placed at the pin"
  }
}
global_connect
detailed_placement

# Port delays now count from the built tree's mean arrival, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# port registers that the tree clocks early get a clock buffer, see
# flow/top/port_skew.tcl
source [file join [file dirname [info script]] port_skew.tcl]
# One buffer delays a group by about 20 ps at SS, and the mapper port's
# address registers stood 137 to 155 ps early, so the step is repeated on
# the retimed tree, a buffer level at a time, until no register is moved or
# buffered, for PORT_SKEW_ROUNDS rounds at most.
set skew_rounds [expr {[info exists ::env(PORT_SKEW_ROUNDS)] ? $::env(PORT_SKEW_ROUNDS) : 12}]
sta::find_timing 1
set skew_buffers 0
for {set round 0} {$round < $skew_rounds} {incr round} {
  set changed 0
  foreach clock {core_clk mac_clk} {
    incr changed [port_skew::balance $clock [get_property [get_clocks $clock] period]]
  }
  if {!$changed} {
    break
  }
  incr skew_buffers $changed
  estimate_parasitics -placement
  sta::find_timing 1
}
if {$skew_buffers} {
  foreach clock {core_clk mac_clk} {
    port_skew::balance $clock [get_property [get_clocks $clock] period] report
  }
}

# scan_en's hold is met at the root of its tree, see flow/top/scan_en_delay.tcl
source [file join [file dirname [info script]] scan_en_delay.tcl]
scan_en_delay::insert $block
global_connect
estimate_parasitics -placement

# Hold repair may use more buffers than the default fifth of the design.
# The gated branches of the tree reach their registers up to 150 ps apart,
# and every path between two of them takes a few buffers. On the lane built
# with scan_en's hold repaired (make signoff of 37fcc10), the mapper port's
# output registers are clocked about 720 ps after the lanes' clock pins at
# SS, and the repair found 2,599 endpoints under hold (worst -306.9 ps at
# u_map_port.map_rd_data[86]/D, from u_lane3): at 60% it stopped at 13,980
# buffers (RSZ-0060), at 100% it ended with 18,002 and hold +6.5 ps.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent [expr {[info exists ::env(TOP_HOLD_BUFFER_PERCENT)] ? $::env(TOP_HOLD_BUFFER_PERCENT) : 100}]
global_connect
# a wider reach where the default finds no site (flow/top/legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
top_legalize 932 "hold repair"
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
