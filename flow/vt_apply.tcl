set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_4_eco.odb {read_routed_parasitics $results/5_4_eco.spef}

set block [ord::get_db_block]

# the swaps that vt_eco.tcl chose, on the routed database as it was
global_route -start_incremental
set channel [open $results/5_5_vt_swaps.txt r]
set swaps 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  set master_name [lindex $line end]
  set inst [$block findInst [string range $line 0 [expr {[string last " " $line] - 1}]]]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap '$line'"
  }
  $inst swapMaster $master
  incr swaps
}
close $channel
puts "figure vt swaps applied: $swaps"

# every net that had wires must keep them
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets lost their wires"
}
save_stage 5_5_vt.odb

source flow/report.tcl
