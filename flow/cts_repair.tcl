set ::clock_tree_built 1
source flow/load.tcl
load_stage 4_1_cts.odb {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# slew, capacitance and fanout of the links that the chains took anew
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup at the slow corner, hold at both
# setup keeps the placement's 20 ps. hold keeps 10 ps, and the global-route
# stage raises it to the routed wires' margin.
repair_timing -setup -setup_margin 20
repair_hold 10

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_2_cts.odb

estimate_parasitics -placement
source flow/report.tcl
source flow/clock_report.tcl
