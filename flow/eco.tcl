# timing repair on the routed database, sourced by detail_route.tcl in the
# session that routed it. the constraints come after the parasitics of the
# routed wires, so that the port references are sign-off's.
if {![info exists eco_session]} {
  error "eco.tcl runs inside the detailed-route session (flow/detail_route.tcl)"
}
read_routed_parasitics $results/5_3_route.spef 1
read_constraints

set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

source flow/report.tcl
source flow/endpoints.tcl
write_endpoint_slacks $results/5_4_endpoints_before.tsv

proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base
  return $base
}

# the worst slack of every path group: setup at the slow corner, hold at both
proc eco_worst_slack {} {
  set worst 1e9
  foreach {corner check} {slow max slow min fast min} {
    foreach path [find_timing_paths -path_delay $check -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# rounds of repair and incremental route
# the route moves what the repair could only estimate: on run 023's routed
# database, the first round's route left three memory inputs of bank pair 4
# at -3.9 ps of hold, on nets that the round had routed again. so the repair
# runs again on the routed wires, up to three rounds, until no setup or hold
# path fails.
set eco_rounds 3
set all_touched [dict create]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # instances before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # clock pins over the tree's slew target
  # a leaf whose far pins are slow on the routed wires gets a buffer at the
  # centre of those pins, fed from the leaf. the target is the tree's own
  # 50 ps at the slow corner.
  set clock_slew_target 50.0
  set clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set slow_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_slew_target} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
  }
  set clock_fixes 0
  dict for {net_name iterms} $slow_pins {
    set net [$block findNet $net_name]
    set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set far_net [insert_clock_buffer $clock_master eco${round}_$clock_fixes $net $x $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $far_net
    }
    puts "$net_name: [llength $iterms] clock pins over $clock_slew_target ps, buffer clkbuf_eco${round}_$clock_fixes"
    incr clock_fixes
  }
  puts "figure eco round $round clock buffers: $clock_fixes"

  # repair
  # slew and capacitance with the margins of the earlier stages, then setup and
  # hold. buffering moves are left out of the setup repair, because they
  # rebuild trees from the global routes and stopped on routed nets
  # (RSZ-0074).
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup,swap
  repair_hold 10

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets to route again
  # every net of a cell that is new, moved or of another footprint. a swap
  # between threshold flavours keeps the footprint and the pins, so the
  # routed wires stay.
  set touched [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      lassign [$inst getLocation] new_x new_y
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $x == $new_x && $y == $new_y} {
        continue
      }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "figure eco round $round: $changed_cells cells new, moved or resized, [dict size $touched] nets to route again of $routed"
  set all_touched [dict merge $all_touched $touched]
  set channel [open $results/5_4_touched_nets.txt w]
  puts $channel [join [dict keys $all_touched] "\n"]
  close $channel

  # the global routes of the touched nets. the first round's database is the
  # one that the fallback starts from.
  global_route -end_incremental -congestion_report_file $results/5_4_congestion.rpt
  if {$round == 1} {
    save_stage 5_4_repaired.odb
  }

  # the incremental detailed route, in this session, and timing on its
  # extracted wires
  source flow/eco_route.tcl

  set worst [eco_worst_slack]
  puts [format "figure eco round %d: worst setup or hold slack %.1f ps" $round $worst]
  if {$worst >= 0} {
    break
  }
}
