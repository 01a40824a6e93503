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

# the worst setup slack at the slow corner and the worst hold slack at both
proc eco_worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach {corner check} {slow max slow min fast min} {
    foreach path [find_timing_paths -path_delay $check -corner $corner] {
      if {$check eq "max"} {
        set setup [expr {min($setup, [get_property $path slack])}]
      } else {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
  }
  return [list $setup $hold]
}

# the hold goal of the specification's release 1.2 targets: at least 8.3 ps
# at the fast corner. a round whose routed hold falls short of it is
# followed by another. in run 033, sign-off's hold came out 1.9 ps above
# the ECO's own figure on the same wires.
set eco_hold_goal 8.3

# rounds of repair and incremental route
# the route moves what the repair could only estimate: on run 023's routed
# database, the first round's route left three memory inputs of bank pair 4
# at -3.9 ps of hold, on nets that the round had routed again. so the repair
# runs again on the routed wires, up to three rounds, until no setup or hold
# path fails.
set eco_rounds 3
set all_touched [dict create]
set routed_spef $results/5_3_route.spef
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # instances before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # the round's changes from here on are made inside the incremental global
  # route, which routes every net that they touch. a clock net that the
  # round created before it started got no global route unless its buffer
  # moved later: in run 036's first round, 2 of the 13 new clock leaves had
  # no guides, the detailed route left them without wires, and the stage
  # failed. on run 033's routed database, of 3 leaves split before the start
  # one had no guides, and of 3 split after it none.
  global_route -start_incremental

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
  set clock_nets {}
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
    lappend clock_nets $net_name [$far_net getName]
    puts "$net_name: [llength $iterms] clock pins over $clock_slew_target ps, buffer clkbuf_eco${round}_$clock_fixes"
    incr clock_fixes
  }
  puts "figure eco round $round clock buffers: $clock_fixes"

  # parasitics of the nets that the round changes
  # the routed nets keep their extracted parasitics. up to run 033 the
  # repair had no estimate to fall back on (EST-0027), so a net that it split
  # kept the parasitics of its old routed wire: on run 033's routed database,
  # repair_design buffered the 23.5 fF output of
  # u_burst_packer.u_reader.remove_stream[4], the hold repair still saw the
  # old load, and after the route the path to
  # u_queue_manager.issue_operation[24] had 2.3 ps of hold at the fast
  # corner, 43.8 before the round. a replay of that round with the steps
  # below gave the path 7.5 ps after repair_design, which the hold repair
  # then saw. every net is estimated from the placement first, which makes
  # that estimate the source for the nets that the repair changes; the
  # extracted parasitics then replace it on the routed nets, and the clock
  # leaves split above are estimated again. the leaves are routed on M2 and
  # M3, so clock wires are estimated as M3, as in the tree stage's leaf
  # sizes.
  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
  read_routed_parasitics $routed_spef
  foreach name $clock_nets {
    set nets [get_nets $name]
    if {[llength $nets] != 1} {
      error "ECO: clock net $name not found in the timing graph"
    }
    est::estimate_parasitic_net $nets
  }

  # repair
  # slew and capacitance with the margins of the earlier stages, then setup and
  # hold. buffering moves are left out of the setup repair, because they
  # rebuild trees from the global routes and stopped on routed nets
  # (RSZ-0074).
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
  # no congestion report: in run 035 the second round's call wrote its
  # report to a file with a garbled name in the working folder
  global_route -end_incremental
  set unguided {}
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "ECO: [llength $unguided] nets to route again have no global route, such as [lrange $unguided 0 4]"
  }
  if {$round == 1} {
    save_stage 5_4_repaired.odb
  }

  # the incremental detailed route, in this session, and timing on its
  # extracted wires
  source flow/eco_route.tcl

  set routed_spef $results/5_4_eco.spef
  lassign [eco_worst_slacks] setup hold
  puts [format "figure eco round %d: worst setup slack %.1f ps, worst hold slack %.1f ps (goal %.1f)" \
    $round $setup $hold $eco_hold_goal]
  if {$setup >= 0 && $hold >= $eco_hold_goal} {
    break
  }
}
