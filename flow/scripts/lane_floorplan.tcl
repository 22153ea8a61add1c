# Lane floorplan: a tall column sized from the netlist, and its pins
source [file dirname [info script]]/lane_setup.tcl

# Cell area as it will stand after the scan swap
set dbu [$block getDefUnits]
set scan_flops [lane_scan_candidates $block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_area 0.0
foreach inst $scan_flops {
  set master [$inst getMaster]
  set twin [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core from the area at the target utilization, about five times taller than wide.
# The aspect is the top's: eight columns and their channels span its width, the north band sits above them.
# The specification's 58% is the routed lane's: the clock tree, hold repair and the port buffers took a lane
# sized at 58% to 62.7% (lane-signoff-4), so the netlist is sized at 54%.
set utilization 0.54
set aspect 4.5
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $scan_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "lane column: cells %.0f um2, scan %.0f um2, core %.3f x %.3f um" $cell_area $scan_area $core_width $core_height]

# A 1.08 um margin on the sides and four rows at the ends leave room for the pins outside the rows.
set margin_x 1.08
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Pins
# Every signal pin is on M5, which runs north and south, centred on a track and two tracks apart.
# South: samples and the Farrow word in bit order, the three clocks at the centre.
set track_offset 0.012
set pitch 0.096
set pin_length 0.216
set south_y [expr {$pin_length / 2}]
set north_y [expr {$die_height - $pin_length / 2}]
proc bit_order {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
proc on_track {x} {
  global track_offset
  expr {$track_offset + 0.048 * round(($x - $track_offset) / 0.048)}
}
proc place_row {names x step y} {
  global pin_length
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $step}]
  }
}

set south [concat [bit_order smp_data*] [bit_order smp_valid] [bit_order frw_word*] [bit_order frw_strobe]]
set clocks {clk_a clk_b scan_clk}
set centre [on_track [expr {$die_width / 2}]]
set clock_gap [expr {4 * $pitch}]
set half [expr {[llength $south] / 2}]
set west [lrange $south 0 [expr {$half - 1}]]
set east [lrange $south $half end]
place_row $west [expr {$centre - 2 * $clock_gap - [llength $west] * $pitch}] $pitch $south_y
place_row $clocks [expr {$centre - $clock_gap}] $clock_gap $south_y
place_row $east [expr {$centre + 2 * $clock_gap}] $pitch $south_y

# North: results and the return path, then clock select, reset and test, spread across the edge.
set north [concat [bit_order res_tone_re*] [bit_order res_tone_im*] [bit_order res_power*] [bit_order res_toggle] \
  [bit_order upd_word*] [bit_order upd_req] [bit_order upd_ack] [bit_order clk_sel] [bit_order rst_n] \
  [bit_order test_mode] [bit_order scan_en] [bit_order scan_in*] [bit_order scan_out*]]
set step [expr {0.048 * floor(($die_width - 2 * $margin_x) / [llength $north] / 0.048)}]
place_row $north [expr {$centre - $step * ([llength $north] - 1) / 2.0}] $step $north_y

set placed [llength [concat $south $clocks $north]]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed pins of $ports ports"
}

write_db $build/2_1_floorplan.odb
