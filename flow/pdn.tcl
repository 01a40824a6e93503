source flow/load.tcl
load_stage 2_3_pins.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M7 straps
# pdngen's offsets are strap centres from the core origin. at the M7 pitch
# every row segment of 6.2 um or more is crossed by straps of both nets. the
# first strap stands within 2.8 um of the west edge, because the clock and
# port buffers at the west end of the rows otherwise draw through up to 10 um
# of M1 rail.
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with $m7_first
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -spacing $m7_spacing

# rail stacks
# a stack as wide as the M7 strap put pads of 0.5 um on M2 to M5 over the
# cells' pins at every rail crossing. four cuts a layer keep the pads to
# 0.15 um. the 2.8 um of M1 rail between two stacks is about 200 ohm, and the
# stack a few ohm either way, so the drop hardly changes.
add_pdn_connect -grid core_grid -layers {M1 M7} -max_columns 4

# M6 straps
# the bottom row is R0, so the first rail above the core edge is VSS and the
# next one VDD. a strap sits centred on a rail of its own net, VDD on rail 1
# and VSS five rails higher, and repeats every 10 rows (29.4% of the M6
# tracks). the VSS bumps stand 25 to 35 um east of the drive strip, so its
# VSS current crosses to them on M6, and pitches of 20 and 14 rows left the
# west end of the strip 4% and 3% low in the flow's own estimate. the
# straps are a grid of their own, built after the rail stacks: pdngen makes
# no M1 to M7 stack through an M6 strap of the same net, and the stacks under
# a strap now join it. pdngen's default V6 arrays break the cut spacing rule,
# so the cuts get an explicit pitch.
set m6_width 0.288
set m6_pitch [expr {10 * $row_height}]
set m6_offset $row_height
set m6_spacing [expr {5 * $row_height - $m6_width}]

define_pdn_grid -name mesh_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh_grid -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -spacing $m6_spacing
add_pdn_connect -grid mesh_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# memory grid
# the memories' supply pins are M4 strips along the macro. short M5 straps
# over each macro join them to the M6 straps above. the grid's halo is half
# the rows' halo: with the same 2 um, pdngen left out the via stacks at the
# row ends beside every macro (275 of them), and the cells there hung on up
# to 5.6 um of one-sided M1 rail.
define_pdn_grid -name memory_grid -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} \
  -voltage_domains CORE -halo [list 1.0 1.0 1.0 1.0] -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12 -pitch 2.4 -offset 0.6 -spacing 1.08
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}

pdngen -dont_add_pins -failed_via_report $results/2_4_pdn_failed_vias.rpt

# bumps
# each rail's bumps sit on a grid of the bump pitch, VSS offset by half a
# pitch in both axes, none in the notch or within the clearance of an edge.
# a bump is a block pin: a strip of the bump length on the M7 strap of its own
# net under the bump, cut to the strap's ends.
proc bump_positions {origin} {
  global width height notch_x notch_y bump_pitch bump_edge_clearance
  set positions {}
  for {set x $origin} {$x <= $width - $bump_edge_clearance} {set x [expr {$x + $bump_pitch}]} {
    for {set y $origin} {$y <= $height - $bump_edge_clearance} {set y [expr {$y + $bump_pitch}]} {
      if {$x < $bump_edge_clearance || $y < $bump_edge_clearance} {
        continue
      }
      if {$x > $notch_x - $bump_edge_clearance && $y > $notch_y - $bump_edge_clearance} {
        continue
      }
      lappend positions [list $x $y]
    }
  }
  return $positions
}

proc strap_under {net x y} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x_um [expr {$x * 1000}]
      set y_um [expr {$y * 1000}]
      if {[$box xMin] <= $x_um + 300 && [$box xMax] >= $x_um - 300 && [$box yMin] <= $y_um && [$box yMax] >= $y_um} {
        set best $box
      }
    }
  }
  if {$best eq ""} {
    error "no M7 strap of [$net getName] under the bump at ($x, $y)"
  }
  return $best
}

set bumps [dict create VDD [bump_positions $bump_origin] VSS [bump_positions [expr {$bump_origin + $bump_pitch / 2}]]]
if {[llength [dict get $bumps VDD]] != [llength [dict get $bumps VSS]]} {
  error "bump origin $bump_origin gives [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps"
}
set m7 [$tech findLayer M7]
set half_length [expr {round($bump_length / 2 * $dbu)}]
dict for {name positions} $bumps {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach position $positions {
    lassign $position x y
    set strap [strap_under $net $x $y]
    set centre [expr {round($y * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 [$strap xMin] [expr {max([$strap yMin], $centre - $half_length)}] \
      [$strap xMax] [expr {min([$strap yMax], $centre + $half_length)}]
    $bpin setPlacementStatus FIRM
  }
  puts "$name: [llength $positions] bumps"
}

# every supply pin on the grid
foreach name {VDD VSS} {
  check_power_grid -net $name
}

# the band between the notch edges and the notch's routing blockage
# (floorplan.tcl) was left free so that the edge rail keeps its via stacks.
# the router then used it as a channel along the notch, and in the ECO route
# of runs 024 and 025 it ended M3 via pads 16 nm short of the blockage, one
# M4 track below it, and kept them there. with the grid built, the band
# is closed to signals on M2 to M7, from the notch edges on. the stacks' pads
# that reach into it are fixed shapes like the blockage, and the routes of
# run 026 reported nothing between the two; M1 keeps its band for the rail.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
foreach name {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$notch
}

save_stage 2_4_pdn.odb
