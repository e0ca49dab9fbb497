source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count 2
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set pivots [get_cells {u_rsqrt/pivot* u_rsqrt/norm*}]
set first [get_cells u_rsqrt/first_*]

proc pivot_slack {pivots first} {
  set paths [find_timing_paths -from $pivots -to $first -path_delay max -scenes slow -group_path_count 100]
  return [lindex [lsort -real [lmap path $paths {sta::time_sta_ui [$path slack]}]] 0]
}

# frozen first stage
puts [format "\nfrozen: pivot to rsqrt first stage, worst setup slack %.1f ps at slow" [pivot_slack $pivots $first]]
report_checks -from $pivots -to $first -path_delay max -scenes slow -digits 1

# clamp cells
set group [$block findGroup eco_clamp]
set added {}

proc add_cell {master name} {
  global block group added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $group addInst $inst
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc hook {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# The flops have QN only, so the netlist reads every pivot bit inverted.
set registers {}
set inverted {}
for {set bit 0} {$bit < 20} {incr bit} {
  set register [$block findInst "u_rsqrt/pivot\\\[$bit\\\]\$_DFF_P_"]
  lappend registers $register
  lappend inverted [output_net $register QN]
}
set norm_inverted [output_net [$block findInst {u_rsqrt/norm$_DFF_P_}] QN]

# compare with the floor: below = x[19] | x[18:8] == 0
set groups {{18 17 16 15} {14 13 12 11} {10 9 8}}
set zero_nets {}
foreach bits $groups {
  set size [llength $bits]
  set gate [add_cell AND${size}x1_ASAP7_75t_L eco_clamp_zero[llength $zero_nets]]
  set net [add_net eco_clamp_zero[llength $zero_nets]]
  foreach bit $bits pin [lrange {A B C D} 0 $size-1] {
    hook $gate $pin [lindex $inverted $bit]
  }
  hook $gate Y $net
  lappend zero_nets $net
}

set any [add_cell NAND3x1_ASAP7_75t_L eco_clamp_any]
set any_net [add_net eco_clamp_any]
foreach net $zero_nets pin {A B C} {
  hook $any $pin $net
}
hook $any Y $any_net

set below [add_cell NAND2x1_ASAP7_75t_L eco_clamp_below]
set below_net [add_net eco_clamp_below]
hook $below A [lindex $inverted 19]
hook $below B $any_net
hook $below Y $below_net

set select [add_cell AND2x2_ASAP7_75t_L eco_clamp_select]
set select_net [add_net eco_clamp_select]
hook $select A $norm_inverted
hook $select B $below_net
hook $select Y $select_net

set select_inverted [add_cell NAND2x1_ASAP7_75t_L eco_clamp_select_inverted]
set select_inverted_net [add_net eco_clamp_select_inverted]
hook $select_inverted A $norm_inverted
hook $select_inverted B $below_net
hook $select_inverted Y $select_inverted_net

set buffer [add_cell BUFx6f_ASAP7_75t_L eco_clamp_buffer]
set buffer_net [add_net eco_clamp_buffer]
hook $buffer A $select_net
hook $buffer Y $buffer_net

# one gate per bit between the pivot register and its first-stage loads;
# the scan input of the next flop stays on the register output
for {set bit 0} {$bit < 20} {incr bit} {
  set source [lindex $inverted $bit]
  set loads {}
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" || [lsearch -exact $added [$iterm getInst]] >= 0} {
      continue
    }
    lappend loads $iterm
  }
  set net [add_net eco_clamp_bit$bit]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$bit == 8} {
    set gate [add_cell AND2x2_ASAP7_75t_L eco_clamp_bit$bit]
    hook $gate B $select_inverted_net
  } else {
    set gate [add_cell OR2x2_ASAP7_75t_L eco_clamp_bit$bit]
    hook $gate B $buffer_net
  }
  hook $gate A $source
  hook $gate Y $net
}

# place at the pivot registers and legalize inside the clamp region
set xs [lmap register $registers {lindex [$register getLocation] 0}]
set ys [lmap register $registers {lindex [$register getLocation] 1}]
set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs]) + 2000}]
set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
foreach inst $added {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "\nclamp: [llength $added] cells added at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose
set moved 0
dict for {name location} $before {
  if {![string match eco_clamp* $name] && [[$block findInst $name] getLocation] ne $location} {
    incr moved
  }
}
puts "clamp: $moved placed cells moved by legalization"

estimate_parasitics -placement
puts [format "\nclamped: pivot to rsqrt first stage, worst setup slack %.1f ps at slow" [pivot_slack $pivots $first]]
report_checks -from $pivots -to $first -path_delay max -scenes slow -digits 1 -fields {fanout cap slew}
report_checks -through [get_pins eco_clamp_buffer/Y] -to $first -path_delay max -scenes slow -digits 1

write_db $::env(RESULTS_DIR)/3_place_clamp.odb
