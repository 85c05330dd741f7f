# Second look at the routed tile: the detailed router's rule check over the whole level, and a
# new route of every net that it marks
#
# The detailed router checks each region of its own grid as it routes. A route that ended with
# no markers in its last pass can still break a rule where two regions meet: the second tile
# of top-route-3 kept an M2 end-of-line and spacing fault between two nets that the router's last
# pass reported clean. drt::check_drc over the whole level finds such faults along with marks
# that its own regions cut (most of the 366 in that tile). The wires of every net that it
# names are removed, on the old guides, and the detailed router routes the level again, which
# routes those nets anew and must end with no markers. The check's count after the new route
# is written to the log for the record; it is not a pass or fail of its own.
#
# On a level whose other nets keep their wires, the new route can stop with DRT-1231 (a pin
# without an access point) on a net that it did not reroute: the tile with spare groups of
# release 1.3 stopped so on the scan enable pin of a lane register. The session then writes
# that pin's net to recheck_access_nets.txt and stops, and the next session (flow.mk runs up to
# three) removes the wires of those nets too. A new route in the same session does not serve:
# the router keeps the stopped route's state, and in a trial it stayed at 239 violations.

source [file dirname [info script]]/load.tcl
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $build/reports

proc marker_nets {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set count [regexp -all -line {^violation type} $text]
  set names [lsort -unique [lmap match [regexp -all -inline {net:[^ \n]+} $text] { string range $match 4 end }]]
  return [list $count $names]
}

drt::check_drc -output_file $build/reports/recheck_before.rpt
lassign [marker_nets $build/reports/recheck_before.rpt] count names
puts "route_recheck: $count marks on [llength $names] nets before"

set access_file $build/reports/recheck_access_nets.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_nets [split [string trim [read $handle]] \n]
  close $handle
  puts "route_recheck: [llength $access_nets] nets of pins without access points in an earlier try: $access_nets"
  set names [lsort -unique [concat $names $access_nets]]
}

set removed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_recheck: no net $name in the database"
  }
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "route_recheck: wires of $removed nets removed"

if {$removed > 0} {
  set text_file $build/reports/recheck_route.log
  set route [list detailed_route -output_drc $build/reports/recheck_route_drc.rpt \
    -drc_report_iter_step 10 -verbose 1]
  if {[catch {tee -file $text_file $route} message]} {
    set handle [open $text_file]
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $handle]]]
    close $handle
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error "route_recheck: the new route stopped ($message)"
    }
    foreach line $pins {
      # The router prints the database's own name, escapes included.
      regexp {^Pin (\S+) does} $line -> pin
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route_recheck: no net on pin $pin"
      }
      set handle [open $access_file a]
      puts $handle [[$iterm getNet] getName]
      close $handle
      puts "route_recheck: the new route stopped on $pin without an access point; its net [[$iterm getNet] getName] goes to the next session"
    }
    error "route_recheck: pins without access points, the next session removes their nets' wires too"
  }
  lassign [marker_nets $build/reports/recheck_route_drc.rpt] markers -
  puts "route_recheck: $markers markers after the new route"
  if {$markers > 0} {
    write_db $build/5_3_route_failed.odb
    error "route_recheck: $markers markers in $build/reports/recheck_route_drc.rpt"
  }
  drt::check_drc -output_file $build/reports/recheck_after.rpt
  lassign [marker_nets $build/reports/recheck_after.rpt] count names
  puts "route_recheck: $count marks on [llength $names] nets after"
}
write_db $build/5_3_route.odb
