# units: ps and fF

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name usb_clk -period $usb_period [get_ports usb_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 90 [get_clocks usb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk usb_clk}]

# mode
if {$scan_enable ne "free"} {
  # scan_en selects the mode: 0 for functional operation, 1 for scan shift
  set_case_analysis $scan_enable [get_ports scan_en]
}

# port groups
set usb_inputs [get_ports {usb_in_tvalid usb_in_tdata[*] usb_in_tkeep[*] usb_in_tlast usb_in_tid[*] usb_in_tuser[*] usb_out_tready}]
set usb_outputs [get_ports {usb_out_tvalid usb_out_tdata[*] usb_out_tkeep[*] usb_out_tlast usb_out_tid[*] usb_out_tuser[*] usb_in_tready}]
set drive_inputs [get_ports {drv*_in_tvalid drv*_in_tdata[*] drv*_in_tkeep[*] drv*_in_tlast drv*_in_tid[*] drv*_out_tready}]
set drive_outputs [get_ports {drv*_out_tvalid drv*_out_tdata[*] drv*_out_tkeep[*] drv*_out_tlast drv*_out_tid[*] drv*_in_tready}]
set reset_inputs [get_ports {core_rst_n usb_rst_n}]

# chain 0 holds the usb_clk flops and chains 1 to 7 the core_clk flops, which
# keeps the longest chain within 10% of the mean at the trial flop counts
# (1,487 and 16,668). the flow reads usb_scan_chains and stitches in this order.
set usb_scan_chains 1
set usb_scan_inputs {}
set usb_scan_outputs {}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain < $usb_scan_chains} {
    lappend usb_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend usb_scan_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $usb_outputs
set_load 10 $drive_outputs
set_load 10 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  # the memories have a typical view only, so their delays get a 10% derate.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# port references
# a port's budget counts from the clock arrival of one register, the one
# nearest the clock's mean arrival. sign-off reads one corner a session, and
# at_mean_arrival then takes the register nearest that corner's mean. with
# several corners loaded, at_mean_arrival takes the one register nearest the
# means of all of them, which need not be the register that sign-off takes at
# the corner where a check binds. a session with several corners (the
# flow's) therefore names in port_corners the corner that each side follows:
# setup binds at the slow corner and hold at the fast one, and each side then
# counts from the register that sign-off takes there. with one corner loaded,
# or none named, this is at_mean_arrival itself.
proc port_reference {clock side} {
  if {![info exists ::port_corners]} { return [at_mean_arrival $clock] }
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] < 2} { return [at_mean_arrival $clock] }
  set corner [dict get $::port_corners $side]
  if {![dict exists $means $corner]} { error "port_reference: no corner $corner among [dict keys $means]" }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "port_reference: $name reaches every register inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  return [list -clock $name -reference_pin $pin]
}

# usb interface
set usb_late [port_reference usb_clk max]
set usb_early [port_reference usb_clk min]
set_input_delay {*}$usb_late -max 1120 $usb_inputs
set_input_delay {*}$usb_early -min 0 $usb_inputs
set_output_delay {*}$usb_late -max 1120 $usb_outputs
set_output_delay {*}$usb_early -min 0 $usb_outputs

# drive interfaces
set core_late [port_reference core_clk max]
set core_early [port_reference core_clk min]
set_input_delay {*}$core_late -max 600 $drive_inputs
set_input_delay {*}$core_early -min 0 $drive_inputs
set_output_delay {*}$core_late -max 600 $drive_outputs
set_output_delay {*}$core_early -min 0 $drive_outputs

# scan
# the scan ports have no budget of their own. they get a fifth of the shift
# period in shift mode and the drive ports' budget otherwise.
set scan_budget [expr {$core_period > 5000 ? 2000 : 600}]
set_input_delay {*}$usb_late -max $scan_budget $usb_scan_inputs
set_input_delay {*}$usb_early -min 0 $usb_scan_inputs
set_output_delay {*}$usb_late -max $scan_budget $usb_scan_outputs
set_output_delay {*}$usb_early -min 0 $usb_scan_outputs
set_input_delay {*}$core_late -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_early -min 0 $core_scan_inputs
set_output_delay {*}$core_late -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_early -min 0 $core_scan_outputs
set_input_delay {*}$core_late -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_early -min 0 [get_ports scan_en]
set_input_delay {*}$usb_late -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$usb_early -min 0 -add_delay [get_ports scan_en]
if {$scan_enable eq "free"} {
  # with scan_en free, its core_clk budget applies to the core_clk flops and
  # clock gates and its usb_clk budget to the usb_clk ones. the crossed pairs
  # are not paths of the outside world.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks usb_clk]
  set_false_path -from [get_clocks usb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  # scan_en changes only while the clocks stand between shift and capture, so
  # its paths get the whole cycles of each clock that fit in one shift period
  # (10,000 ps): eight at core_clk and three at usb_clk (9,600 ps).
  set_multicycle_path 8 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path 7 -hold -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path 3 -setup -from [get_ports scan_en] -to [get_clocks usb_clk]
  set_multicycle_path 2 -hold -from [get_ports scan_en] -to [get_clocks usb_clk]
}

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock usb_clk 0 [get_ports usb_rst_n]
# the reset inputs are asynchronous and each enters its own two-flop
# synchronizer, so only a bound on the wire to the first stage applies.
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clock domain crossings
# a synchronizer's first stage is found by name and sorted by the clock that
# samples it. its D pin also sees the synchronizer's own reset, a path of its
# own clock that stays timed. the reset synchronizers are left to the reset
# inputs' bound above.
set sync_inputs [dict create core_clk {} usb_clk {}]
foreach clock {core_clk usb_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
    set name [get_full_name $pin]
    if {[string match *_sync.stage1*/D $name] && ![string match *u_reset_sync.* $name]} {
      dict lappend sync_inputs $clock $pin
    }
  }
}
set ingress_entries [get_cells {u_usb_adapter.u_ingress_writer.*_storage.g_entry*.entry*}]
set egress_entries [get_cells {u_usb_adapter.u_egress_writer.u_storage.g_entry*.entry*}]

# the first stage of every two-flop synchronizer samples the other clock's
# gray pointers, reset handshake flags and cut count, so the wire to it is
# bounded, not timed, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks usb_clk] -to [dict get $sync_inputs core_clk]
set_false_path -hold -from [get_clocks usb_clk] -to [dict get $sync_inputs core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [dict get $sync_inputs usb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [dict get $sync_inputs usb_clk]

# an ingress FIFO entry is written on usb_clk and read on core_clk through the
# read pointer's multiplexer, and only after the write pointer has crossed the
# synchronizer, so the read path is bounded, not timed.
set_max_delay 1250 -ignore_clock_latency -from $ingress_entries -to [get_clocks core_clk]
set_false_path -hold -from $ingress_entries -to [get_clocks core_clk]

# an egress FIFO entry is written on core_clk and read on usb_clk in the same way.
set_max_delay 1250 -ignore_clock_latency -from $egress_entries -to [get_clocks usb_clk]
set_false_path -hold -from $egress_entries -to [get_clocks usb_clk]
