# The tiles' input budgets in the repairs of the level above them (TILE_INPUT_BOUNDS)
#
# Each tile is closed against row data that arrives 650 ps after the clock at its registers and
# row commands that arrive 600 ps after it (constraints/fre_tile.sdc), but the tile's timing view
# asks at those pins only for the tile's own path, 280 ps and more later, so the top's repairs
# never saw such a path as late. Stages that size and buffer (repair, cts_repair, global_route,
# eco) therefore bound every path into each group of pins by a delay from its launching clock
# pin. TILE_INPUT_BOUNDS holds pairs of a pin pattern and its bound in ps. Global placement does
# not read the bounds: with them, the placement moved command registers into the north strip
# (trial top-abut-3), and the paths they serve are mended here by sizing and buffering.
# Sign-off, the views and flat timing never read this file; flat timing judges the budgets.
if {[info exists ::env(TILE_INPUT_BOUNDS)]} {
  foreach {pattern bound} $::env(TILE_INPUT_BOUNDS) {
    set bound_pins [get_pins $pattern]
    if {[llength $bound_pins] == 0} {
      error "tile_bounds: no pins match $pattern"
    }
    set_max_delay -ignore_clock_latency $bound -to $bound_pins
    puts "tile_bounds: [llength $bound_pins] pins $pattern bound to $bound ps"
  }
}
