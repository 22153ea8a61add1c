# Band straps beside the lanes' north pins
# The band's M5 straps (pairs of 0.12 um at a 5.4 um pitch) start at the first M6 straps of the band,
# 0.165 and 0.549 um above the lanes' north edge, where the lanes' result and update pins (M5, 0.24 um
# apart) leave the lane northwards. Where a strap stands within a pin's reach, the pin's exit on M5 has
# no legal spacing to it and no room for a via below the strap's end: in the detailed route of top-grt-13
# (top-route-11), 69 violations (M5 spacing, end-of-line and shorts) stayed at such pins, all at y 152.6 um,
# through the router's stubborn-tile passes. Each strap within 0.1 um of such a pin starts instead 0.9 um
# above the lanes' edge, over the band's first two M6 straps, and its via to the first M6 strap of its net
# goes; those M6 straps keep the M5 straps over the channels and their M7 vias, and the cut straps keep
# their vias to the rails (86 straps on that database; both nets' shapes stay connected by
# check_power_grid).
proc trim_strap_ends {block} {
  set dbu [$block getDbUnitsPerMicron]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set reach [expr {round(0.100 * $dbu)}]
  set lanes {}
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "tfe_lane" } {
      continue
    }
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if { $layer eq $m5 && [$rect yMax] == [$box yMax] } {
          lappend pins [list [$rect xMin] [$rect xMax]]
        }
      }
    }
  }
  if { [llength $lanes] != 8 || [llength $pins] == 0 } {
    error "strap ends: found [llength $lanes] lanes and [llength $pins] north pins on M5"
  }
  set lane_top [lindex $lanes 0 2]
  set band_start [expr {$lane_top + round(1.0 * $dbu)}]
  set new_start [expr {$lane_top + round(0.90 * $dbu)}]
  set trimmed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set cut {}
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] ne $m5 } {
          continue
        }
        if { [$sbox yMin] <= $lane_top || [$sbox yMin] >= $band_start || [$sbox yMax] <= $new_start } {
          continue
        }
        set over_lane 0
        foreach lane $lanes {
          if { [$sbox xMin] >= [lindex $lane 0] && [$sbox xMax] <= [lindex $lane 1] } {
            set over_lane 1
          }
        }
        if { !$over_lane } {
          continue
        }
        set near 0
        foreach pin $pins {
          if { [lindex $pin 1] > [$sbox xMin] - $reach && [lindex $pin 0] < [$sbox xMax] + $reach } {
            set near 1
            break
          }
        }
        if { $near } {
          lappend cut [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
        }
      }
      foreach entry $cut {
        lassign $entry sbox x0 y0 x1 y1 shape
        # vias whose M5 part lies on the removed stretch of the strap
        set vias {}
        foreach other [$swire getWires] {
          if { ![$other isVia] } {
            continue
          }
          if { [$other xMin] >= $x0 - $reach && [$other xMax] <= $x1 + $reach && [$other yMin] >= $y0 && [$other yMax] <= $new_start } {
            set layers {}
            if { [$other getBlockVia] ne "NULL" } {
              set layers [list [[[$other getBlockVia] getBottomLayer] getName] [[[$other getBlockVia] getTopLayer] getName]]
            } elseif { [$other getTechVia] ne "NULL" } {
              set layers [list [[[$other getTechVia] getBottomLayer] getName] [[[$other getTechVia] getTopLayer] getName]]
            }
            if { "M5" in $layers } {
              lappend vias $other
            }
          }
        }
        foreach via $vias {
          odb::dbSBox_destroy $via
        }
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $m5 $x0 $new_start $x1 $y1 $shape
        incr trimmed
        puts [format "%s M5 strap at x %.3f um: starts at %.3f um instead of %.3f, %d via(s) removed" \
          $net_name [expr {double($x0) / $dbu}] [expr {double($new_start) / $dbu}] [expr {double($y0) / $dbu}] [llength $vias]]
      }
    }
  }
  puts "band M5 straps cut back beside the lanes' north pins: $trimmed"
  return $trimmed
}
