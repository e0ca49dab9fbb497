# Minimum spacing of M1, M2 and M3 at every edge, short edges included.
#
# The kit's design rule manual sets 18 nm as the least spacing between two
# edges of M1, M2 or M3 (rules M1.S.1, M2.S.1 and M3.S.1, with larger
# spacings where one or both edges are short). The flow's KLayout deck codes
# each of those rules with a filter on edge length, so that a gap next to an
# edge of 36 nm or less is dropped by the 18 nm rule and no other rule takes
# it up when the other edge is longer. This deck measures every gap below
# 18 nm on the three layers, whatever the edges' lengths, over the whole
# layout. It is one of sign-off's own decks ([decks] own in each level's
# configuration), so sign-off runs it with $input, $top_cell and $report set;
# run alone:
#   klayout -b -r rules/short_edge_spacing.drc -rd input=X.gds -rd top_cell=TOP -rd report=X.lyrdb

if !$input || !$top_cell || !$report
  raise "short_edge_spacing: input, top_cell and report must be given"
end

source($input, $top_cell)
report("Spacing of M1 to M3 at every edge", $report)
deep

{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, number|
  layer = input(number, 0)
  layer.space(18.nm, euclidian).output("#{name}.S.1",
    "#{name}.S.1 at every edge: two #{name} edges closer than 18 nm, short edges included")
end
