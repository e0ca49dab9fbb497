# Extraction orders the wire of every net in the database that it runs on,
# and the detailed router then reads the ordered wires of a routed block as
# millions of violations (2.35 million in the first pass of a lane ECO). A
# session that writes a routed database for the router therefore takes its
# parasitics from a session of its own, which writes only the SPEF.
proc extract_apart {db spef} {
  set script [file rootname $spef]_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $db"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec [info nameofexecutable] -no_splash -no_init -exit $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "extract_apart: no parasitics written to $spef"
  }
}

# An incremental route takes only the nets without wires: every net that
# keeps its wires loses its guide, so that track assignment and the router's
# first pass leave it as it is. The guides are kept here for a net whose
# wires have to go later (restore_guides).
proc clear_routed_guides {block} {
  set ::routed_guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $guides]} {
      dict set ::routed_guides [$net getName] $guides
      $net clearGuides
    }
  }
  return [dict size $::routed_guides]
}

proc restore_guides {net} {
  if {![info exists ::routed_guides] || ![dict exists $::routed_guides [$net getName]]} {
    return
  }
  foreach guide [dict get $::routed_guides [$net getName]] {
    lassign $guide layer via_layer congested x0 y0 x1 y1
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# The router can stop on a pin without access (DRT-1231) of a net that the
# edits did not touch. That net's wires go too, its guide comes back, and
# the router runs again.
# The error that reaches Tcl carries only its id, so the router's output is
# kept in a file (capture) for the pin's name.
proc detailed_route_clearing {block arguments capture} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {tee -file $capture [list detailed_route {*}$arguments]} message]} {
      return
    }
    if {![string match *1231* $message]} {
      error $message
    }
    set stream [open $capture]
    set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $stream]]
    close $stream
    set cleared 0
    foreach word [regexp -all -inline {[^\s()]+/[^\s()/]+} [join $lines]] {
      set split [string last / $word]
      set inst [$block findInst [string range $word 0 $split-1]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $word 0 $split-1]]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word $split+1 end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        restore_guides [$iterm getNet]
        incr cleared
      }
    }
    if {!$cleared} {
      error $message
    }
    utl::warn FLW 962 "eco: detailed route stopped on a pin without access, $cleared nets cleared and routed again"
  }
  error "eco: detailed route still stops after clearing nets"
}
