# Kit rules measured over the whole die (KLayout DRC script).
#
# Sign-off runs the kit's deck on windows of a large die, and that deck codes the spacing rules
# of M1 to M3 and M8 to M9 by edge length so that a gap between a short edge and a longer one
# passes unless both are short. This script measures, on every shape of the die:
#   - Mn.W.3 (n = 4 to 7): the width across the routing direction may not be an even integer
#     multiple of the layer's minimum width (24 nm on M4 and M5, 32 nm on M6 and M7), up to the
#     layer's maximum width;
#   - Mn.S.2 to Mn.S.5 (n = 1 to 3), the gaps at short edges of the design rule manual's
#     spacing table: tip to side 25 nm (one edge <= 36 nm, the other > 36 nm), tip to tip 27 nm
#     (both edges 24 to 36 nm), 31 nm (both < 24 nm) and 31 nm (one 24 to 36 nm, the other
#     < 24 nm);
#   - M8.S.2, M8.S.3, M9.S.2 and M9.S.3: tip to side 43 nm (one edge < 80 nm, the other
#     >= 80 nm) and tip to tip 46 nm (both < 80 nm).
# Gaps are measured between facing edges (projection metric); corner-to-corner gaps are the kit
# deck's Mn.S.6. On M1, the kit's cells, their abutment and the vias onto their pins are the kit's
# own (sign-off counts their markers as the kit's): a gap counts only where it touches M1 that the
# design draws beyond them.
#
# Sign-off runs it through decks.own, with $input, $top_cell and $report; `make check-kit-rules`
# runs it with $threads, and `make check-kit-rules-negative` on the cases of tests/cases.

source($input, $top_cell)
report("FRE kit rules over the whole die", $report)
deep
threads(($threads || "1").to_i)
verbose(false)

# Metal of each level, drawn and pin shapes together, as the kit's deck and sign-off read them
LEVELS = { 1 => 19, 2 => 20, 3 => 30, 4 => 40, 5 => 50, 6 => 60, 7 => 70, 8 => 80, 9 => 90 }
def metal(from, number)
  from.input(number, 0) + from.input(number, 251)
end
m = LEVELS.transform_values { |number| metal(source, number) }

# M1 that the design draws beyond the kit's cells (named *_ASAP7_75t_R, _L or _SL) and beyond
# the vias onto their pins (the router's via cells, VIA_*): the rails over the cells' rails, less
# the cells' and the vias' M1
KIT_CELLS = "*_ASAP7_75t_*"
VIAS = "VIA_*"
m1_design = metal(source.select("-#{KIT_CELLS}", "-#{VIAS}"), 19)
m1_kit = metal(source.select("-*", "+#{KIT_CELLS}", "+#{VIAS}"), 19)
m1_own = m1_design - m1_kit

# Mn.W.3: the width across the routing direction of each shape, as the length of the edges that
# cross it (horizontal edges on vertical layers, vertical edges on horizontal ones)
{ 4 => [24, :horizontal], 5 => [24, :vertical], 6 => [32, :horizontal], 7 => [32, :vertical] }.each do |n, (minimum, direction)|
  crossing = m[n].merged.edges.with_angle(direction == :vertical ? 0 : 90)
  widths = (1..10).collect { |k| crossing.with_length((2 * k * minimum).nm) }.inject(:+)
  widths.output("M#{n}.W.3", "M#{n}.W.3 : M#{n} width across its direction may not be an even integer multiple of #{minimum} nm")
end

# Gaps at short edges on M1 to M3
[1, 2, 3].each do |n|
  edges = m[n].merged.edges
  tiny = edges.with_length(0, 24.nm)                  # < 24 nm
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)    # 24 to 36 nm
  short = edges.with_length(0, 36.nm + 1.dbu)         # <= 36 nm
  long = edges.with_length(36.nm + 1.dbu, nil)        # > 36 nm
  {
    "S.2" => [short.separation(long, 25.nm, projection), "tip to side, one edge <= 36 nm and the other > 36 nm : 25 nm"],
    "S.3" => [middle.space(27.nm, projection), "tip to tip, both edges 24 to 36 nm : 27 nm"],
    "S.4" => [tiny.space(31.nm, projection), "tip to tip, both edges < 24 nm : 31 nm"],
    "S.5" => [middle.separation(tiny, 31.nm, projection), "tip to tip, one edge 24 to 36 nm and the other < 24 nm : 31 nm"],
  }.each do |rule, (found, text)|
    markers = found.polygons(1.nm)
    markers = markers.interacting(m1_own) if n == 1
    markers.output("M#{n}.#{rule}", "M#{n}.#{rule} : M#{n} #{text}")
  end
end

# Gaps at short edges on M8 and M9
[8, 9].each do |n|
  edges = m[n].merged.edges
  short = edges.with_length(0, 80.nm)    # < 80 nm
  long = edges.with_length(80.nm, nil)   # >= 80 nm
  short.separation(long, 43.nm, projection).polygons(1.nm).output("M#{n}.S.2", "M#{n}.S.2 : M#{n} tip to side, one edge < 80 nm and the other >= 80 nm : 43 nm")
  short.space(46.nm, projection).polygons(1.nm).output("M#{n}.S.3", "M#{n}.S.3 : M#{n} tip to tip, both edges < 80 nm : 46 nm")
end

puts "KIT RULES FINISHED"
