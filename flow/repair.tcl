source flow/load.tcl
load_stage 3_2_global_place.odb

estimate_parasitics -placement

# every switching port gets a buffer of its own
buffer_ports -inputs -outputs

# slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup at the slow corner, hold at both
# setup keeps 20 ps against the tree and the global routes, which took 47 ps
# from the placement's slack (runs 014 to 016). hold is repaired against the
# ideal clocks, since the tree is not built yet, and again after it.
repair_timing -setup -setup_margin 20
repair_hold 10

save_stage 3_3_repair.odb

source flow/report.tcl
