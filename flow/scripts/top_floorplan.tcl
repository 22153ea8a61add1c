# Top floorplan: outline, macros, pins, taps, power grid, M7 reserve and bump sites
source [file dirname [info script]]/top_libraries.tcl
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design courser_tfe

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
proc um {value} {
  expr {double($value) / $::dbu}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Grids
# x on 0.576 um keeps the M1, M3, M5 and M7 tracks of a placed macro on the top's
# tracks, and y on 0.192 um those of M4 and M6.
set x_grid 0.576
set y_grid 0.192
set row_height 0.27
set site_width 0.054

# Macros by query
set lanes [dict create]
set srams [dict create]
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    tfe_lane {
      # lane index from the sample port that the column serves
      set net [[$inst findITerm smp_valid] getNet]
      set index -1
      foreach bterm [$net getBTerms] {
        regexp {^lane(\d+)_smp_valid$} [$bterm getName] -> index
      }
      if { $index < 0 } {
        error "[$inst getName]: smp_valid reaches no lane<k>_smp_valid port"
      }
      dict set lanes $index $inst
    }
    fakeram_256x64 {
      if { ![regexp {u_hist(\d+)} [$inst getName] -> index] } {
        error "[$inst getName]: no history index in the name"
      }
      dict set srams $index $inst
    }
    default {
      set top_area [expr {$top_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
if { [dict size $lanes] != 8 || [dict size $srams] != 8 } {
  error "expected 8 lanes and 8 SRAMs, found [dict size $lanes] and [dict size $srams]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# Outline
# Eight lane columns stand along the south edge with 5 um channels between them. The
# south channel carries the port buffers and the two sample-clock trunks. The north
# band holds the SRAM pairs and the top's own cells at 42% utilization, and leaves at
# least 10 um under the SRAMs for the result receivers. The scan flops, placed later,
# add about a tenth to the synthesized area. At 45% the band of a top on the lane sized at
# 54% (die 324.864 x 217.620 um) came out of the clock tree stage at 95 to 110% cell area
# in 5 um bins west of the first SRAM, where scan flops, register-file muxes and about
# 660 hold buffers stood, and detailed routing did not converge there (top-route-10: 1,833
# of 2,494 violations in that corner); at 42% (die 324.864 x 220.590 um) and a placement
# density of 0.70, the same corner reads 60 to 96% after the tree (top-cts-19).
set channel 5.0
set south_channel 6.0
set edge 6.0
set margin 1.08
set macro_halo 1.08
set top_utilization 0.42
set scan_growth 1.1
set lane_pitch [snap_up [expr {$lane_width + $channel}] $x_grid]
set lane_span [expr {8 * $lane_pitch - ($lane_pitch - $lane_width)}]
set die_width [snap_up [expr {$lane_span + 2 * $edge}] [expr {2 * $x_grid}]]
set sram_footprint [expr {($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set band [expr {max($sram_height + 2 * $macro_halo + 10.0, \
  ($top_area * $scan_growth / $top_utilization + 8 * $sram_footprint) / $die_width)}]
set lane_y [snap_up [expr {$south_channel}] $y_grid]
set die_height [snap_up [expr {$lane_y + $lane_height + $band}] $row_height]
set lane_x0 [snap [expr {($die_width - $lane_span) / 2}] $x_grid]
puts [format "top cells %.0f um2, lane %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $top_area $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}]]
puts [format "die %.3f x %.3f um, aspect %.3f, north band %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_height - $lane_y - $lane_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Lane columns in lane order, lane 0 at the west
dict for {index inst} $lanes {
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# SRAM pairs
# SRAMs 2p and 2p+1 face each other across a channel centred over the channel between
# lanes 2p and 2p+1. The west one is mirrored so that both pin edges face the channel.
set pair_channel 8.064
set sram_y [snap [expr {$die_height - $margin - $sram_height - 0.5 * $y_grid}] $y_grid]
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$lane_x0 + (2 * $pair + 1) * $lane_pitch - 0.5 * ($lane_pitch - $lane_width)}]
  set west [snap [expr {$centre - 0.5 * $pair_channel - $sram_width}] $x_grid]
  set east [snap [expr {$centre + 0.5 * $pair_channel}] $x_grid]
  place_macro -macro_name [[dict get $srams [expr {2 * $pair}]] getName] \
    -location [list $west $sram_y] -orientation MY
  place_macro -macro_name [[dict get $srams [expr {2 * $pair + 1}]] getName] \
    -location [list $east $sram_y] -orientation R0
  dict set pair_centres $pair $centre
}
foreach inst [concat [dict values $srams]] {
  $inst setPlacementStatus FIRM
}

# Pins
# Each sample and Farrow port stands straight below the lane pin that it serves. The
# sample clocks enter at the south centre, and the rest go to the north edge, into the
# gaps between SRAM pairs nearest to the logic that they serve.
set pin_length 0.288
proc m5_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}
set placed [dict create]
dict for {index inst} $lanes {
  set origin_x [um [lindex [$inst getLocation] 0]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$mterm getBBox]
    if { [um [$box yMax]] > 0.5 * $lane_height } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if { $name in {clk_a clk_b scan_clk} } {
        continue
      }
      set x [m5_track [expr {$origin_x + 0.5 * [um [expr {[$box xMin] + [$box xMax]}]]}]]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_length] \
        -force_to_die_boundary
      dict set placed $name 1
    }
  }
}
set centre_x [expr {0.5 * $die_width}]
foreach {name offset} {clk_a -1.152 scan_clk 0 clk_b 1.152} {
  place_pin -pin_name $name -layer M5 -location [list [m5_track [expr {$centre_x + $offset}]] 0] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  dict set placed $name 1
}

# free stretches of the north edge, between the SRAMs and their halos
set gaps {}
set start [expr {$margin + 1.0}]
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict values $srams]] {
  set box [$inst getBBox]
  set stop [expr {[um [$box xMin]] - 2 * $macro_halo}]
  if { $stop > $start + 1.0 } {
    lappend gaps [list $start $stop]
  }
  set start [expr {[um [$box xMax]] + 2 * $macro_halo}]
}
lappend gaps [list $start [expr {$die_width - $margin - 1.0}]]

# desired place: over the lane that the pin serves, else the die centre
set wanted [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set x $centre_x
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "tfe_lane" } {
      set box [$inst getBBox]
      set x [expr {0.5 * [um [expr {[$box xMin] + [$box xMax]}]]}]
      break
    }
  }
  if { $name eq "clk_core" } {
    set x [expr {$centre_x + 1e-3}]
  }
  set best 0
  set best_distance 1e9
  for {set i 0} {$i < [llength $gaps]} {incr i} {
    lassign [lindex $gaps $i] low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
    if { $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  dict lappend wanted $best [list $x $name]
}
dict for {gap pins} $wanted {
  lassign [lindex $gaps $gap] low high
  set pins [lsort -real -index 0 [lsort -dictionary -index 1 $pins]]
  set count [llength $pins]
  set pitch [expr {min(0.384, floor(($high - $low) / $count / 0.048) * 0.048)}]
  if { $pitch < 0.096 } {
    error "north gap $low to $high cannot hold $count pins"
  }
  set mean 0.0
  foreach pin $pins {
    set mean [expr {$mean + [lindex $pin 0] / $count}]
  }
  set first [expr {min(max($mean - 0.5 * ($count - 1) * $pitch, $low), $high - ($count - 1) * $pitch)}]
  set i 0
  foreach pin $pins {
    set x [m5_track [expr {$first + $i * $pitch}]]
    place_pin -pin_name [lindex $pin 1] -layer M5 -location [list $x $die_height] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr i
  }
}

# Rows, taps and keep-outs
# Rows stop one halo short of every macro. Row pieces under 10 um go, which empties
# the lane channels and the SRAM pin channels: both are left to routing, and the
# SRAMs' registers sit below their pairs.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 10
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Bump sites
# The bump pitch follows the lane pitch, one column of bumps per lane, and halves over
# the north band. Columns fall on the channel centres of the SRAM pairs plus and minus
# a quarter of the pitch, so each pair has a VDD and a VSS bump over it.
set bump_pitch $lane_pitch
set band_y [expr {$lane_y + $lane_height}]
set column_x0 [expr {$lane_x0 + 0.25 * $bump_pitch}]
set columns {}
for {set x $column_x0} {$x < $die_width - $margin - 2.0} {set x [expr {$x + 0.5 * $bump_pitch}]} {
  lappend columns $x
}
# Over the lanes the rows stand a full pitch apart with a bump on every other column. The first row
# sits over the south channel, a pad's half width (8 um) and 1 um from the die edge, with a bump on
# every column: the channel's port buffers draw their current there, and with the first row 25 um up
# they dropped 2.94% of VDD against 2.5% (run top-signoff-1).
set bumps {}
set row 0
for {set y 9.0} {$y < $band_y - 0.5 * $bump_pitch} {set y [expr {$y + $bump_pitch}]} {
  set step [expr {$row == 0 ? 1 : 2}]
  for {set column 0} {$column < [llength $columns]} {incr column $step} {
    set index [expr {$column / $step}]
    set net [expr {($index + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [lindex $columns $column] $y]
  }
  incr row
}
for {set y [expr {$band_y + 0.25 * $bump_pitch}]} {$y < $die_height - $margin - 2.0} {set y [expr {$y + 0.5 * $bump_pitch}]} {
  set row [expr {int(round(($y - $band_y) / (0.5 * $bump_pitch) - 0.5))}]
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set net [expr {($column + $row) % 2 ? "VDD" : "VSS"}]
    lappend bumps [list $net [lindex $columns $column] $y]
  }
}

# Power grid
# Followpins on M1 and M2, the platform's M5 and M6 straps, then M7 to M9. M9 runs in
# VDD and VSS pairs under every bump column, M8 twice as dense and wider over the north
# band. The lanes join through their M6 supply pins and the SRAMs through M5 straps
# over their M4 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m9_width 1.6
set m9_spacing 2.4
set m9_offset [expr {$column_x0 - $margin - $m9_width - 0.5 * $m9_spacing}]
set reserve_period 12.288
set reserve_width 4.096
set m7_width 0.544
set m7_spacing 0.512
set m7_offset [expr {$reserve_width + 0.5 * ($reserve_period - $reserve_width) - $m7_width - 0.5 * $m7_spacing}]
set m8_pitch [expr {0.5 * $bump_pitch}]
set m8_south [expr {int(($band_y - $margin) / $m8_pitch)}]
set m8_north_offset [expr {$m8_south * $m8_pitch + 0.25 * $m8_pitch}]
set m8_north [expr {int(($die_height - 2 * $margin - $m8_north_offset) / (0.5 * $m8_pitch))}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $reserve_period \
  -offset [expr {fmod($m7_offset + $lane_x0 - $margin, $reserve_period)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $m8_pitch \
  -offset [expr {0.25 * $m8_pitch}] -number_of_straps $m8_south
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch [expr {0.5 * $m8_pitch}] \
  -offset $m8_north_offset -number_of_straps $m8_north -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch [expr {0.5 * $bump_pitch}] \
  -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -macro -cells tfe_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# M7 reserve
# A third of the M7 tracks, in stripes over the whole outline, stay free for the DSP's
# cross-chip buses. A stripe is centred in each free stretch of M7 between the strap
# pairs, so that no supply strap runs in it. The stretches between the die's edges and
# the outer straps are reserved whole: on the die of 324.864 um (26.4 periods) the
# centred stripes alone hold 32.8% of the tracks.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $m7 } {
        lappend m7_shapes [list [expr {[um [$sbox xMin]] - 0.1}] [expr {[um [$sbox xMax]] + 0.1}]]
      }
    }
  }
}
set m7_shapes [lsort -real -index 0 $m7_shapes]
set free {}
set start 0.0
foreach shape $m7_shapes {
  lassign $shape low high
  if { $low > $start } {
    lappend free [list $start $low]
  }
  set start [expr {max($start, $high)}]
}
lappend free [list $start $die_width]
foreach stretch $free {
  lassign $stretch low high
  if { $high - $low >= $reserve_width } {
    set centre [expr {0.5 * ($low + $high)}]
    odb::dbObstruction_create $block $m7 [dbu [expr {$centre - 0.5 * $reserve_width}]] 0 \
      [dbu [expr {$centre + 0.5 * $reserve_width}]] [dbu $die_height]
  } elseif { ($low == 0.0 || $high == $die_width) && $high - $low >= 0.5 } {
    odb::dbObstruction_create $block $m7 [dbu $low] 0 [dbu $high] [dbu $die_height]
  }
}

# Bump file for sign-off and for the drop analysis
# Each bump feeds its net's M9 strap at three points under its 16 um pad.
set sources [open $::env(TOP_BUILD)/sources.txt w]
set toml [open $::env(TOP_BUILD)/bumps.toml w]
puts $toml "# Generated by flow/scripts/top_floorplan.tcl from the floorplan; copied here by make top-bumps"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if { $bump_net ne $net } {
      continue
    }
    set strap_x [expr {$net eq "VDD" ? $x - 0.5 * ($m9_width + $m9_spacing) : $x + 0.5 * ($m9_width + $m9_spacing)}]
    foreach dy {-6.0 0.0 6.0} {
      lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      puts $sources [format "%s %.3f %.3f" $net $strap_x [expr {$y + $dy}]]
    }
  }
  puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $toml
close $sources
set sites [open $::env(TOP_BUILD)/bumps.txt w]
foreach bump $bumps {
  puts $sites [format "%s %.3f %.3f" {*}$bump]
}
close $sites
puts "bump sites: [llength $bumps]"

write_db $::env(TOP_BUILD)/2_floorplan.odb
