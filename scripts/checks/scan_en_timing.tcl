source scripts/checks/judge.tcl

proc finish {} {
  global failures corner
  if {$failures} {
    puts "scan_en timing at the $corner corner: $failures rules failed"
    exit 1
  }
  puts "scan_en timing at the $corner corner: every rule passed"
  exit 0
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# one corner a session, as in sign-off
set processes {slow SS typical TT fast FF}
set corner [setting SCAN_EN_CORNER]
if {![dict exists $processes $corner]} {
  judge corner 0 "'$corner' is none of [dict keys $processes]"
  finish
}
set corner_set [list $corner [dict get $processes $corner]]

set database [setting SCAN_EN_DATABASE]
if {$database eq "" || ![file exists $database]} {
  judge database 0 "'$database' not found"
  finish
}
set sdc [setting SCAN_EN_SDC]
if {$sdc eq "" || ![file exists $sdc]} {
  judge constraints 0 "'$sdc' not found"
  finish
}

# a database from the tree stage on has propagated clocks, and the port
# delays then count from the registers' mean arrival
set ::clock_tree_built [regexp {^[4-6]_} [file tail $database]]

# libraries
# load.tcl keeps its renamed memory libraries under FLOW_RESULTS, which the
# make target points at a scratch folder.
if {[catch {source flow/load.tcl} message]} {
  judge libraries 0 "failed to load: $message"
  finish
}
if {[sta::find_scene $corner] eq "NULL"} {
  judge libraries 0 "no corner $corner after loading"
  finish
}
if {[catch {read_db $database} message]} {
  judge database 0 "$database can't be read: $message"
  finish
}
source $platform/setRC.tcl

# parasitics
# sign-off names its SPEF files after the kit's corner (SS.spef), the
# hand-off views after the flow's (ssb_slow.spef).
set parasitics [setting SCAN_EN_PARASITICS]
if {$parasitics eq "estimate"} {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set source "estimated from placement"
} else {
  set file [file join $parasitics [dict get $processes $corner].spef]
  if {![file exists $file]} {
    set file [file join $parasitics ssb_$corner.spef]
  }
  if {$parasitics eq "" || ![file exists $file]} {
    judge parasitics 0 "no SPEF file for $corner in '$parasitics'"
    finish
  }
  # sign-off writes '|' as the divider where names hold a slash
  sta::set_path_divider [lindex [exec grep -m 1 DIVIDER $file] 1]
  if {[catch {read_spef -corner $corner $file} message]} {
    judge parasitics 0 "$file can't be read: $message"
    finish
  }
  sta::set_path_divider /
  set source $file
}
judge parasitics 1 $source

puts "constraints: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  judge constraints 0 "$sdc can't be read: $message"
  finish
}
puts "constraints: read"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
judge constraints 1 "$sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# worst slack from scan_en, by capturing clock
# a clock that scan_en reaches at no register or gate fails, as a negative
# slack does.
set port [get_ports -quiet scan_en]
if {![llength $port]} {
  judge scan_en 0 "no port scan_en in $database"
  finish
}
foreach clock {core_clk usb_clk} {
  foreach check {setup hold} side {max min} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      judge $check/$clock 0 "no path from scan_en to $clock at the $corner corner"
      continue
    }
    set worst [lindex $ends 0]
    set slack [expr {[$worst slack] * 1e12}]
    set endpoint [get_full_name [[$worst path] pin]]
    puts [format "slack %s %s %s %.1f %d %s" $clock $corner $check $slack [llength $ends] $endpoint]
    judge $check/$clock [expr {$slack >= 0}] \
      [format "%+.1f ps at %s over %d endpoints, worst at %s" $slack $corner [llength $ends] $endpoint]
    report_checks -from $port -to [get_clocks $clock] -path_delay $side -format full_clock_expanded -digits 1
  }
}
finish
