set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_2_repair.odb

detailed_route -output_drc $results/5_3_route_drc.rpt -output_maze $results/5_3_maze.log \
  -drc_report_iter_step 5 -verbose 1

# the kit's technology LEF has no antenna rules, so this reports nothing to
# repair, and is kept for the record
check_antennas

save_stage 5_3_route.odb
