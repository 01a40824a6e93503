source flow/load.tcl
load_stage 3_4_place.odb

set block [ord::get_db_block]

# clock wires and buffers
# clock nets are estimated as M5 wires, the layer that the trunks take,
# instead of the platform's mean of all layers. BUFx12f drives the trunks and
# the leaves.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
unset_dont_use [get_lib_cells $clock_buffer]

# memory clock pins
# the tree builder would give an ungated memory a tree of its own, clocked
# well before the flops around it, and every memory input would need hold
# buffers. such a memory's clock pins leave the net here and are hung on the
# register tree once it is built. a gated memory stays behind its gate,
# which the builder takes as one of its gate pins, like every other gate.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set net_name {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gated 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} {
      continue
    }
    set net_name [$net getName]
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $pins]} {
    lappend memory_clocks [list $inst $net_name $pins]
  }
}
puts "ungated memories taken off the tree: [llength $memory_clocks]"

# trees
# both clocks enter at the inner corner, so each tree grows from there.
# the tree is built to a slew of 50 ps at the slow corner, so that the
# typical corner stays clear of sign-off's 60 ps at the clock pins.
configure_cts_characterization -max_slew 50

proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc channel_side {macro iterm width} {
  global offset
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $offset - $width}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  return [list $x $y]
}

# small gated branches
# a gate with a few registers close together drives them itself, sized
# below once the tree is timed, instead of growing a tree of its own. the
# builder's dummy loads are left out, since they only load the leaves. the
# builder treats the gates' clock pins as macro pins, in clusters of 4
# within 84 um by default, which made the tree of the gates two levels
# deeper than the register tree; clusters of 10 within 50 um took 627 of
# the 1,875 hold buffers of the tree stage away (run 031's placement).
# clusters of 30 stop the builder on an assertion where all of usb_clk's
# 24 gates fit in one.
set direct_gate_flops 24
set direct_gate_span 30.0
set direct_gates {}
set skipped_nets {}
set memory_buffer BUFx12f_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $memory_buffer]
set offset [expr {round(($macro_halo + 1.0) * 1000)}]
set memory_leaves {}
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  # memory gates
  # a memory gate is one of the builder's gate pins, like every other gate,
  # and drives one leaf buffer on the channel side of its memory's clock
  # pins. the leaf is sized once the tree is timed, below, so that the
  # memory is clocked with the registers that feed it at both corners.
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    set macro [[lindex $pins 0] getInst]
    lassign [channel_side $macro [lindex $pins 0] [$buffer_master getWidth]] x y
    set leaf_net [insert_clock_buffer $buffer_master memory_$index $net $x $y]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend memory_leaves [list [$block findInst clkbuf_memory_$index] $macro $pins]
    lappend skipped_nets [$net getName] [$leaf_net getName]
    puts "[$macro getName] gated by [$inst getName], leaf clkbuf_memory_$index"
    incr index
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {![llength $points] || [llength $points] > $direct_gate_flops ||
      [tcl::mathfunc::max {*}[span_of [concat $points [list [$inst getLocation]]]]] > $direct_gate_span * 1000} {
    continue
  }
  lappend direct_gates $inst
  lappend skipped_nets [$net getName]
}
puts "figure gates driving their registers directly: [llength $direct_gates]"
set_cts_config -skip_nets $skipped_nets

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 10 -macro_clustering_max_diameter 50

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# leaf merging
# below each gate the builder grows an H-tree whose leaves drive 7 to 10
# registers each (1,410 such leaves below 183 gates on run 031's
# placement), since it halves a branch until each part holds fewer than 15
# sinks. a buffer whose loads are all leaves has their registers cut again
# into leaves of at most 32 registers within 30 um, each driven by one of
# its old leaf buffers moved to the centre of its registers, and the leaf
# buffers left over are removed. the levels above stay as the builder
# balanced them, and the leaves are sized to their new loads below.
set merge_flops 32
set merge_span 30.0

proc centre_of {points} {
  set count [llength $points]
  return [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]]
}

# items are {x y iterm}. a group larger than limit, or wider than span, is
# cut along its longer side into parts in proportion to the leaves each needs
proc cut_groups {items limit span} {
  set count [llength $items]
  lassign [span_of $items] span_x span_y
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    if {max($span_x, $span_y) <= $span || $count == 1} {
      return [list $items]
    }
    set parts 2
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set ordered [lsort -integer -index $axis $items]
  set cut [expr {max(1, round($count * ($parts / 2) / double($parts)))}]
  return [concat [cut_groups [lrange $ordered 0 [expr {$cut - 1}]] $limit $span] \
    [cut_groups [lrange $ordered $cut end] $limit $span]]
}

