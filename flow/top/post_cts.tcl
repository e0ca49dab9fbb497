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

# Hold repair may use more buffers than the default fifth of the design.
# The gated branches of the tree reach their registers up to 150 ps apart,
# and every path between two of them takes a few buffers.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 60
global_connect
# a wider reach where the default finds no site (flow/top/legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
top_legalize 932 "hold repair"
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
