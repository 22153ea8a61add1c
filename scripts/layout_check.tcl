# Layout targets of the final databases: SLVT share, lane utilization, lane channels and M7 use
# Usage: LAYOUT_LANE_ODB=... LAYOUT_TOP_ODB=... openroad -no_init -exit scripts/layout_check.tcl
set failures 0
proc fail {rule message} {
  puts "FAIL $rule: $message"
  incr ::failures
}
proc pass {rule message} {
  puts "ok   $rule: $message"
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# We count standard cells without the physical-only ones (fill, taps, decaps), since those
# carry no logic and have no threshold voltage to choose. Macros and the lanes are left out.
proc logic_cells {block} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![string match *_ASAP7_75t_* $name]} {
      fail cells "[$inst getName] is of an unknown master $name"
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  list $cells $slvt $area
}
proc slvt_share {level cells slvt} {
  if {$cells == 0} {
    fail slvt "$level has no standard cell"
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  set text [format "%s %d of %d cells, %.1f %%, limit 35 %%" $level $slvt $cells $share]
  if {$share > 35.0} {
    fail slvt $text
  } else {
    pass slvt $text
  }
}

# Lane
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LAYOUT_LANE_ODB)
set lane_block [[$lane_db getChip] getBlock]
set dbu [$lane_block getDbUnitsPerMicron]
lassign [logic_cells $lane_block] lane_cells lane_slvt lane_area
slvt_share "lane" $lane_cells $lane_slvt

set core [$lane_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $lane_area / $core_area}]
set text [format "lane %.1f um2 of cells in a core of %.2f x %.2f um, %.1f %%, planned 58 %%, limit 60 %%" \
  $lane_area [um [$core dx]] [um [$core dy]] $utilization]
if {$utilization > 60.0} {
  fail utilization $text
} else {
  pass utilization $text
}

# Top
read_db $::env(LAYOUT_TOP_ODB)
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != $dbu} {
  error "the two databases differ in units"
}
lassign [logic_cells $block] top_cells top_slvt top_area
slvt_share "top" $top_cells $top_slvt

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfe_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]"
}
slvt_share "whole design" [expr {$top_cells + 8 * $lane_cells}] [expr {$top_slvt + 8 * $lane_slvt}]

# Channels between neighbouring lanes, west to east
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
for {set k 1} {$k < 8} {incr k} {
  set west [[lindex $lanes [expr {$k - 1}]] getBBox]
  set east [[lindex $lanes $k] getBBox]
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  set text [format "%s to %s %.3f um, limit 10 um" [[lindex $lanes [expr {$k - 1}]] getName] [[lindex $lanes $k] getName] $channel]
  if {$channel <= 0.0 || $channel > 10.0} {
    fail channel $text
  } else {
    pass channel $text
  }
}

# M7
# The reserve is the set of full-height M7 routing blockages that the floorplan leaves free.
# Use is counted as routed length over track length: signal wires, plus the supply straps
# at the length of the tracks that they cover.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set reserve {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserve [list [$box xMin] [$box xMax]]
  }
}
if {![llength $reserve]} {
  fail m7_reserve "no M7 reserve stripe in the top"
}
proc in_reserve {x_min x_max} {
  foreach stripe $::reserve {
    if {$x_max > [lindex $stripe 0] && $x_min < [lindex $stripe 1]} {
      return 1
    }
  }
  return 0
}

set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  error "no M7 track grid in the top"
}
set tracks [$grid getGridX]
if {![llength $tracks]} {
  error "M7 has no vertical tracks in the top"
}
set track_length [expr {[llength $tracks] * [um [$die dy]]}]

set signal_length 0.0
set routed_nets 0
set intruders {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  incr routed_nets
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
      set signal_length [expr {$signal_length + [um [expr {max([$shape getDX], [$shape getDY])}]]}]
      if {[in_reserve [$shape xMin] [$shape xMax]]} {
        dict set intruders [$net getName] 1
      }
    }
  }
}

set strap_length 0.0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      if {[in_reserve [$box xMin] [$box xMax]]} {
        dict set intruders $net_name 1
      }
      foreach x $tracks {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          set strap_length [expr {$strap_length + [um [$box getDY]]}]
        }
      }
    }
  }
}

set use [expr {100.0 * ($signal_length + $strap_length) / $track_length}]
set text [format "signal %.0f um and straps %.0f um of %.0f um of tracks (%d tracks), %.1f %%, limit 66.7 %%" \
  $signal_length $strap_length $track_length [llength $tracks] $use]
if {$routed_nets == 0} {
  fail m7_use "the top has no routed signal net, so its M7 use can't be measured"
} elseif {$use > 200.0 / 3} {
  fail m7_use $text
} else {
  pass m7_use $text
}
set text [format "%d stripes, %.1f um wide" [llength $reserve] [um [expr {[lindex $reserve 0 1] - [lindex $reserve 0 0]}]]]
if {[dict size $intruders]} {
  fail m7_reserve "$text, wires of [dict size $intruders] nets in it: [lrange [dict keys $intruders] 0 9]"
} else {
  pass m7_reserve "$text, no wire in them"
}

if {$failures} {
  puts "layout check: $failures failures"
  exit 1
}
puts "layout check: all targets met"