# the registers' clock pins on a leaf buffer's net, or nothing if it drives
# anything else
proc leaf_flop_pins {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

set leaves_before 0
set empty_nets {}
set leaves_after 0
set parents {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend parents $inst
  }
}
set destroyed [dict create]
foreach parent $parents {
  if {[dict exists $destroyed $parent]} {
    continue
  }
  set children {}
  set flops {}
  set mergeable 1
  foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pins [leaf_flop_pins [$iterm getInst]]
    if {![llength $pins]} {
      set mergeable 0
      break
    }
    lappend children [$iterm getInst]
    lappend flops {*}$pins
  }
  if {!$mergeable || [llength $children] < 2} {
    continue
  }
  set items [lmap iterm $flops {list {*}[lrange [$iterm getAvgXY] 1 2] $iterm}]
  set groups [cut_groups $items $merge_flops [expr {$merge_span * $dbu}]]
  if {[llength $groups] >= [llength $children]} {
    continue
  }
  incr leaves_before [llength $children]
  incr leaves_after [llength $groups]
  foreach group $groups leaf [lrange $children 0 [expr {[llength $groups] - 1}]] {
    lassign [centre_of $group] x y
    $leaf setLocation $x $y
    set net [[$leaf findITerm Y] getNet]
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach leaf [lrange $children [llength $groups] end] {
    lappend empty_nets [[$leaf findITerm Y] getNet]
    dict set destroyed $leaf 1
    odb::dbInst_destroy $leaf
  }
}
puts "figure leaves merged: $leaves_before into $leaves_after"
foreach net $empty_nets {
  odb::dbNet_destroy $net
}

# long leaves
# a gated branch with a few registers spread along the die gets a single
# leaf of up to 100 um, whose far pins come out near 100 ps once it is
# routed on M2 and M3. such a leaf is cut at the widest gap between its
# registers along its longer side, and the part away from its buffer gets a
# buffer of its own, until every leaf spans at most 50 um.
set max_leaf_span 50.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $clock_buffer]

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      return {}
    }
  }
  return $sinks
}

set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend pending $inst
  }
}
set split_count 0
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [[$inst findITerm Y] getNet]
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2} {
    continue
  }
  set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
  lassign [$inst getLocation] driver_x driver_y
  lassign [span_of [concat $points [list [list $driver_x $driver_y]]]] span_x span_y
  if {max($span_x, $span_y) <= $max_leaf_span * $dbu} {
    continue
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap iterm $sinks point $points {list [lindex $point $axis] $iterm}]]
  set cut 1
  set widest 0
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lmap item [lrange $ordered 0 [expr {$cut - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $ordered $cut end] {lindex $item 1}]
  set low_centre [expr {([lindex $ordered 0 0] + [lindex $ordered [expr {$cut - 1}] 0]) / 2.0}]
  set high_centre [expr {([lindex $ordered $cut 0] + [lindex $ordered end 0]) / 2.0}]
  set driver_position [expr {$axis ? $driver_y : $driver_x}]
  set far [expr {abs($high_centre - $driver_position) > abs($low_centre - $driver_position) ? $high : $low}]
  set far_points [lmap iterm $far {lrange [$iterm getAvgXY] 1 2}]
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap point $far_points {lindex $point 0}]] / double([llength $far]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap point $far_points {lindex $point 1}]] / double([llength $far]))}]

  set far_net [insert_clock_buffer $leaf_master split_$split_count $net $centre_x $centre_y]
  set buffer [$block findInst clkbuf_split_$split_count]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  lappend pending $inst $buffer
  incr split_count
}
puts "figure long leaves cut: $split_count buffers"

# the clock port or clock gate that a net's clock comes from, through the
# tree's buffers
proc clock_origin {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# leaves of the register tree
# a leaf is a tree buffer that drives flops and comes straight from a clock
# port, with no clock gate in between.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves [list $inst [clock_origin $net]]
  }
}

# memory leaves
# an ungated memory gets a leaf buffer of its own beside its clock pins, fed
# from the net that feeds the nearest register leaf, so that it is clocked
# with the flops of that leaf and drives no long wire. the buffer starts on
# the channel side of the pin edge and is legalized below.

proc nearest_leaf {origin x y} {
  global leaves
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf inst leaf_origin
    if {$leaf_origin ne $origin} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $origin tree near $x $y"
  }
  return [list $best $best_distance]
}

