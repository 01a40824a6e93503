# the ECO's detailed route. sourced by eco.tcl, it routes in the session of
# the first detailed route, whose router routes only what the repair changed.
# run on its own, it is the fallback of a failed incremental route: every
# signal wire of 5_4_repaired.odb is removed and the router starts again from
# the global routes.
if {![info exists eco_session]} {
  set ::clock_tree_built 1
  source flow/load.tcl
  # the port references come from the routed clock nets before the ECO
  load_stage 5_4_repaired.odb {read_routed_parasitics $results/5_3_route.spef}
  source flow/endpoints.tcl
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "figure eco fallback: every signal net routed again ($unrouted with wires)"
}

set route_args [list -output_drc $results/5_4_eco_drc.rpt -output_maze $results/5_4_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# violations that the route could not mend: the nets that they name lose
# their wires and are routed again, twice at the most. run 024's first
# incremental route ended with two M3 spacing violations of one rerouted net
# against the notch's obstruction.
for {set retry 1} {$retry <= 2 && [file size $results/5_4_eco_drc.rpt] > 0} {incr retry} {
  set channel [open $results/5_4_eco_drc.rpt r]
  set report [read $channel]
  close $channel
  set names [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} $report] {string map {\\ {}} $name}]]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "figure eco retry $retry: [llength $names] nets named by violations, $cleared of them routed again"
  if {!$cleared} {
    break
  }
  detailed_route {*}$route_args
}
check_antennas

# the incremental route must leave no violation; one that does fails the
# stage, and make then starts the fallback. the fallback's own violations
# stay in the database as router markers, which sign-off counts. no route
# may leave a signal net with pins unrouted.
if {[file size $results/5_4_eco_drc.rpt] > 0} {
  if {[info exists eco_session]} {
    error "ECO route failed: violations left in $results/5_4_eco_drc.rpt"
  }
  set channel [open $results/5_4_eco_drc.rpt r]
  set left [regexp -all {violation type:} [read $channel]]
  close $channel
  puts "figure eco fallback: $left violations left in $results/5_4_eco_drc.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "ECO route failed: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}
save_stage 5_4_eco.odb

# timing after the ECO
read_routed_parasitics $results/5_4_eco.spef 1
source flow/report.tcl
write_endpoint_slacks $results/5_4_endpoints_after.tsv
