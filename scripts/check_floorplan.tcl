# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB, PLACED_ODB and
# SCAN_CHAINS set; exits 1 on any miss
source [file join [file dirname [info script]] .. flow common checks.tcl]
source [file join [file dirname [info script]] .. flow common scan.tcl]
source [file join [file dirname [info script]] .. flow lane floorplan.tcl]
source [file join [file dirname [info script]] floorplan_common.tcl]

foreach name {FLOORPLAN_ODB PLACED_ODB SCAN_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or names no file"
    exit 1
  }
}

set utilization_band {0.45 0.55}
set sides {
  west  {M4 M6} {tone_in_* pre_in_*}
  east  {M4 M6} {tone_out_* pre_out_*}
  north {M5}    {core_clk core_rst_n lane_id* tone_credit tone_done pre_rd_* reg_*}
  south {M5}    {scan_en scan_in* scan_out*}
}
set top_layer M6
set chain_count 8
set channel_density 0.10

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc inst_area {block inst} {
  set master [$inst getMaster]
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

floorplan::utilization $::env(FLOORPLAN_ODB) $utilization_band

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# pin sides and layers
floorplan::pin_sides $block $sides
floorplan::clock_in_middle $block

# chain pins of one bit at one height on both edges
set skewed 0
foreach {west_pattern east_prefix west_prefix} {pre_in_* pre_out_ pre_in_ tone_in_* tone_out_ tone_in_} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $west_pattern $name]} {
      continue
    }
    set partner [$block findBTerm [string map [list $west_prefix $east_prefix] $name]]
    set a [[lindex [$bterm getBPins] 0] getBBox]
    set b [[lindex [$partner getBPins] 0] getBBox]
    if {[$a yMin] != [$b yMin]} {
      checks::fail "$name and [$partner getName] lie at different heights"
      incr skewed
    }
  }
}
if {!$skewed} {
  checks::pass "chain pins of each bit lie at one height on both edges"
}

# routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  checks::fail "the routing layers reach level [$block getMaxRoutingLayer], above $top_layer"
} else {
  checks::pass "routing held to $top_layer and below"
}
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  checks::fail "$high supply shapes or pins lie above $top_layer"
} else {
  checks::pass "supply straps and pins on $top_layer and below"
}

# pins clear of the supply straps on their layer
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend straps [list $net [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set clashes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach strap $straps {
    lassign $strap net layer x0 y0 x1 y1
    if {$layer eq [$pin getTechLayer] && $x1 > [$pin xMin] && $x0 < [$pin xMax] &&
        $y1 > [$pin yMin] && $y0 < [$pin yMax]} {
      checks::fail "pin [$bterm getName] overlaps a $net strap"
      incr clashes
    }
  }
}
if {!$clashes} {
  checks::pass "no pin overlaps a supply strap"
}

# SRAMs: two columns of three at the east side, pins facing west
set srams [netlist::masters_named $lane::sram_master]
set wrong 0
foreach sram $srams {
  if {[$sram getOrient] ni {R0 MY}} {
    checks::fail "[$sram getName] is in [$sram getOrient]"
    incr wrong
  }
  set pin_side [expr {[$sram getOrient] eq "R0" ? "west" : "east"}]
  if {$pin_side ne "west"} {
    checks::fail "[$sram getName] has its pins to the $pin_side"
    incr wrong
  }
}
set xs [lsort -unique [lmap sram $srams {lindex [$sram getOrigin] 0}]]
set ys [lsort -unique [lmap sram $srams {lindex [$sram getOrigin] 1}]]
if {[llength $srams] != 6 || [llength $xs] != 2 || [llength $ys] != 3} {
  checks::fail "[llength $srams] SRAMs in [llength $xs] columns and [llength $ys] rows, planned 6 in 2 by 3"
  incr wrong
}
if {[um $block [expr {[$die xMax] - [lindex $xs end]}]] > 20.0} {
  checks::fail "the east SRAM column stands [um $block [expr {[$die xMax] - [lindex $xs end]}]] um from the east edge"
  incr wrong
}
if {!$wrong} {
  checks::pass "SRAMs in two columns of three at the east side, in R0, pins facing west"
}

# channel keep-outs
set soft 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  incr soft
  set area [expr {[um $block [[$blockage getBBox] getDX]] * [um $block [[$blockage getBBox] getDY]]}]
  set inside 0.0
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [floorplan::is_physical $inst]} {
      continue
    }
    lassign [scan::centre $inst] x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set inside [expr {$inside + [inst_area $block $inst]}]
    }
  }
  set density [expr {$inside / $area}]
  if {$density > $channel_density} {
    checks::fail [format "channel keep-out at %.1f um holds cells at %.0f%% density" [um $block [$box xMin]] [expr {100 * $density}]]
  } else {
    checks::pass [format "channel keep-out at %.1f um holds cells at %.0f%% density" [um $block [$box xMin]] [expr {100 * $density}]]
  }
}
if {$soft != 2} {
  checks::fail "$soft soft blockages, planned 2 (the SRAM pin channels)"
}

