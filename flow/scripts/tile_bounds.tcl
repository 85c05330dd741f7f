# A tile's row data budget in the repairs of the level above it (TILE_ROW_DATA_BOUND)
#
# Each tile is closed against row data that arrives 650 ps after the clock at its registers
# (constraints/fre_tile.sdc), but the tile's timing view asks at a row data pin only for the
# tile's own path, 280 ps and more later, so the top's repairs never saw a row data path as
# late. Stages that size and buffer (repair, cts_repair, global_route, eco) therefore bound
# every path into the pins TILE_ROW_DATA_PINS by TILE_ROW_DATA_BOUND ps from its launching
# clock pin. Global placement does not read the bound: with it, the placement moved command
# registers into the north strip (trial top-abut-3), and the paths it serves are fixed here by
# sizing and buffering. Sign-off, the views and flat timing never read this file; flat timing
# judges the budget itself.
if {[info exists ::env(TILE_ROW_DATA_BOUND)]} {
  set bound_pins [get_pins $::env(TILE_ROW_DATA_PINS)]
  if {[llength $bound_pins] == 0} {
    error "tile_bounds: no pins match $::env(TILE_ROW_DATA_PINS)"
  }
  set_max_delay -ignore_clock_latency $::env(TILE_ROW_DATA_BOUND) -to $bound_pins
  puts "tile_bounds: [llength $bound_pins] row data pins bound to $::env(TILE_ROW_DATA_BOUND) ps"
}
