set ::clock_tree_built 1
source flow/load.tcl
# the router needs no constraints. the ECO in this session reads them once
# the routed wires are extracted.
load_database 5_2_repair.odb

detailed_route -output_drc $results/5_3_route_drc.rpt -output_maze $results/5_3_maze.log \
  -drc_report_iter_step 5 -verbose 1

# the kit's technology LEF has no antenna rules, so this reports nothing to
# repair, and is kept for the record
check_antennas

save_stage 5_3_route.odb

# the ECO follows in this session. the router keeps its own model of the
# routed design, and a detailed_route after the repair routes only what the
# repair changed. a new session's router routes the whole design again from
# its guides, and on the existing wires that stopped on a pin without access
# (DRT-1231) in runs 019, 022 and 023.
set eco_session 1
source flow/eco.tcl
