set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_4_eco.odb

# fill
# every free site of every row gets a filler or a decap cell, in both
# threshold flavours that the netlist uses. the cells carry only their M1
# rails, so the routed wires stay clean.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc -no_timestamp $results/6_final.sdc
