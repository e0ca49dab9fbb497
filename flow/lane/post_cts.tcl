source [file join [file dirname [info script]] floorplan.tcl]

# The clock net of a register if only buffers and inverters lie between it
# and the clock port, else "".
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

# Every SRAM gets a clock buffer of its own beside its pins, fed five
# buffers above the nearest ungated leaf, so the SRAMs are clocked early.
# On one shared leaf the clock pins took 340 ps of wire, and at leaf level
# the write data still missed the SRAM's 50 ps hold by 85 ps. The 218 ps
# clock-to-output keeps the read side clear of hold.
set block [ord::get_db_block]
set parents {}
foreach inst [$block getInsts] {
  if {![netlist::is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set leaf [ungated_leaf $clock_pin core_clk]
  if {$leaf eq ""} {
    continue
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [netlist::is_repeater [$iterm getInst]]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      set net [[$driver getFirstInput] getNet]
      for {set level 1} {$level < $lane::sram_clock_lift} {incr level} {
        set above ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal] && [netlist::is_repeater [$candidate getInst]]} {
            set above [[[$candidate getInst] getFirstInput] getNet]
          }
        }
        if {$above eq ""} {
          break
        }
        set net $above
      }
      lappend parents [list $x $y $net]
    }
  }
}
set parents [lsort -unique $parents]

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach sram $::sram_insts {
  set box [$sram getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach parent $parents {
    lassign $parent x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $net
    }
  }
  if {$best eq ""} {
    error "post_cts: no ungated core_clk leaf for [$sram getName]"
  }
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] connect $net
  }
  $buffer setLocation [expr {$pin_x - [netlist::dbu 3.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "post_cts: [$sram getName] clocked by [$buffer getName] from [$chosen getName]"
  incr index
}

# Port delays now count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup

# Hold repair stalled at -36 ps on a few scan inputs of the register file
# and kept adding buffers without gain (7,800 buffers, 5.9% of area). It is
# capped, and the cap's RSZ-0060 error ends the pass without ending the run.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(LANE_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 932 "post_cts: hold repair stopped: $message"
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
