set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_4_eco.odb {read_routed_parasitics $results/5_4_eco.spef}

set block [ord::get_db_block]

# threshold swaps on the routed wires
# routing every net again after the ECO's repair moves the worst paths by
# 10 to 20 ps. a cell of the other threshold flavour has the same footprint
# and pins, so the swaps below change no wire, and the database keeps its
# detailed routes. the global router's callbacks follow the swaps, so they
# run after the incremental start.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# setup at the slow corner, by swaps to SLVT only
repair_timing -setup -setup_margin 5 -sequence vt_swap

# hold at the fast corner, by swaps back to LVT
# each SLVT cell on a hold path short of the margin is swapped to LVT, from
# the endpoint backwards, and kept only where the hold slack rises and the
# cell's setup slack stays above the setup margin.
set hold_margin 4.0
set setup_margin 5.0

proc lvt_twin {cell} {
  set name [get_property [get_lib_cells -of_objects $cell] name]
  if {![regsub {_SL$} $name {_L} twin]} {
    return ""
  }
  return [lindex [get_lib_cells */$twin] 0]
}

# the endpoints are listed first, and each one's path is found again after
# the swaps before it, because a swap invalidates the paths found earlier.
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
  lappend endpoints [get_property $path endpoint]
}
set swapped 0
foreach endpoint $endpoints {
  set cells {}
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  foreach cell [lreverse $cells] {
    set hold [get_property $endpoint slack_min]
    if {$hold >= $hold_margin} {
      break
    }
    set twin [lvt_twin $cell]
    if {$twin eq ""} {
      continue
    }
    set original [get_lib_cells -of_objects $cell]
    replace_cell $cell $twin
    set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] {get_property $pin slack_max}]]
    if {[get_property $endpoint slack_min] <= $hold || $setup < $setup_margin} {
      replace_cell $cell $original
    } else {
      incr swapped
    }
  }
  puts [format "%s: hold %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_min]]
}
puts "figure vt eco: $swapped cells swapped to LVT for hold"

# the swaps are written out and applied to the routed database in a session
# of their own (vt_apply.tcl): the repair's own undo steps and the global
# router's callbacks removed the detailed wires of up to 29 nets here.
set channel [open $results/5_5_vt_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
