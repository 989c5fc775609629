# M1 to M3 spacing by the lengths of the two facing edges, as the kit's design rule
# manual gives it (M2.S.1 to M3.S.5, and M1.S.1), and the corner-to-corner spacing of M2
# and M3 (M2.S.6 and M3.S.6), over the whole die. The flow's deck drops every marker that
# touches an edge of 36 nm or less, so a gap at a line end, a jog or a via pad goes unseen
# there even below 18 nm, and sign-off runs that deck on windows of a large die only.
# klayout -b -r signoff/decks/metal_spacing.drc -rd input=GDS -rd top_cell=CELL -rd report=LYRDB

source($input, $top_cell)
report("M1 to M3 spacing by edge length", $report)
deep

# S.1 here marks every gap under 18 nm, whatever the edges' lengths, since no spacing
# rule of these layers allows one. The other rules mark gaps from 18 nm up to their own
# spacing, by the classes of the two edges: long over 36 nm, middle over 24 up to 36 nm,
# short up to 24 nm. A middle edge against a short one has no rule of its own in the
# manual, and is held to the middle edges' 27 nm. Those rules are left out on M1, whose
# shapes are the kit's cells: 203 of the 212 cells of its RVT library break them within
# their own layout.
[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0)
  metal.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: any two edges, 18 nm")
  next if name == "M1"

  edges = metal.edges
  long = edges.with_length(36.1.nm, nil)
  middle = edges.with_length(24.1.nm, 36.1.nm)
  short = edges.with_length(nil, 24.1.nm)
  long.separation(middle + short, 25.nm, projection).with_distance(18.nm, nil).output("#{name}.S.2", "#{name}.S.2: one edge over 36 nm, 25 nm")
  middle.space(27.nm, projection).with_distance(18.nm, nil).output("#{name}.S.3", "#{name}.S.3: both edges 24 to 36 nm, 27 nm")
  middle.separation(short, 27.nm, projection).with_distance(18.nm, nil).output("#{name}.S.3m", "#{name}.S.3m: edges of 24 to 36 nm and up to 24 nm, 27 nm")
  short.space(31.nm, projection).with_distance(18.nm, nil).output("#{name}.S.4-5", "#{name}.S.4-5: both edges up to 24 nm, 31 nm")

  # S.6: two shapes whose edges do not face each other (no length in common when one is
  # projected on the other) are measured corner to corner, in a straight line.
  metal.space(20.nm, euclidian, projection_limits(nil, 1.dbu)).output("#{name}.S.6", "#{name}.S.6: corner to corner, 20 nm")
end
