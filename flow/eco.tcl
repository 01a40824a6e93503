set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_3_route.odb

set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# parasitics of the routed wires
# the kit has one extraction rule set, which both corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_route.spef
}
source flow/report.tcl

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# cells at the router's last markers
# the markers left by detailed routing lie between a signal wire and the M3
# pad of a supply via stack, where a cell's input pin stands under the stack
# and has no clean access. the cell nearest each marker on its net moves
# 1.3 um along the row, clear of the pad, and its nets are routed again.
set moved [dict create]
set channel [open $results/5_3_route_drc.rpt r]
set report [read $channel]
close $channel
foreach {all sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
  set x [expr {round(($x0 + $x1) / 2 * 1000)}]
  set y [expr {round(($y0 + $y1) / 2 * 1000)}]
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> net_name] || $net_name in {VDD VSS}} {
      continue
    }
    set nearest {}
    set nearest_distance {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && ![dict exists $moved [$nearest getName]]} {
      lassign [$nearest getLocation] inst_x inst_y
      $nearest setLocation [expr {$inst_x + 1296}] $inst_y
      dict set moved [$nearest getName] 1
    }
  }
}
puts "figure eco: [dict size $moved] cells moved off router markers"

# repair
# hold keeps a small margin against the sign-off extraction. only new,
# resized and moved cells may move, so the rest of the layout keeps its wires.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 4
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved $name]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved lose their wires
# so do the nets of every cell within a micron of a changed one, because a
# new neighbour can take the access of a pin on an untouched routed net, and
# the router then stops (DRT-1231, seen in the first trial). the bins reach
# one bin further down, so that a wide cell is found by its corner.
set changed_bins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - 6000) / 5000}]} {$x <= ([$box xMax] + 1000) / 5000} {incr x} {
    for {set y [expr {([$box yMin] - 6000) / 5000}]} {$y <= ([$box yMax] + 1000) / 5000} {incr y} {
      dict lappend changed_bins $x,$y [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
        [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
    }
  }
}
set touched [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  set bin [expr {[$box xMin] / 5000}],[expr {[$box yMin] / 5000}]
  if {[dict exists $changed_bins $bin]} {
    foreach area [dict get $changed_bins $bin] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "figure eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $results/5_4_congestion.rpt

detailed_route -output_drc $results/5_4_eco_drc.rpt -verbose 1
save_stage 5_4_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco.spef
}
source flow/report.tcl
