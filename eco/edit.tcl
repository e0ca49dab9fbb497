namespace eval edit {
  variable block
  variable patched
  variable patched_ids
  variable base_index
  variable mapped [dict create]
  variable added {}
  variable registers [dict create]
  variable removed {}
  variable moved {}
  variable touched [dict create]
  variable dropped {}
  variable endpoints {}
  variable buffered_ports {}
  variable serial 0

  proc read_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
  }

  proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        return 1
      }
    }
    return 0
  }

  proc start {db_block netlist ids index} {
    variable block $db_block
    variable patched $netlist
    variable patched_ids $ids
    variable base_index $index
    interp recursionlimit {} 20000
  }

  proc touch {net} {
    variable touched
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }

  proc new_net {} {
    variable block
    variable serial
    return [odb::dbNet_create $block eco_net_[incr serial]]
  }

  proc new_inst {master_name name} {
    variable block
    variable added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    return $inst
  }

  proc hook {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }

  # new registers under their own names, as scan flops
  proc add_registers {sinks} {
    variable block
    variable patched
    variable registers
    foreach sink $sinks {
      lassign $sink owner pin
      if {$owner eq "port" || [$block findInst $owner] ne "NULL" || [dict exists $registers $owner]} {
        continue
      }
      set source [$patched findInst $owner]
      set twin [scan::twin_of [[$source getMaster] getName]]
      if {$twin eq ""} {
        error "eco: new register $owner is a [[$source getMaster] getName], which has no scan twin"
      }
      set flop [new_inst $twin $owner]
      set output [new_net]
      [$flop findITerm QN] connect $output
      touch $output
      dict set registers $owner $flop
      utl::info FLW 951 "eco: new register $owner ($twin)"
    }
  }

  # the database net of a frozen netlist net, through its port or driver
  proc frozen_net {net} {
    variable block
    set port [cones::input_port $net]
    if {$port ne ""} {
      return [[$block findBTerm $port] getNet]
    }
    set source [cones::driver $net]
    if {$source eq ""} {
      return "NULL"
    }
    set inst [$block findInst [[$source getInst] getName]]
    if {$inst eq "NULL"} {
      return "NULL"
    }
    set iterm [$inst findITerm [[$source getMTerm] getName]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }

  proc leaf_net {key} {
    variable block
    lassign $key kind owner pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $owner]
      if {[$bterm getNet] eq "NULL"} {
        $bterm connect [new_net]
      }
      return [$bterm getNet]
    }
    set iterm [[$block findInst $owner] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net]
    }
    return [$iterm getNet]
  }

  # The database net for a net of the patched netlist. Nets that the frozen
  # netlist has with the same structure are reused, the rest of the cone is
  # copied gate by gate.
  proc net_for {net} {
    variable mapped
    variable patched_ids
    variable base_index
    set id [dict get $patched_ids [$net getId]]
    if {[dict exists $mapped $id]} {
      return [dict get $mapped $id]
    }
    set key [dict get $cones::structure $id]
    set found "NULL"
    if {[dict exists $base_index $id]} {
      set found [frozen_net [dict get $base_index $id]]
    }
    if {$found eq "NULL"} {
      switch [lindex $key 0] {
        port - reg {
          set found [leaf_net $key]
        }
        open {
          error "eco: [$net getName] has no driver in the patched netlist"
        }
        default {
          set found [copy_gate $net $id]
        }
      }
    }
    dict set mapped $id $found
    return $found
  }

  proc copy_gate {net id} {
    variable mapped
    variable serial
    set source [cones::driver $net]
    set gate [$source getInst]
    set copy [new_inst [[$gate getMaster] getName] eco_[incr serial]]
    set output [new_net]
    [$copy findITerm [[$source getMTerm] getName]] connect $output
    touch $output
    dict set mapped $id $output
    foreach iterm [cones::signal_iterms $gate] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set input [net_for [$iterm getNet]]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input
      touch $input
    }
    return $output
  }

  proc connect_sink {sink} {
    variable block
    variable patched
    variable registers
    variable dropped
    variable endpoints
    lassign $sink owner pin
    if {$owner eq "port"} {
      error "eco: output port $pin changes, which this script does not handle"
    }
    set inst [$block findInst $owner]
    if {$pin eq "CLK"} {
      if {![dict exists $registers $owner]} {
        error "eco: the clock of $owner changes"
      }
      return
    }
    set net [net_for [cones::sink_net $patched $sink]]
    lappend endpoints $owner/$pin
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} {
      return
    }
    if {$old ne "NULL"} {
      lappend dropped [$old getName]
    }
    hook $iterm $net
  }

  # cells left without loads by the rewiring, back to the registers
  proc sweep {} {
    variable block
    variable dropped
    variable removed
    set queue $dropped
    while {[llength $queue]} {
      set name [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
      }
      set source ""
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      if {$source ne ""} {
        if {[cones::is_sequential $source]} {
          continue
        }
        foreach iterm [cones::signal_iterms $source] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
            touch [$iterm getNet]
          }
        }
        lassign [$source getLocation] x y
        lappend removed [list [$source getName] [[$source getMaster] getName] $x $y]
        odb::dbInst_destroy $source
      }
      odb::dbNet_destroy $net
    }
    utl::info FLW 952 "eco: [llength $removed] cells of the frozen cones removed"
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # mean place of the placed cells that share a net with the cell
  proc pull {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [cones::signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
          lassign [centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # New cells go to the mean place of their neighbours, held inside the
  # region, and only they are legalised.
  proc place {region_name} {
    variable block
    variable added
    set region [$block findRegion $region_name]
    set group [$block findGroup $region_name]
    set box [lindex [$region getBoundaries] 0]

    set placed [dict create]
    set new [dict create]
    foreach inst $added {
      dict set new [$inst getName] 1
    }
    foreach inst [$block getInsts] {
      if {![dict exists $new [$inst getName]] && [$inst isPlaced]} {
        dict set placed [$inst getName] 1
      }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set pass 0} {$pass < 4} {incr pass} {
      foreach inst $added {
        set point [pull $inst $placed]
        if {$point eq ""} {
          set point [list $centre_x $centre_y]
        }
        lassign $point x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$box yMin]), [$box yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      foreach inst $added {
        dict set placed [$inst getName] 1
      }
    }
    foreach inst $added {
      $group addInst $inst
    }
    legalize
    utl::info FLW 953 "eco: [llength $added] cells placed in $region_name"
  }

  # detailed placement with every frozen cell locked
  proc legalize {} {
    variable block
    variable added
    variable moved
    set new [dict create]
    foreach inst $added {
      dict set new [$inst getName] 1
    }
    set frozen [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $new [$inst getName]]} {
        continue
      }
      dict set frozen [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
      set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    detailed_placement
    dict for {name state} $frozen {
      lassign $state status location orient
      set inst [$block findInst $name]
      $inst setPlacementStatus $status
      if {([$inst getLocation] ne $location || [$inst getOrient] ne $orient) && $name ni $moved} {
        lappend moved $name
      }
    }
    check_placement -verbose
    utl::info FLW 958 "eco: [llength $moved] frozen cells moved so far"
  }

  proc violating_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    return [lsort -unique $pins]
  }

  # A net that the patch loads beyond its slew or capacitance limit gets a
  # buffer beside its driver for the new loads. Nets that broke the limit
  # before the patch are left alone.
  proc repair_drive {frozen_violations buffer_master} {
    variable block
    variable added
    variable touched
    variable serial
    set new [dict create]
    foreach inst $added {
      dict set new [$inst getName] 1
    }
    set frozen_nets [dict create]
    foreach pin $frozen_violations {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net ne ""} {
        dict set frozen_nets [get_full_name $net] 1
      }
    }
    set nets [dict create]
    foreach pin [violating_pins] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $frozen_nets $name]} {
        dict set nets $name 1
      }
    }
    set count 0
    dict for {name flag} $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set source [cones::driver $net]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $new [[$iterm getInst] getName]]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$source eq "" || ![llength $loads]} {
        utl::warn FLW 959 "eco: $name breaks a drive limit and has no new loads to buffer"
        continue
      }
      lassign [centre [$source getInst]] x y
      set buffer [add_buffer $buffer_master $loads $x $y eco_drive]
      touch $net
      utl::info FLW 960 "eco: [llength $loads] new loads of $name behind [$buffer getName]"
      incr count
    }
    return $count
  }

  # An input port that only the patch reads gets a buffer at its pin, as
  # the flow's port buffering gives every other one.
  proc buffer_ports {master} {
    variable block
    variable added
    variable touched
    variable buffered_ports
    set new [dict create]
    foreach inst $added {
      dict set new [$inst getName] 1
    }
    set count 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $touched [$net getName]]} {
        continue
      }
      set loads {}
      set frozen 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $new [[$iterm getInst] getName]]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } else {
          set frozen 1
        }
      }
      if {$frozen || ![llength $loads]} {
        continue
      }
      set box [$bterm getBBox]
      set buffer [add_buffer $master $loads [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] eco_port]
      utl::info FLW 963 "eco: input [$bterm getName] buffered by [$buffer getName]"
      lappend buffered_ports [$bterm getName]
      incr count
    }
    return $count
  }

  # insert_buffer appends a number to the names it is given
  proc add_buffer {master loads x y prefix} {
    variable block
    variable added
    set inst [insert_buffer -buffer_cell $master -load_pins $loads \
      -location [list [netlist::microns $x] [netlist::microns $y]] \
      -buffer_name $prefix -net_name ${prefix}_net]
    set buffer [$block findInst [get_full_name $inst]]
    lappend added $buffer
    touch [[$buffer getFirstOutput] getNet]
    return $buffer
  }

  # Delay buffers ahead of the patched register inputs that miss hold. A
  # path from a port that only the patch reads takes its own margin.
  proc repair_hold {buffer_master margin port_margin estimate} {
    variable block
    variable endpoints
    variable added
    variable serial
    variable buffered_ports
    for {set round 0} {$round < 8} {incr round} {
      set count 0
      foreach name $endpoints {
        set pin [get_pins $name]
        set ends [find_timing_paths -to $pin -path_delay min -scenes fast]
        set slack [slack_of $ends]
        set target $margin
        foreach end $ends {
          if {[get_full_name [lindex [[$end path] pins] end]] in $buffered_ports} {
            set target $port_margin
          }
        }
        if {$slack eq "" || $slack >= $target} {
          continue
        }
        set split [string last / $name]
        lassign [centre [$block findInst [string range $name 0 $split-1]]] x y
        set buffer [add_buffer $buffer_master $pin $x $y eco_hold]
        utl::info FLW 961 [format "eco: hold %.1f ps at %s, %s added" $slack $name [$buffer getName]]
        incr count
      }
      if {!$count} {
        return
      }
      legalize
      {*}$estimate
    }
  }

  proc read_chains {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> number input output]} {
        lappend chains [list $number $input $output {}]
      } elseif {$line ne ""} {
        set chain [lindex $chains end]
        lset chain 3 [concat [lindex $chain 3] [list $line]]
        lset chains end $chain
      }
    }
    close $file
    return $chains
  }

  proc write_chains {chains path} {
    set file [open $path w]
    foreach chain $chains {
      lassign $chain number input output members
      puts $file "chain $number $input $output [llength $members]"
      foreach member $members {
        puts $file $member
      }
    }
    close $file
  }

  proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  # Each new flop takes the clock net of the nearest register on the same
  # clock in the patched netlist, and goes into the chain right after the
  # nearest scan flop on that net, so that its shift paths see no skew.
  proc join_clock_and_scan {chains_in chains_out} {
    variable block
    variable patched
    variable patched_ids
    variable registers
    variable endpoints
    set chains [read_chains $chains_in]
    dict for {name flop} $registers {
      set clock_id [cones::net_id $patched_ids [[[$patched findInst $name] findITerm CLK] getNet]]
      set best ""
      foreach source [$patched getInsts] {
        set other [$block findInst [$source getName]]
        if {$other eq "NULL" || $other eq $flop || [dict exists $registers [$source getName]]
            || ![scan::is_scan_flop $other]} {
          continue
        }
        set clock_pin [$source findITerm CLK]
        if {$clock_pin eq "NULL" || [cones::net_id $patched_ids [$clock_pin getNet]] != $clock_id} {
          continue
        }
        set gap [distance $flop $other]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set leaf [[$other findITerm CLK] getNet]
          set partner [$other getName]
        }
      }
      if {$best eq ""} {
        error "eco: no register shares the clock of $name"
      }
      hook [$flop findITerm CLK] $leaf
      utl::info FLW 954 "eco: $name clocked from [$leaf getName], the leaf of $partner"

      set best ""
      for {set index 0} {$index < [llength $chains]} {incr index} {
        set members [lindex $chains $index 3]
        for {set position 0} {$position < [llength $members]} {incr position} {
          set other [$block findInst [lindex $members $position]]
          if {[[$other findITerm CLK] getNet] ne $leaf} {
            continue
          }
          set gap [distance $flop $other]
          if {$best eq "" || $gap < $best} {
            set best $gap
            set place [list $index $position]
          }
        }
      }
      lassign $place index position
      lassign [lindex $chains $index] number input output members
      set previous [$block findInst [lindex $members $position]]
      if {$position + 1 < [llength $members]} {
        set next [[$block findInst [lindex $members $position+1]] findITerm SI]
      } else {
        regexp {\[(\d+)\]} $input -> port_index
        set next [[$block findInst scan_out_buffer_$port_index] getFirstInput]
      }
      hook [$flop findITerm SI] [$next getNet]
      hook $next [[$flop findITerm QN] getNet]
      hook [$flop findITerm SE] [[$previous findITerm SE] getNet]
      lappend endpoints $name/SI
      if {[[$next getMTerm] getName] eq "SI"} {
        lappend endpoints [[$next getInst] getName]/SI
      }
      lset chains $index 3 [linsert $members $position+1 $name]
      utl::info FLW 955 "eco: $name joins chain $number after [$previous getName]"
    }
    write_chains $chains $chains_out
  }

  proc report_cells {path} {
    variable added
    variable removed
    variable moved
    set file [open $path w]
    puts $file "added [llength $added]"
    foreach inst $added {
      lassign [$inst getLocation] x y
      puts $file [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [netlist::microns $x] [netlist::microns $y]]
    }
    puts $file "removed [llength $removed]"
    foreach cell $removed {
      lassign $cell name master x y
      puts $file [format "  %s %s %.3f %.3f" $name $master [netlist::microns $x] [netlist::microns $y]]
    }
    puts $file "moved [llength $moved]"
    foreach name $moved {
      puts $file "  $name"
    }
    close $file
    set masters [dict create]
    foreach inst $added {
      dict incr masters [[$inst getMaster] getName]
    }
    utl::info FLW 956 "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved"
    dict for {master count} $masters {
      puts [format "  %-24s %d" $master $count]
    }
  }

  proc destroy_touched_wires {} {
    variable block
    variable touched
    set count 0
    dict for {name flag} $touched {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::info FLW 957 "eco: wires of $count touched nets removed, [dict size $touched] nets touched"
  }

  proc detailed_route {drc_report} {
    variable block
    set arguments [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
      set arguments [concat $arguments $::env(DETAILED_ROUTE_ARGS)]
    }
    detailed_route_clearing $block $arguments [file rootname $drc_report]_drt.log
  }

  # timing
  proc slack_of {paths} {
    if {![llength $paths]} {
      return ""
    }
    return [lindex [lsort -real [lmap path $paths {sta::time_sta_ui [$path slack]}]] 0]
  }

  proc path_slack {from to kind scene} {
    set to_cells [get_cells -quiet $to]
    set options [list -to $to_cells -path_delay $kind -scenes $scene -group_path_count 200]
    if {$from ne ""} {
      lappend options -from [get_cells -quiet $from]
    }
    return [slack_of [find_timing_paths {*}$options]]
  }

  # worst slack at the inputs that the patch rewires or adds
  proc endpoint_slack {names kind scene} {
    set pins {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      return ""
    }
    return [slack_of [find_timing_paths -to $pins -path_delay $kind -scenes $scene -group_path_count 200]]
  }

  proc timing_figures {{names {}}} {
    set pivots {u_rsqrt/pivot* u_rsqrt/norm*}
    set first {u_rsqrt/first_*}
    set status {u_regs/sticky_* u_regs/reg_rsp_data*}
    return [dict create \
      patched_setup [endpoint_slack $names max slow] \
      patched_hold [endpoint_slack $names min fast] \
      pivot_setup [path_slack $pivots $first max slow] \
      pivot_hold [path_slack $pivots $first min fast] \
      status_setup [path_slack {} $status max slow] \
      status_hold [path_slack {} $status min fast] \
      setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
      setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
      hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
      slew_violations [sta::max_slew_violation_count] \
      capacitance_violations [sta::max_capacitance_violation_count]]
  }

  proc report_timing {tag} {
    puts "\n$tag: pivot register to the first stage, slow"
    report_checks -from [get_cells {u_rsqrt/pivot* u_rsqrt/norm*}] -to [get_cells u_rsqrt/first_*] \
      -path_delay max -scenes slow -digits 1 -fields {fanout cap slew}
    puts "\n$tag: status registers, slow"
    report_checks -to [get_cells {u_regs/sticky_* u_regs/reg_rsp_data*}] -path_delay max -scenes slow -digits 1
  }

  proc report_figures {before after} {
    puts "\neco timing (ps)              frozen    patched"
    dict for {name value} $before {
      set patched [dict get $after $name]
      puts [format "  %-24s %9s %9s" $name \
        [expr {$value eq "" ? "-" : [format %.1f $value]}] [expr {$patched eq "" ? "-" : [format %.1f $patched]}]]
    }
  }
}
