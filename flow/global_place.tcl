source flow/load.tcl
load_stage 3_1_scan.odb

set block [ord::get_db_block]

# the cells take about half of the free area of the L, so the density is set
# a little above that to keep the crossbars compact. timing-driven placement
# took over 20 minutes at this size and is left to repair.
# the routability mode inflates cells where its own global route runs short,
# with the adjustments of the global-route stage. without it, the write
# crossbar's data selection for bank pair 0 packed 100 cells into 5 by 5 um
# and held half of the detailed route's late violations (run 038).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_placement -density 0.55 -pad_left 1 -pad_right 1 -routability_driven

# scan chains
# chains never mix clocks. the SDC names how many chains take the usb_clk
# flops (usb_scan_chains), the first ones, and the rest take the core_clk
# flops. each domain's flops are ordered along a serpentine of 10 um rows and
# cut into chains of equal length. no chain may end on the first stage of a
# synchronizer, so such a flop is moved one place up.
set chain_clocks {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_clocks [expr {$chain < $usb_scan_chains ? "usb_clk" : "core_clk"}]
}
set band 10000

proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [serpentine $found]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set chain 0
set clocks {}
foreach clock $chain_clocks {
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
}
foreach clock $clocks {
  set flops [flops_of $clock]
  set count [llength [lsearch -all $chain_clocks $clock]]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  puts "$clock: [llength $flops] scan flops in $count chains of up to $length"
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set last [lindex $members end]
    if {[string match *_sync.stage1* [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    # scan_in to the first SI, QN to SI along the chain
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }

    # last QN to scan_out, which the RTL ties low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts "chain $chain: [llength $members] flops on $clock"
    incr chain
  }
}

# the cells that drove the tied scan outputs now drive nothing.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
}
puts "removed $removed cells without loads"

save_stage 3_2_global_place.odb