foreach entry $memory_clocks {
  lassign $entry macro net_name pins
  set origin [clock_origin [$block findNet $net_name]]
  lassign [channel_side $macro [lindex $pins 0] [$buffer_master getWidth]] x y
  lassign [nearest_leaf $origin $x $y] best best_distance
  set net [insert_clock_buffer $buffer_master memory_$index [[$best findITerm A] getNet] $x $y]
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "%s fed beside %s, %.1f um from it" [$macro getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}

global_connect

# the constraints again, now with propagated clocks and the port delays
# taken from the registers' mean clock arrival, on the tree's parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project_root/constraints/ssb_flow.sdc

# gated branches
# the builder balances the clock gates among themselves, but not the trees
# below them against the free registers: gated registers came out up to
# 150 ps before the free ones, and every setup miss of run 021 was a path
# from a free register into such a gated one. each core_clk gate whose
# registers arrive on average more than a buffer early gets that many
# buffers in front of its clock pin.
set balance_buffer_delay 20.0

proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc gated_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend flops {*}[gated_flops [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master]} {
      lappend flops $iterm
    }
  }
  return $flops
}

# leaf sizes
# the builder drives every leaf with its one buffer, BUFx12f, whatever the
# load: most of its leaves drive 7 to 10 registers. each buffer that drives
# only registers takes the smallest size that keeps its output slew within
# the tree's 50 ps at the slow corner, with 10 ps to spare. leaves are
# routed on the lower layers, so their wires are estimated as M3 here,
# whose resistance is that of M2 and M3 (the trunks stay on M5). the spare
# is for the routed wires: run 034's merged leaves, sized to 45 ps, had 54
# leaves with pins over 50 ps on these estimates and 106 on its routed
# wires. with leaves of up to 32 registers sized to 40 ps, run 031's
# placement has 2 leaves with pins over 45 ps and none over 50.
set leaf_slew 40.0
set_wire_rc -clock -layer M3
estimate_parasitics -placement
set leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_masters [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [string match clkbuf_memory* [$inst getName]]} {
    continue
  }
  set only_flops 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set only_flops 0
    }
  }
  if {!$only_flops} {
    continue
  }
  set output [get_pins [$inst getName]/Y]
  foreach size $leaf_sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    if {[get_property $output slew_max] <= $leaf_slew} {
      break
    }
  }
  dict incr leaf_masters $size
}
dict for {size count} $leaf_masters {
  puts "figure leaves of $size: $count"
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set free_arrivals {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {[clock_origin $net] eq "core_clk"} {
      lappend free_arrivals [pin_arrival [$inst findITerm CLK]]
    }
  } elseif {[string match ICG* $master] && [clock_origin [[$inst findITerm CLK] getNet]] eq "core_clk"} {
    lappend gates $inst
  }
}
set free_arrivals [lsort -real $free_arrivals]
set target [lindex $free_arrivals [expr {[llength $free_arrivals] / 2}]]
puts [format "figure free core_clk registers: %d, median arrival %.1f ps" [llength $free_arrivals] $target]

# direct gate sizes
# each gate that drives its registers itself takes the smallest size that
# keeps its output slew within the tree's 50 ps at the slow corner
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set resized 0
foreach gate $direct_gates {
  set output [get_pins [$gate getName]/GCLK]
  foreach size $gate_sizes {
    $gate swapMaster [[ord::get_db] findMaster $size]
    if {[get_property $output slew_max] <= 45.0} {
      break
    }
  }
  if {$size ne "ICGx2_ASAP7_75t_L"} {
    incr resized
  }
}
puts "figure direct gates resized: $resized of [llength $direct_gates]"

# early gates get small delay buffers, since each drives one clock pin
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set balanced 0
set inserted 0
foreach gate $gates {
  set flops [gated_flops [[$gate findITerm GCLK] getNet]]
  if {![llength $flops]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap iterm $flops {pin_arrival $iterm}]] / [llength $flops]}]
  set count [expr {int(floor(($target - $mean) / $balance_buffer_delay))}]
  if {$count < 1} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [insert_clock_buffer $buffer_master balance_${balanced}_$index $net $x $y]
    incr inserted
  }
  $clock_pin connect $net
  puts [format "%s: %d registers at %.1f ps on average, %d buffers" [$gate getName] [llength $flops] $mean $count]
  incr balanced
}
puts "figure gated branches balanced: $balanced gates, $inserted buffers"

