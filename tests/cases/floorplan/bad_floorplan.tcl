# spoils a good placed database in four ways that the floorplan check must
# catch: a north bank macro turned back to R0, a usb_in pin moved to the west
# edge, scan chain 3 cut after its first flop, and LVT cells swapped to their
# SLVT twins until two in five standard cells are SLVT.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# macro orientation
foreach inst [$block getInsts] {
  if {[$inst getOrient] eq "MX" && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# pin side
set bterm [$block findBTerm {usb_in_tdata[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 100000 400 100024
$bpin setPlacementStatus PLACED

# scan chain
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" || [[$iterm getMTerm] getName] eq "A"} {
    $iterm disconnect
  }
}

# threshold mix
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set wanted [expr {int(0.4 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
  if {[string match *_L $name] && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slvt cells: $slvt of [llength $cells]"

write_db $::env(CASE_OUTPUT)
