# A top layout with known faults, for the layout check to reject
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

# lane 5 moved east to leave a 10.5 um channel to lane 4
set dbu [$block getDbUnitsPerMicron]
set lane [$block findInst u_lane5]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {[[[$block findInst u_lane4] getBBox] xMax] + round(10.5 * $dbu)}] $y

# half the top's LVT and RVT cells swapped to SLVT
# The database refuses a new master for a dont_touch cell (the scan enable tree), so those stay.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [incr count] % 2} {
    set master [[ord::get_db] findMaster ${stem}SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

# one signal net routed up the middle of the first M7 reserve stripe
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    break
  }
}
set net [$block findNet clk_core]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [$die yMin]
$encoder addPoint $x [$die yMax]
$encoder end

# M7 wire on the west three quarters of the tracks, full height
set tracks [[$block findTrackGrid $m7] getGridX]
set net [$block findNet scan_en]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
$encoder append $wire
foreach x [lrange $tracks 0 [expr {3 * [llength $tracks] / 4}]] {
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x [$die yMin]
  $encoder addPoint $x [$die yMax]
}
$encoder end

write_db $::env(DAMAGE_OUT)
