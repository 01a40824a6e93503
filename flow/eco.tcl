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

# repair
# slew and capacitance on the routed lengths, setup, then hold with a small
# margin against the sign-off extraction. buffering moves are left out of the
# setup repair, because they rebuild trees from the global routes and
# stopped on routed nets (RSZ-0074).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup,swap
repair_timing -hold -hold_margin 4
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_4_congestion.rpt

# detailed route again
# an incremental detailed route of the changed nets stopped on pins whose
# access the routed wires around them took (DRT-1231), and retrying it after
# unrouting those neighbours gave millions of markers. every signal wire is
# therefore removed, and the router starts again from the global routes.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "figure eco: $unrouted nets routed again"
detailed_route -output_drc $results/5_4_eco_drc.rpt -output_maze $results/5_4_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas
save_stage 5_4_eco.odb

# timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco.spef
}
source flow/report.tcl
