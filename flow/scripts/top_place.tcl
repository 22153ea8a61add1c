# Top placement: global placement, port buffers and repair, detailed placement
set top_skip_lef 1
read_db $::env(TOP_BUILD)/2_floorplan.odb
source [file dirname [info script]]/top_libraries.tcl
source $platform/setRC.tcl
source [file dirname [info script]]/top_padding.tcl
read_sdc $::env(TOP_SDC)
# Scan flops may change drive (SDFHx1 to x4) but nothing else becomes one; SDFL and the clock gates stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every plain flop becomes its SDFH twin of the same drive and Vt, under the same name. SDFH has only QN,
# like the DFFHQN that it replaces. The synchronizers stay plain, so that no chain passes through one.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match DFFHQNx* $master] || [regexp {(^|[.])u_[a-z_]*sync[.]} $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [string map {DFFHQN SDFH} $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
global_connect

# Global placement
# The lane channels and the strips beside the outer lanes have no rows. The south channel has rows for
# the port buffers and the sample-clock trunks, and a soft blockage keeps the core's logic out of it:
# the global placer honours soft blockages, while port buffering, repair and detailed placement do not.
# Without it, about 2,900 core cells and 412 CORDIC flops spilled into the channel, 140 um south of
# the rest of the clk_core tree. With the channel out, the band at 45% needed a target density of at
# least 0.69 for the padded cells; at 42% (see the floorplan) it takes 0.70, so that the clock tree's
# hold buffers find room beside the scan flops. Pins and macros are fixed. Timing-driven mode keeps each
# CORDIC step's adder together, whose operands otherwise crossed the band on wire buffers.
# The placer stops at an overflow of 0.15. At its default of 0.1 the last iterations trade wire for
# overlap: release 1.0's run diverged at iteration 410, went back to iteration 382 (overflow 0.163) and
# legalized to 378,077 um of HPWL, while the release 1.1 build, whose lane views differ only slightly,
# did not diverge and ran on to 0.097, its HPWL rising from 318 to 392 mm in the last 20 iterations
# (443,512 um legalized, run top-place-11). Stopped at 0.15 on the same floorplan and views it legalized
# to 377,985 um (top-place-12).
set core [$block getCoreArea]
set lane_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfe_lane"} {
    set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin])}]
  }
}
set south_channel [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $lane_bottom]
$south_channel setSoft
puts [format "soft blockage over the south channel, y %.3f to %.3f um" \
  [expr {double([$core yMin]) / $dbu}] [expr {double($lane_bottom) / $dbu}]]
global_placement -density 0.70 -pad_left 1 -pad_right 1 -timing_driven -overflow 0.15

# Scan chains
# The core's flops are split by x into eight strips of equal count, one chain a strip. Each chain runs
# south along the strip's western half and back north along its eastern half, so it starts and ends at
# the north edge, where scan_in and scan_out 32 to 39 are.
# In functional mode scan_out shows the chain's last flop, which must be known once the core reset has
# acted. Each chain therefore ends on a counter or control flop that the reset clears and whose next state
# depends only on reset flops, the one nearest the strip's end.
set chains 8
set first_port 32
set flops {}
set ends {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
    if {[regexp {^u_estimator[.](slot|u_cordic[.]valid)\\?\[\d+\\?\][$]|^u_clear_timer[.]g_lane\\?\[\d\\?\][.](clearing|remaining\\?\[\d+\\?\])[$]|^u_arbiter[.]choice\\?\[\d\\?\][$]|^u_regfile[.]g_count\\?\[\d+\\?\][.](words|results)_value\\?\[\d+\\?\][$]} [$inst getName]]} {
      lappend ends [list $x $y $inst]
    }
  }
}
puts "reset flops that can end a chain: [llength $ends]"
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set strip_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set north [lsort -integer -index 1 [lrange $strip [expr {[llength $strip] / 2}] end]]
  lappend strip_ends [lrange [lindex $north end] 0 1]
}

# The closest pair of strip and reset flop is taken first, until every chain has its end.
set last [lrepeat $chains {}]
for {set taken 0} {$taken < $chains} {incr taken} {
  set best {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[lindex $last $chain] ne ""} continue
    lassign [lindex $strip_ends $chain] strip_x strip_y
    for {set index 0} {$index < [llength $ends]} {incr index} {
      lassign [lindex $ends $index] x y
      set distance [expr {abs($x - $strip_x) + abs($y - $strip_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $index $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no reset flop left to end a chain"
  }
  lassign $best chain index distance
  set end [lindex [lindex $ends $index] 2]
  set ends [lreplace $ends $index $index]
  lset last $chain $end
  puts [format "chain %d ends on %s, %.1f um from the strip's end" $chain [$end getName] [expr {double($distance) / $dbu}]]
}
set kept {}
foreach entry $flops {
  if {[lindex $entry 2] ni $last} {
    lappend kept $entry
  }
}
set flops $kept
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set middle [expr {[llength $strip] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set north [lsort -integer -index 1 [lrange $strip $middle end]]
  lappend north [list 0 0 [lindex $last $chain]]

  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  foreach entry [concat $south $north] {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. The port moves to the last flop, and the tie cells go once they drive
  # nothing.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  puts "scan chain $port: [expr {[llength $strip] + 1}] flops"
}
estimate_parasitics -placement

# Port buffers and repair
# buffer_ports skips clock inputs and inputs under case analysis, so a port whose net still reaches
# more than one cell, or anything but a buffer, gets its buffer here, at its pin.
buffer_ports
foreach port {scan_clk test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set box [[$block findBTerm $port] getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
# Tie cells
# Synthesis leaves one TIELO and one TIEHI for the whole top. The TIELO's net reached 12 pins across
# 160 x 60 um (the lanes' reset synchronizers and the core clock mux's test enables) and read 416 ps of
# slew at SS on extracted wiring (run top-signoff-1); repair does not buffer a tie net, so each pin gets
# a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 $tie
}
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

# Reports at SS
estimate_parasitics -placement
set report $::env(TOP_BUILD)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -path_group clk_core > $report
report_checks -path_delay min -group_path_count 1 -digits 1 -path_group clk_core >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
puts [exec tail -8 $report]

write_db $::env(TOP_BUILD)/3_place.odb
