# Port and repair buffers join no group, and the legalizer keeps them out of
# the fences, so the ones that the placer put in a fence join its group.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 924 "top: $joined buffers joined the fence [$group getName]"
}

# repair adds its buffers unconnected to the supplies
global_connect
