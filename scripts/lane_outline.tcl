read_db $::env(LANE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(LANE_OUTLINE) w]
puts $handle [format "%g %g" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
close $handle
