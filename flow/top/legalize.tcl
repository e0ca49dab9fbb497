# Legalization after a repair on the top, shared by the tree's hook
# (flow/top/post_cts.tcl) and the project's global-route stages
# (flow/top/grt_repair.tcl, flow/top/global_route.tcl). With the lane views of
# run D written again (their wires extracted), hold repair after the tree put
# 8,856 buffers (6,507 before), and 4 of them found no free site within the
# legalizer's default reach of 500 sites and 100 rows (DPL-0036): those then
# go further. id: the warning's number, after: what repair came before.
proc top_legalize {id after} {
  if {[catch {detailed_placement} message]} {
    utl::warn FLW $id "top: legalization after $after failed ($message); again with a reach of 2000 sites and 400 rows"
    detailed_placement -max_displacement {2000 400}
  }
}