# memory leaf sizes
# each gated memory's leaf takes the size that brings its clock pins closest
# to the mean clock arrival of the registers that feed the memory's inputs,
# at both corners: the larger of the two errors is the one made small. run
# 031's leaves, sized at the slow corner alone, left bank pairs 3 and 4
# clocked late at the fast one.
proc pin_arrival_min {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}
# the registers whose outputs reach a macro's inputs through logic
proc launching_flops {macro} {
  set launch {}
  set seen [dict create]
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        lappend launch [$inst findITerm CLK]
      } elseif {![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $launch
}
set memory_leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
foreach entry $memory_leaves {
  lassign $entry leaf macro pins
  set launch [launching_flops $macro]
  set target_max [expr {[tcl::mathop::+ {*}[lmap iterm $launch {pin_arrival $iterm}]] / double([llength $launch])}]
  set target_min [expr {[tcl::mathop::+ {*}[lmap iterm $launch {pin_arrival_min $iterm}]] / double([llength $launch])}]
  set best_size {}
  set best_error {}
  foreach size $memory_leaf_sizes {
    $leaf swapMaster [[ord::get_db] findMaster $size]
    set late [tcl::mathfunc::max {*}[lmap iterm $pins {pin_arrival $iterm}]]
    set early [tcl::mathfunc::max {*}[lmap iterm $pins {pin_arrival_min $iterm}]]
    set error [expr {max(abs($late - $target_max), abs($early - $target_min))}]
    if {$best_size eq "" || $error < $best_error} {
      set best_size $size
      set best_error $error
      set best [list $late $target_max $early $target_min]
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best_size]
  puts [format "%s: %s, memory clock %.1f ps against %.1f ps slow, %.1f against %.1f ps fast, %d launching registers" \
    [$macro getName] $best_size {*}$best [llength $launch]]
}

# scan chains in tree order
# chains stitched by location alone hop between leaves on almost every link,
# and the skew between leaves made most of the post-tree hold misses on SI.
# each domain's flops are stitched again leaf by leaf, the leaves taken along
# a serpentine of their buffers and the flops of a leaf along a serpentine of
# their own. with most registers behind gates, 848 of the tree stage's hold
# buffers still drove SI pins (run 031), so the flops are first taken in
# bands of 15 ps of clock arrival, latest first: a link then never runs from
# a flop clocked more than a band before the next one. the port buffers
# stay, and the chain buffers that repair put on the old links are removed.
set arrival_band 15.0
set band 10000

proc serpentine_key {inst} {
  global band
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc port_buffer_net {port_name direction} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "in" && [[$iterm getMTerm] getName] eq "A" && [string match input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
    if {$direction eq "out" && [$iterm isOutputSignal] && [string match output* [$inst getName]]} {
      return [$inst findITerm A]
    }
  }
  return {}
}

set chain_clocks {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_clocks [expr {$chain < $usb_scan_chains ? "usb_clk" : "core_clk"}]
}
set heads {}
set tails {}
for {set chain 0} {$chain < 8} {incr chain} {
  set head [port_buffer_net "scan_in\[$chain\]" in]
  if {$head eq ""} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  set tail [port_buffer_net "scan_out\[$chain\]" out]
  if {$tail eq ""} {
    error "scan_out\[$chain\] has no output buffer"
  }
  lappend heads $head
  lappend tails $tail
  $tail disconnect
}

set scan_flops [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set keyed {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    [$flop findITerm SI] disconnect
    set leaf [[$flop findITerm CLK] getNet]
    set driver $flop
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set band [expr {-int(floor([pin_arrival [$flop findITerm CLK]] / $arrival_band))}]
    lappend keyed [list $band {*}[serpentine_key $driver] [$leaf getName] {*}[serpentine_key $flop] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 \
                 [lsort -integer -index 4 [lsort -integer -index 5 $keyed]]]]]] {
    lappend ordered [lindex $item 6]
  }
  dict set scan_flops $clock $ordered
}

set chain 0
set clocks {}
foreach clock $chain_clocks {
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
}
foreach clock $clocks {
  set flops [dict get $scan_flops $clock]
  set count [llength [lsearch -all $chain_clocks $clock]]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set last [lindex $members end]
    if {[string match *_sync.stage1* [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }
    set previous [lindex $heads $chain]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]"]
        $output connect $previous
      }
    }
    [lindex $tails $chain] connect $previous
    puts "chain $chain: [llength $members] flops on $clock, tree order"
    incr chain
  }
}

# buffers left driving nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $name] || [string match clk* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
}
puts "removed $removed chain buffers"


detailed_placement
check_placement -verbose

save_stage 4_1_cts.odb

estimate_parasitics -placement
source flow/report.tcl
source flow/clock_report.tcl
