# scan_en's hold at the top, after the tree.
# scan_en enters at the tree's mean arrival (minimum input delay 0) and
# reaches the SE pin of every top scan flop, the test enable of every clock
# gate and the four lanes' scan_en pins, whose registers the tree clocks up
# to a few hundred picoseconds after that mean. Repaired endpoint by
# endpoint, those hold paths took thousands of buffers. Their setup does not
# bind: the functional mode holds scan_en at 0, and the shift mode gives it
# 6 ns. So the whole scan_en tree is delayed at its root instead: a chain of
# buffers goes between the port's input buffer and the tree, one stage at a
# time, until the worst scan_en hold slack at any corner is at least
# SCAN_EN_HOLD_MARGIN (ps), or for SCAN_EN_DELAY_STAGES stages at most.
# Hold repair then sees what is left. The margin is wide because the tree
# step estimates clock wires on M5 (flow/top/pre_cts.tcl): on a trial
# database the chain left +26.8 ps on that estimate and -145.9 ps at FF on
# the platform's clock wire estimate at u_dispatch.channel[1][9]/SE, whose
# clock arrives 425 ps after the mean there; routed wires lie between the
# two. A longer chain costs only shift-mode setup slack, of which the same
# trial kept 955 ps at SS.
namespace eval scan_en_delay {
  proc worst_hold {} {
    set worst ""
    foreach corner $::env(CORNERS) {
      set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner]
      foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  # the net that the port's input buffer drives, or the port's own net
  proc trunk {block} {
    set net [[$block findBTerm scan_en] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return [list [[$inst getFirstOutput] getNet] $inst]
      }
    }
    return [list $net ""]
  }

  proc insert {block} {
    set margin [expr {[info exists ::env(SCAN_EN_HOLD_MARGIN)] ? $::env(SCAN_EN_HOLD_MARGIN) : 100.0}]
    set limit [expr {[info exists ::env(SCAN_EN_DELAY_STAGES)] ? $::env(SCAN_EN_DELAY_STAGES) : 60}]
    lassign [trunk $block] net anchor
    if {$anchor ne ""} {
      lassign [$anchor getLocation] x y
    } else {
      set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set worst [worst_hold]
    if {$worst eq ""} {
      error "scan_en_delay: no timed hold path from scan_en"
    }
    utl::info FLW 965 "top: scan_en hold worst [format %.1f $worst] ps before its delay chain"
    set stages 0
    while {$worst < $margin && $stages < $limit} {
      # the new stage takes every load of the trunk
      set name scan_en_delay_$stages
      set sta_net [get_nets [$net getName]]
      set load_pins [get_pins -of_objects $sta_net -filter "direction == input"]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $sta_net -load_pins $load_pins \
        -location [list [netlist::microns $x] [netlist::microns $y]] \
        -buffer_name $name -net_name scan_en_delayed_$stages
      # the names take a number, so the new stage is found as the trunk's
      # only load
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "scan_en_delay: [$net getName] has [llength $loads] loads after insert_buffer, not its one new stage: [lmap iterm $loads {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]"
      }
      set net [[[lindex $loads 0] getInst] getFirstOutput]
      set net [$net getNet]
      incr stages
      estimate_parasitics -placement
      set worst [worst_hold]
    }
    utl::info FLW 966 "top: scan_en delayed by $stages BUFx2 stages at its root, hold worst [format %.1f $worst] ps"
    return $stages
  }
}
