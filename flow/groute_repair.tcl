set ::clock_tree_built 1
source flow/load.tcl
# the global-route stage's layer adjustments, which the database does not keep
load_stage 5_1_grt.odb {
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.10
  estimate_parasitics -global_routing
}

# slew, capacitance and fanout on the routed lengths
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $results/5_2_congestion_design.rpt

# setup at the slow corner, hold at both
# setup keeps what detailed routing took from the global routes' slack:
# 30 and 33 ps from run 017 to run 019.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 35
repair_hold 10
detailed_placement
optimize_mirroring
global_route -end_incremental -allow_congestion -congestion_report_file $results/5_2_congestion_timing.rpt
check_placement -verbose

# the incremental router has no congestion passes of its own, and the hold
# buffers at the memories' pin edges overflowed it, so the whole design is
# routed again with the settings of the global-route stage
global_route -congestion_iterations 30 -congestion_report_file $results/5_2_congestion.rpt -verbose

# hold again on the final global routes
# routing the whole design again took hold from +10 ps to -25 ps in run 019,
# and a 30 ps margin before it found 19,508 endpoints to repair (run 023), so
# hold is repaired once more on the routes that detailed routing follows.
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold 10
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $results/5_2_congestion_hold.rpt
check_placement -verbose
save_stage 5_2_repair.odb

estimate_parasitics -global_routing
source flow/report.tcl
source flow/clock_report.tcl
