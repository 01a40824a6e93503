set corner $::env(HANDOFF_CORNER)
set corner_set [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set ::clock_tree_built 1
source flow/load.tcl
load_stage 6_final.odb
set handoff $::env(HANDOFF_DIR)

# parasitics
# the kit has one extraction rule set, so every corner gets the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/ssb_$corner.spef
read_spef -corner $corner $handoff/ssb_$corner.spef

# timing view
# the model would otherwise count the SDC's driving cell into every input
# arc, and the chip's own drivers are added again at the top level.
set_drive 0 [all_inputs]
write_timing_model -scene $corner $handoff/ssb_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $handoff/ssb.lef
}
