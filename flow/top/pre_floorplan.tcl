source [file join [file dirname [info script]] floorplan.tcl]

# the outline follows the lane's abstract
lassign [top::outline] die core
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
utl::info FLW 920 "top: die $die, core $core"