# clamp region
set region [$block findRegion eco_clamp]
if {$region eq "NULL"} {
  checks::fail "no eco_clamp region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set area [expr {[um $block [$box getDX]] * [um $block [$box getDY]]}]
  set inside 0.0
  foreach inst [$block getInsts] {
    if {[floorplan::is_physical $inst]} {
      continue
    }
    lassign [scan::centre $inst] x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set inside [expr {$inside + [inst_area $block $inst]}]
    }
  }
  set density [expr {$inside / $area}]
  set message [format "clamp region %.1f x %.1f um at %.0f%% density" [um $block [$box getDX]] [um $block [$box getDY]] [expr {100 * $density}]]
  if {$density > $lane::eco_density + 0.005} {
    checks::fail "$message, above [expr {100 * $lane::eco_density}]%"
  } else {
    checks::pass $message
  }
  set registers {}
  foreach pattern [concat $lane::pivot_registers $lane::status_registers] {
    lappend registers {*}[netlist::find_insts $pattern]
  }
  set astray 0
  foreach register $registers {
    lassign [scan::centre $register] x y
    if {!($x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax])} {
      checks::fail "[$register getName] lies outside the clamp region"
      incr astray
    }
    set driver ""
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [scan::is_clock_gate $driver] || ![netlist::is_repeater $driver]} {
        break
      }
      set net [[$driver getFirstInput] getNet]
    }
    if {$driver ne "" && [scan::is_clock_gate $driver]} {
      checks::fail "[$register getName] is clocked through the gate [$driver getName]"
      incr astray
    }
  }
  if {![llength $registers]} {
    checks::fail "no pivot or status registers found"
  } elseif {!$astray} {
    checks::pass "[llength $registers] pivot and status registers in the region, on the ungated clock"
  }
}

# scan chains against the chain file
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan::is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[netlist::is_repeater $inst]} {
          lappend next {*}[netlist::output_nets $inst]
        }
      }
    }
    set nets $next
  }
  return $found
}

set listed [dict create]
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> chain input output]} {
    dict set listed $chain [list $input $output {}]
  } else {
    lassign [dict get $listed $chain] input output members
    dict set listed $chain [list $input $output [linsert $members end $line]]
  }
}
close $file

set all_flops 0
foreach inst [$block getInsts] {
  if {[scan::is_scan_flop $inst]} {
    incr all_flops
  }
}
set chained 0
set lengths {}
set broken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $listed $chain]} {
    checks::fail "chain $chain is missing from the chain file"
    incr broken
    continue
  }
  lassign [dict get $listed $chain] input output members
  set net [[$block findBTerm $input] getNet]
  set traced {}
  while 1 {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      if {[llength $traced] > $all_flops} {
        break
      }
      lappend traced [$flop getName]
      if {[scan::clock_root [$flop findITerm CLK]] ne "core_clk"} {
        checks::fail "chain $chain: [$flop getName] is not on core_clk"
        incr broken
      }
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports $output] >= 0} {
      break
    }
    checks::fail "chain $chain breaks after [llength $traced] flops ([llength $flops] scan loads, ports [lmap port $ports {lindex $port 1}])"
    incr broken
    break
  }
  if {$traced ne $members} {
    checks::fail "chain $chain in the database differs from the chain file"
    incr broken
  }
  foreach pattern {*stage1*} {
    if {[string match $pattern [lindex $traced end]] && [scan::second_stage [$block findInst [lindex $traced end]]] ne ""} {
      checks::fail "chain $chain ends on the synchronizer stage [lindex $traced end]"
      incr broken
    }
  }
  incr chained [llength $traced]
  lappend lengths [llength $traced]
}
if {$chained != $all_flops} {
  checks::fail "$chained of $all_flops scan flops are on the chains"
  incr broken
}
set enable [[$block findBTerm scan_en] getNet]
set loose_enable 0
foreach inst [$block getInsts] {
  if {[scan::is_scan_flop $inst]} {
    set net [[$inst findITerm SE] getNet]
    set reached 0
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
      if {$net eq $enable} {
        set reached 1
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![netlist::is_repeater $driver]} {
        break
      }
      set net [[$driver getFirstInput] getNet]
    }
    if {!$reached} {
      incr loose_enable
    }
  }
}
if {$loose_enable} {
  checks::fail "$loose_enable scan flops have SE off scan_en"
  incr broken
}
if {!$broken && [llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 2} {
    checks::fail "chain lengths $lengths differ by $spread"
  } else {
    checks::pass "$chain_count chains of $lengths flops cover all $all_flops scan flops, on core_clk, SE on scan_en"
  }
}

checks::finish
