# ============================================================================
# check_floorplan_fault.tcl : a placed database with planted floorplan faults
# ============================================================================
#
# Turns the west bucket macro so its pins face the edge, cuts one scan
# flop's shift input and lifts one port onto M7, then writes DB_OUT.
# check_floorplan.tcl must fail on the result.

read_db $::env(DB)
set block [ord::get_db_block]
set db    [ord::get_db]

foreach inst [$block getInsts] {
  if {[string match *ways_low* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

set m7 [[$db getTech] findLayer M7]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + 40}] [expr {[$box yMin] + 40}]
  $bpin setPlacementStatus PLACED
  break
}

write_db $::env(DB_OUT)
