set ::clock_tree_built 1
source flow/load.tcl
load_stage 4_2_cts.odb {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# layer adjustments
# the grid's straps already reach the router as blockages on M6 and M7, and
# the first pass used under a fifth of what was left there. a smaller reserve
# on those layers moves long nets and clock wires up from M3 and M5.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

global_route -congestion_iterations 30 -congestion_report_file $results/5_1_grt_congestion.rpt -verbose
save_stage 5_1_grt.odb

report_wire_length -global_route -summary

# congestion picture
# one pixel a gcell, M2 to M5 on the left and M6 to M7 on the right. a gcell's
# share counts the tracks taken by wires, blockages and the adjustment, so the
# memories read as full on M2 to M4.
proc gcell_colour {share} {
  set share [expr {min(max($share, 0.0), 1.0)}]
  set stops {{0.0 40 60 160} {0.5 60 170 90} {0.85 240 220 40} {1.0 200 20 20}}
  foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
    lassign $low start r0 g0 b0
    lassign $high end r1 g1 b1
    if {$share <= $end} {
      break
    }
  }
  set t [expr {($share - $start) / ($end - $start)}]
  return [binary format ccc [expr {round($r0 + $t * ($r1 - $r0))}] \
    [expr {round($g0 + $t * ($g1 - $g0))}] [expr {round($b0 + $t * ($b1 - $b0))}]]
}

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set columns [$grid getGridX]
set rows [$grid getGridY]
set width [llength $columns]
set height [llength $rows]
set groups [list [list M2 M3 M4 M5] [list M6 M7]]
set gap 8

# inner corner, 40 um square south-west of the notch corner
lassign [list [expr {$notch_x - 40}] [expr {$notch_y - 40}] $notch_x $notch_y] x0 y0 x1 y1
foreach layer {M6 M7} {
  set corner_taken($layer) 0
  set corner_tracks($layer) 0
  set corner_full($layer) 0
}

set pixels {}
for {set j [expr {$height - 1}]} {$j >= 0} {incr j -1} {
  set y [expr {[lindex $rows $j] / double($dbu)}]
  set line [binary format c 0]
  foreach group $groups {
    for {set i 0} {$i < $width} {incr i} {
      set x [expr {[lindex $columns $i] / double($dbu)}]
      if {$x >= $notch_x && $y >= $notch_y} {
        append line [binary format ccc -1 -1 -1]
        continue
      }
      set taken 0.0
      set tracks 0.0
      foreach layer $group {
        set tech_layer [$tech findLayer $layer]
        set usage [$grid getUsage $tech_layer $i $j]
        set capacity [$grid getCapacity $tech_layer $i $j]
        set taken [expr {$taken + $usage}]
        set tracks [expr {$tracks + $capacity}]
        if {[info exists corner_tracks($layer)] && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set corner_taken($layer) [expr {$corner_taken($layer) + $usage}]
          set corner_tracks($layer) [expr {$corner_tracks($layer) + $capacity}]
          if {$usage >= $capacity} {
            incr corner_full($layer)
          }
        }
      }
      append line [gcell_colour [expr {$tracks > 0 ? $taken / $tracks : 1.0}]]
    }
    if {$group ne [lindex $groups end]} {
      append line [string repeat [binary format ccc -1 -1 -1] $gap]
    }
  }
  append pixels $line
}

set image_width [expr {2 * $width + $gap}]
set header [binary format IIccccc $image_width $height 8 2 0 0 0]
set channel [open $results/5_1_grt_congestion.png wb]
puts -nonewline $channel "\x89PNG\r\n\x1a\n"
puts -nonewline $channel [png_chunk IHDR $header]
puts -nonewline $channel [png_chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $channel [png_chunk IEND {}]
close $channel

foreach layer {M6 M7} {
  puts [format "figure %s inner corner: %.1f%% of tracks taken, %d full gcells" $layer \
    [expr {100.0 * $corner_taken($layer) / $corner_tracks($layer)}] $corner_full($layer)]
}

# timing with global-route parasitics
estimate_parasitics -global_routing
source flow/report.tcl
report_checks -path_delay max -corner slow -fields {slew cap} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap} -digits 1
source flow/clock_report.tcl
