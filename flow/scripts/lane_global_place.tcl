# Lane global placement, then the scan chains stitched by location
source [file dirname [info script]]/lane_setup.tcl

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set dbu [$block getDefUnits]

# Return path registers
# Left alone, the placer puts the middle and Farrow registers next to the capture register at the north end.
# We fix them before placement, the middle register halfway up the column and the Farrow registers in a wide,
# flat block just north of the south band, where the sample wires climb to the input registers and no track
# is spare. Rows are left free between the flops for the logic around them. The cells become movable again
# for legalization.
proc place_block {cells x_centre y_base columns} {
  global dbu core_x0 core_y0 core_x1
  set y_base [expr {$core_y0 + 0.27 * round(($y_base - $core_y0) / 0.27)}]
  set step 2.4
  set x_first [expr {$x_centre - ($columns - 1) * $step / 2}]
  set x_first [expr {min(max($x_first, $core_x0 + 0.5), $core_x1 - 1.5 - ($columns - 1) * $step)}]
  set index 0
  foreach inst $cells {
    set x [expr {$x_first + ($index % $columns) * $step}]
    set y [expr {$y_base + 0.54 * ($index / $columns)}]
    set x_site [expr {$core_x0 + 0.054 * round(($x - $core_x0) / 0.054)}]
    $inst setLocation [expr {round($x_site * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

proc return_cells {clock_net gate extra} {
  global block
  set cells [list [$block findInst $gate]]
  foreach iterm [[$block findNet $clock_net] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  foreach name $extra {
    lappend cells [$block findInst $name]
  }
  if {[lsearch $cells NULL] >= 0} {
    error "return path register missing on $clock_net"
  }
  return $cells
}

set farrow [return_cells u_return.farrow_clock u_return.u_farrow_gate.u_icg {u_return.frw_strobe$_SDFF_PP0_}]
set middle_cells [return_cells u_return.middle_clock u_return.u_middle_gate.u_icg {}]
set frw_x {}
foreach bterm [$block getBTerms] {
  if {[string match frw_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend frw_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set frw_centre [expr {([tcl::mathfunc::min {*}$frw_x] + [tcl::mathfunc::max {*}$frw_x]) / 2}]

# The south band ends at the second pair of M6 straps (see the grid).
set band_top [expr {$core_y0 + 0.513 + 5.4 + 0.144}]
place_block $farrow $frw_centre $band_top 12
place_block $middle_cells [expr {($core_x0 + $core_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}] 8
puts [format "Farrow registers: %d cells by x %.2f um from y %.2f um, middle register: %d cells" \
  [llength $farrow] $frw_centre $band_top [llength $middle_cells]]

# placement
# The target density sits a little above the floorplan's 58%, so the placer spreads the product arrays evenly.
set_routing_layers -signal M2-M6 -clock M2-M6
global_placement -density 0.64 -timing_driven
foreach inst [concat $farrow $middle_cells] {
  $inst setPlacementStatus PLACED
}

# Scan chains
# The flops are split by x into four strips of equal count, one chain a strip. Each chain runs south along
# the strip's western half and back north along its eastern half, so it starts and ends at the north edge
# where its ports are.
# In functional mode scan_out shows the last flop of its chain, which must be known once the lane reset has
# acted. Each chain therefore ends on a control flop that the reset clears and whose next state depends only
# on reset flops, the one nearest the strip's own end. None of them is a synchronizer stage.
set chains 4
set flops {}
set ends {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
    if {[regexp {^u_accum[.](count\\?\[\d+\\?\]|block_done|res_toggle)[$]|^u_return[.](upd_ack|captured|carried)[$]} [$inst getName]]} {
      lappend ends [list $x $y $inst]
    }
  }
}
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

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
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

  # The RTL ties scan_out low through a buffer. The port moves to the last flop, and the buffer and tie go
  # once they drive nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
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
  puts "scan chain $chain: [expr {[llength $strip] + 1}] flops"
}

write_db $build/3_1_global_place.odb
