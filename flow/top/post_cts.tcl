source [file join [file dirname [info script]] floorplan.tcl]

# The net of a clock pin if it is fed from the clock port through buffers
# and inverters alone, else "".
proc ungated_leaf {iterm clock} {
  set leaf [$iterm getNet]
  set net $leaf
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock} {
        return $leaf
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![netlist::is_repeater $driver]} {
      return ""
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# Each feedback sram gets a buffer of its own, driven from the net two
# levels above the leaf of the nearest ungated register. Its clock then
# comes some 50 ps ahead of the registers that write it, which covers the
# hold that its inputs need at every corner. Hung on the leaf itself,
# several srams shared one net and its wire.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![netlist::is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [ungated_leaf [$inst findITerm CLK] core_clk]
  if {$leaf ne ""} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $leaf]
  }
}
foreach entry $::sram_clocks {
  lassign $entry sram root
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $net
    }
  }
  if {$best eq ""} {
    error "post_cts: no ungated core_clk leaf for [$sram getName]"
  }
  set parent $chosen
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![netlist::is_repeater $driver]} {
      break
    }
    set master [$driver getMaster]
    set parent [[$driver getFirstInput] getNet]
  }
  if {$parent eq $chosen} {
    error "post_cts: the leaf [$chosen getName] has no clock buffer"
  }
  regsub -all {[^A-Za-z0-9]+} [$sram getName] _ name
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $parent
  [$buffer getFirstOutput] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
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

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
