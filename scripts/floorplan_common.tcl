namespace eval floorplan {
  proc is_physical {inst} {
    return [regexp {WELLTAP|ENDCAP|SPACER} [[$inst getMaster] getType]]
  }

  # Utilization counts scan flops and no taps, on the floorplan database.
  # Instances of lane_master are taken out of the core area. Returns the
  # floorplan's block.
  proc utilization {path band {lane_master ""}} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set units [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set lanes 0.0
    set flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[is_physical $inst]} {
        continue
      }
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
      if {[$master getName] eq $lane_master} {
        set lanes [expr {$lanes + $area}]
      } elseif {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } else {
        set cells [expr {$cells + $area}]
      }
      if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
        if {[string match SDF* [$master getName]]} {
          incr scan_flops
        }
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set utilization [expr {($cells + $macros) / ($core_area - $lanes)}]
    if {$lane_master eq ""} {
      set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $utilization}] $cells $macros $core_area]
    } else {
      set message [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2 less %.0f um2 of lanes)" \
        [expr {100 * $utilization}] $cells $macros $core_area $lanes]
    }
    lassign $band low high
    if {$utilization < $low || $utilization > $high} {
      checks::fail "$message, outside [expr {100 * $low}] to [expr {100 * $high}]%"
    } else {
      checks::pass $message
    }
    if {$scan_flops != $flops} {
      checks::fail "[expr {$flops - $scan_flops}] of $flops flops are not scan flops"
    } else {
      checks::pass "all $flops flops are scan flops"
    }
    return $block
  }

  # sides holds an edge, its layers and its port patterns for each edge. An
  # empty layer list takes any layer.
  proc pin_sides {block sides} {
    set die [$block getDieArea]
    set misplaced 0
    set layered 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set pin [lindex [$bterm getBPins] 0]
      set box [$pin getBBox]
      set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
      set side ""
      if {[$box xMin] == [$die xMin]} {set side west}
      if {[$box xMax] == [$die xMax]} {set side east}
      if {[$box yMax] == [$die yMax]} {set side north}
      if {[$box yMin] == [$die yMin]} {set side south}
      set expected ""
      foreach {edge layers patterns} $sides {
        foreach pattern $patterns {
          if {$expected eq "" && [string match $pattern $name]} {
            set expected $edge
            set expected_layers $layers
          }
        }
      }
      if {$expected eq ""} {
        checks::fail "pin $name has no planned side"
        incr misplaced
      } elseif {$side ne $expected || ([llength $expected_layers] && $layer ni $expected_layers)} {
        checks::fail "pin $name is on the $side edge on $layer, planned $expected on [join $expected_layers]"
        incr misplaced
      }
      if {[llength $expected_layers]} {
        set layered 1
      }
    }
    if {!$misplaced} {
      checks::pass "[llength [$block getBTerms]] pins on their planned sides[expr {$layered ? " and layers" : ""}]"
    }
  }

  proc clock_in_middle {block} {
    set die [$block getDieArea]
    set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) /
                      double([$block getDbUnitsPerMicron])}]
    if {$offset > 2.0} {
      checks::fail [format "core_clk lies %.2f um from the middle of the north edge" $offset]
    } else {
      checks::pass [format "core_clk within %.2f um of the middle of the north edge" $offset]
    }
  }
}
