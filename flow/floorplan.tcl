source flow/load.tcl

read_physical_libraries
read_verilog $results/1_synth.v
link_design ssb
read_sdc $project_root/constraints/ssb_flow.sdc

# outline
# the link controller takes the northeast notch. its corner is snapped to the
# site and row grid, so that rows end exactly on the notch edges.
puts "outline: $width x $height um, notch from ($notch_x, $notch_y)"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $height 0 $height] \
  -core_area [list 0 $core_bottom $width $core_bottom $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
source $platform/openRoad/make_tracks.tcl

# notch
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
# the routing blockage starts a little inside the notch, so that the rail on
# the notch edge keeps its via stacks. the power grid stage closes the band on
# M2 to M7 once the stacks are built.
set keep_off [expr {round(0.3 * $dbu)}]
set notch_inside [list [expr {[lindex $notch 0] + $keep_off}] [expr {[lindex $notch 1] + $keep_off}] \
                       [lindex $notch 2] [lindex $notch 3]]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$notch_inside
}

# rows must not enter the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    error "row [$row getName] enters the notch"
  }
}

save_stage 2_1_floorplan.odb
