source flow/outline.tcl

set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_COPY)
set project_root [pwd]
set lib_dir $platform/lib/NLDM

set macro_names {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}
set threshold_flavours {LVT SLVT}

# the memories have only a typical view, which both corners read. OpenSTA
# keeps a library name once, so each corner gets a renamed copy.
proc macro_library {name corner} {
  global lib_dir results
  set copy $results/lib/${name}_$corner.lib
  if {![file exists $copy]} {
    file mkdir $results/lib
    set channel [open $lib_dir/$name.lib r]
    set text [read $channel]
    close $channel
    regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
  }
  return $copy
}

proc corner_libraries {corner} {
  global lib_dir macro_names threshold_flavours
  set files {}
  foreach flavour $threshold_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  foreach name $macro_names {
    lappend files [macro_library $name $corner]
  }
  return $files
}

# libraries at the slow and fast corners, unless a script names others
if {![info exists corner_set]} {
  set corner_set {slow SS fast FF}
}
source $platform/liberty_suppressions.tcl
define_corners {*}[dict keys $corner_set]
dict for {corner process} $corner_set {
  foreach file [corner_libraries $process] {
    read_liberty -corner $corner $file
  }
}

# repair margins
# slew and capacitance are repaired 10% inside their limits at every stage,
# because routing every net again took pins up to 11% over the slew limit
# (run 021).
set slew_margin 10
set cap_margin 10

# the platform's list of cells kept out of synthesis holds for repair too.
# the hold buffers (HB*) are delay cells, and only hold repair takes them:
# while they were free for every repair, buffer_ports and repair_design used
# them as port and slew buffers (830 and 141 in run 023, 80 to 94 ps each).
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
proc apply_dont_use {} {
  global dont_use_patterns
  set_dont_use [get_lib_cells $dont_use_patterns]
}

# hold repair with the delay cells, which the memories' inputs need
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells HB*]
}

proc read_physical_libraries {} {
  global platform macro_names threshold_flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    set tag [string map {VT {}} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
}

# a stage's database, then its parasitics, then the constraints. the SDC takes
# each port's reference register from the clock arrivals as it is read, so
# the parasitics come first, as in sign-off: read ahead of them, the
# reference stood 7.6 ps away from sign-off's at the fast corner, which hid
# six hold misses at the drive inputs (run 023). the parasitics argument is a
# script run at the caller's level, such as 'estimate_parasitics -placement'.
proc load_stage {database {parasitics {}}} {
  load_database $database
  if {$parasitics ne ""} {
    uplevel 1 $parasitics
  }
  read_constraints
}

# the database alone, for a session that reads its constraints later
proc load_database {database} {
  global results platform signal_layers
  read_db $results/$database
  source $platform/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers end]
  apply_dont_use
}

# the log marks where the constraints are read, so that CI can tell their
# warnings from the libraries'
proc read_constraints {} {
  global project_root
  puts "constraints: reading ssb_flow.sdc"
  read_sdc $project_root/constraints/ssb_flow.sdc
  puts "constraints: read"
}

# the routed database's own parasitics, one extraction that both corners read
# (the kit has one extraction rule set)
proc read_routed_parasitics {spef {extract 0}} {
  global platform
  if {$extract} {
    if {![info exists ::extraction_corner]} {
      define_process_corner -ext_model_index 0 X
      set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# a clock buffer clkbuf_NAME of the master given at (x, y), fed from the net
# given; returns the net clknet_NAME that it drives, for the caller's loads
proc insert_clock_buffer {master name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block clknet_$name]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
  return $driven
}

proc save_stage {database} {
  global results
  write_db $results/$database
}
