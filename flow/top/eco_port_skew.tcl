# Port registers that the tree clocks late, moved ahead of their leaf buffer.
#
# The port-skew step after the tree only delays early registers. On the
# routed top, u_map_port.map_rd_valid came 107.3 ps after the mean at SS, at
# the end of a leaf that the tree ran 400 um along the north edge, and three
# of u_dispatch's channel registers 46 to 51 ps after it (70 to 75 ps at FF),
# on the south leaves of the fetch clock (runs/route_eco.rst). Each such
# register's clock pin moves from its leaf net to the net that drives the
# leaf buffer, which is the same clock one buffer earlier. Both nets lose
# their wires, so that the ECO's route takes them afresh.
#
# Sourced by flow/common/eco_timing.tcl (ECO_PRE_EDIT_TCL) after the
# constraints are read on sign-off's parasitics. PORT_SKEW_SHARE of the limit
# (0.5 unless set) is the distance after the mean that moves a register.

source [file join [file dirname [info script]] .. common netlist.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

namespace eval port_skew {
  proc advance {clock period} {
    set share [expr {[info exists ::env(PORT_SKEW_SHARE)] ? $::env(PORT_SKEW_SHARE) : 0.5}]
    set limit [expr {0.05 * $period}]

    # the mean is taken over every register of the clock, as sign-off does
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value]} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    if {$count == 0} {
      error "port_skew: no register arrival on $clock"
    }
    set mean [expr {$sum / $count}]

    # sign-off counts the chain heads too
    set pins [concat [registers $clock] [chain_heads $clock]]

    set moved {}
    foreach pin [lsort -unique $pins] {
      set before [arrival $pin]
      if {$before <= $mean + $share * $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set leaf [$iterm getNet]
      set driver ""
      foreach candidate [$leaf getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 944 [format "port_skew: %s %+.1f ps after the mean, its leaf has no buffer to pass" \
          [get_full_name $pin] [expr {$before - $mean}]]
        continue
      }
      set trunk ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set trunk [$input getNet]
        }
      }
      if {$trunk eq ""} {
        continue
      }
      foreach net [list $leaf $trunk] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      $iterm disconnect
      $iterm connect $trunk
      lappend moved [[$iterm getInst] getName]
      utl::info FLW 945 [format "port_skew: %s %+.1f ps after the mean at %s, moved from %s to %s" \
        [get_full_name $pin] [expr {$before - $mean}] $clock [$leaf getName] [$trunk getName]]
    }
    utl::info FLW 946 [format "port_skew: %s, mean %.1f ps over %d registers, %d port registers moved" \
      $clock $mean $count [llength $moved]]
    return $moved
  }
}

foreach clock [get_clocks *] {
  if {![llength [get_property $clock sources]]} {
    continue
  }
  set name [get_full_name $clock]
  lappend ::eco_rewired {*}[port_skew::advance $name [get_property $clock period]]
}
