# trunk settings, overridden from the environment in trials
foreach {name value} {
  LANE_TRUNK_PIN_BUFFER 1
  LANE_TRUNK_BUFFER BUFx16f_ASAP7_75t_SL
  LANE_TRUNK_COLUMNS {1 1 2}
  LANE_TRUNK_ROWS {1 2 4}
  LANE_TRUNK_END_COPIES 2
  LANE_TRUNK_GATE_MASTER ICGx8DC_ASAP7_75t_SL
  LANE_TRUNK_GATE_SIZE 40
  LANE_TRUNK_GATE_SPAN 60
  LANE_TRUNK_GATE_MINIMUM 8
  LANE_TRUNK_LEAF_BUFFER BUFx16f_ASAP7_75t_SL
  LANE_TRUNK_LEAF_SIZE 30
  LANE_TRUNK_LEAF_SPAN 40
  LANE_TRUNK_TAP_SIZE 8
  LANE_TRUNK_TAP_SPAN 30
  LANE_TRUNK_BELOW own
  LANE_TRUNK_REPAIR 1
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[netlist::dbu $x] - [$master getWidth] / 2}] \
    [expr {[netlist::dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_centred $inst $x $y
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [netlist::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [netlist::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

proc nearest {points x y} {
  set best ""
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $index
    }
    incr index
  }
  return $chosen
}

proc gated_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Splits {x y item} triples along the longer side until each group has at
# most size members within a box of span um (half perimeter).
proc bisect {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}

proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clusters under minimum members join the nearest large one when that keeps
# it within the span, so that few outliers get a clock gate of their own.
proc merge_small {clusters minimum span} {
  set large {}
  set small {}
  foreach cluster $clusters {
    if {[llength $cluster] >= $minimum} {
      lappend large $cluster
    } else {
      lappend small $cluster
    }
  }
  if {$large eq ""} {
    return $clusters
  }
  set medians [lmap cluster $large {
    list [median [lmap point $cluster {lindex $point 0}]] [median [lmap point $cluster {lindex $point 1}]]
  }]
  set kept {}
  foreach cluster $small {
    set index [nearest $medians [median [lmap point $cluster {lindex $point 0}]] \
      [median [lmap point $cluster {lindex $point 1}]]]
    set merged [concat [lindex $large $index] $cluster]
    if {[half_perimeter $merged] <= $span} {
      lset large $index $merged
    } else {
      lappend kept $cluster
    }
  }
  return [concat $large $kept]
}

proc pin_points {iterms} {
  return [lmap iterm $iterms {concat [location [$iterm getInst]] [list $iterm]}]
}

# sinks of the port, before the trunk takes the net
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}

# H-tree
# The buffer at the pin keeps the pin's load at 2.5 fF. Without it, the pin
# drives the wire to the first level, as it did the stock tree's root.
lassign [lane::core] lx ly ux uy
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [netlist::microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
if {$::env(LANE_TRUNK_PIN_BUFFER)} {
  set top_net [clock_buffer clkbuf_trunk_root $::env(LANE_TRUNK_BUFFER) $pin_x [expr {$uy - 1.0}] $clock_net]
} else {
  set top_net $clock_net
}

set parents [list [list $pin_x $uy $top_net]]
set parent_columns 1
set parent_rows 1
set levels [llength $::env(LANE_TRUNK_COLUMNS)]
for {set level 0} {$level < $levels} {incr level} {
  set columns [lindex $::env(LANE_TRUNK_COLUMNS) $level]
  set rows [lindex $::env(LANE_TRUNK_ROWS) $level]
  set copies [expr {$level == $levels - 1 ? $::env(LANE_TRUNK_END_COPIES) : 1}]
  set width [expr {($ux - $lx) / $columns}]
  set height [expr {($uy - $ly) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set parent [lindex $parents [expr {($row * $parent_rows / $rows) * $parent_columns + $column * $parent_columns / $columns}]]
      set x [expr {$lx + ($column + 0.5) * $width}]
      set y [expr {$ly + ($row + 0.5) * $height}]
      set nets {}
      for {set copy 0} {$copy < $copies} {incr copy} {
        lappend nets [clock_buffer clkbuf_trunk_${level}_[llength $points]_$copy $::env(LANE_TRUNK_BUFFER) \
          $x [expr {$y + 1.0 * $copy}] [lindex $parent 2 0]]
      }
      lappend points [list $x $y $nets]
    }
  }
  set parents $points
  set parent_columns $columns
  set parent_rows $rows
}
set ends $parents
utl::info FLW 950 "clock_trunk: $levels levels, [llength $ends] ends of $::env(LANE_TRUNK_END_COPIES) buffers"

set gate_master [$db findMaster $::env(LANE_TRUNK_GATE_MASTER)]
set sinks {}
set clock_nets {}
if {$::env(LANE_TRUNK_BELOW) eq "builder"} {
  # The gates stay whole and stand beside the end nearest their registers,
  # and each end gets one root buffer for its ungated registers. The tree
  # builder then works on the nets below both.
  foreach gate $gates {
    $gate swapMaster $gate_master
    set spot($gate) [centre [gated_pins $gate]]
    lappend sinks [list $gate CLK]
    lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
  }
  set groups [dict create]
  foreach iterm $registers {
    dict lappend groups [nearest $ends {*}[location [$iterm getInst]]] $iterm
  }
  dict for {index group} $groups {
    set root [odb::dbInst_create $block [$db findMaster $::env(LANE_TRUNK_BUFFER)] clkbuf_trunk_registers_$index]
    set net [odb::dbNet_create $block clkbuf_trunk_registers_${index}_net]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    set spot($root) [centre $group]
    lappend sinks [list $root A]
    lappend clock_nets [$net getName]
  }
} else {
  # Each gate's registers are split into clusters, and every cluster gets a
  # gate of its own (the first keeps the original), because one gate drives at
  # most LANE_TRUNK_GATE_SIZE registers without a buffer below it.
  set clones 0
  foreach gate $gates {
    $gate swapMaster $gate_master
    set clusters [merge_small [bisect [pin_points [gated_pins $gate]] $::env(LANE_TRUNK_GATE_SIZE) \
      $::env(LANE_TRUNK_GATE_SPAN)] $::env(LANE_TRUNK_GATE_MINIMUM) $::env(LANE_TRUNK_GATE_SPAN)]
    foreach cluster [lrange $clusters 1 end] {
      set clone [odb::dbInst_create $block $gate_master clkgate_clone_$clones]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block clkgate_clone_${clones}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend sinks [list $clone CLK]
      incr clones
    }
    lappend sinks [list $gate CLK]
  }
  foreach sink $sinks {
    set gate [lindex $sink 0]
    place_centred $gate {*}[centre [gated_pins $gate]]
  }
  utl::info FLW 951 "clock_trunk: [llength $sinks] gates ($::env(LANE_TRUNK_GATE_MASTER)), $clones of them clones"

  # ungated registers in clusters, each on a leaf buffer
  set leaf_count 0
  foreach cluster [bisect [pin_points $registers] $::env(LANE_TRUNK_LEAF_SIZE) $::env(LANE_TRUNK_LEAF_SPAN)] {
    set pins [lmap point $cluster {lindex $point 2}]
    set leaf [odb::dbInst_create $block [$db findMaster $::env(LANE_TRUNK_LEAF_BUFFER)] clkbuf_trunk_leaf_$leaf_count]
    set net [odb::dbNet_create $block clkbuf_trunk_leaf_${leaf_count}_net]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    place_centred $leaf {*}[centre $pins]
    lappend sinks [list $leaf A]
    incr leaf_count
  }
  utl::info FLW 952 "clock_trunk: [llength $registers] ungated registers on $leaf_count leaves"

  # Sinks in small clusters get a tap buffer of their own at the cluster's
  # median, so that the nets of the H-tree's last level carry few loads.
  set tap_count 0
  if {$::env(LANE_TRUNK_TAP_SIZE) > 0} {
    set points [lmap sink $sinks {concat [location [lindex $sink 0]] [list $sink]}]
    set sinks {}
    foreach cluster [bisect $points $::env(LANE_TRUNK_TAP_SIZE) $::env(LANE_TRUNK_TAP_SPAN)] {
      set members [lmap point $cluster {lindex $point 2}]
      set tap [odb::dbInst_create $block [$db findMaster $::env(LANE_TRUNK_BUFFER)] clkbuf_trunk_tap_$tap_count]
      set net [odb::dbNet_create $block clkbuf_trunk_tap_${tap_count}_net]
      $net setSigType CLOCK
      [$tap findITerm Y] connect $net
      foreach member $members {
        lassign $member inst pin
        [$inst findITerm $pin] connect $net
      }
      place_centred $tap [median [lmap point $cluster {lindex $point 0}]] [median [lmap point $cluster {lindex $point 1}]]
      lappend sinks [list $tap A]
      incr tap_count
    }
  }
  utl::info FLW 953 "clock_trunk: $tap_count tap buffers"
}

# The sinks of each H-tree end are shared among its copies by their bearing
# from it, so that each copy's net stays on one side.
foreach sink $sinks {
  set inst [lindex $sink 0]
  if {![info exists spot($inst)]} {
    set spot($inst) [location $inst]
  }
}
set by_end [dict create]
foreach sink $sinks {
  dict lappend by_end [nearest $ends {*}$spot([lindex $sink 0])] $sink
}
dict for {index members} $by_end {
  lassign [lindex $ends $index] end_x end_y end_nets
  set bearings [lmap sink $members {
    lassign $spot([lindex $sink 0]) x y
    list [expr {atan2($y - $end_y, $x - $end_x)}] $sink
  }]
  set bearings [lsort -real -index 0 $bearings]
  set count [llength $bearings]
  set copies [llength $end_nets]
  for {set position 0} {$position < $count} {incr position} {
    lassign [lindex $bearings $position 1] inst pin
    [$inst findITerm $pin] connect [lindex $end_nets [expr {$position * $copies / $count}]]
    if {$::env(LANE_TRUNK_BELOW) eq "builder"} {
      place_centred $inst $end_x $end_y
    }
  }
}

detailed_placement

# The clones share their gate's enable, whose net now runs across the lane
# (an AND3x1 drove eleven gates at 575 ps of slew), so the design's nets are
# repaired once more. Clock nets are left alone by the repair.
if {$::env(LANE_TRUNK_REPAIR)} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
set ::trunk_clock_nets $clock_nets
