# Top clock trees and the scan enable tree, then setup and hold repair at both corners
source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_padding.tcl

set row_height 0.27
set site_width 0.054
set macro_halo 1.08
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Lanes in lane order, from the west
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tfe_lane" } {
    lappend lanes [list [lindex [$inst getLocation] 0] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if { [llength $lanes] != 8 } {
  error "expected 8 lanes, found [llength $lanes]"
}

# Fixed cells (taps, end caps), which a trunk buffer must not overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Places a buffer centred on x in the row at y, on the nearest free site, and fixes it there
proc place_fixed {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set site [expr {round($::site_width * $::dbu)}]
  set origin [expr {round($::core_x0 * $::dbu)}]
  set y0 [expr {round($y * $::dbu)}]
  set wanted [expr {$origin + round(($x * $::dbu - 0.5 * $width - $origin) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach x0 [list [expr {$wanted + $step * $site}] [expr {$wanted - $step * $site}]] {
      set x1 [expr {$x0 + $width}]
      set free 1
      foreach box $::fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y0 + $height > $by0 } {
          set free 0
          break
        }
      }
      if { $free } {
        foreach row [$::block getRows] {
          set box [$row getBBox]
          if { [$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1 } {
            $inst setOrient [$row getOrient]
          }
        }
        $inst setLocation $x0 $y0
        $inst setPlacementStatus FIRM
        lappend ::fixed_boxes [list $x0 $y0 $x1 [expr {$y0 + $height}]]
        return
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

# Builds one node of a trunk: a buffer midway between the first and the last of its clock pins, driven
# from input_net, which drives two half-trees or, at the last level, two lane pins
proc build_trunk {clock pins level index y input_net} {
  set x [expr {0.5 * ([lindex $pins 0 0] + [lindex $pins end 0])}]
  set name ${clock}_trunk_${level}_$index
  set inst [odb::dbInst_create $::block $::trunk_master ${name}_buffer]
  place_fixed $inst $x $y
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if { [llength $pins] == 2 } {
    foreach pin $pins {
      set iterm [lindex $pin 1]
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    set half [expr {[llength $pins] / 2}]
    build_trunk $clock [lrange $pins 0 [expr {$half - 1}]] [expr {$level + 1}] [expr {2 * $index}] $y $net
    build_trunk $clock [lrange $pins $half end] [expr {$level + 1}] [expr {2 * $index + 1}] $y $net
  }
}

# Lane trunks
# clk_a, clk_b and scan_clk each reach the eight lanes' clock pins by a binary tree along the south
# channel. The buffer at the centre drives two buffers two lane pitches away, each of those drives two
# more one pitch away, and each of the last four drives the pins of two lanes half a pitch away. So every
# lane sees the same cells and the same wire lengths, and the two sample clocks, whose trees are built
# alike in rows 0.54 um apart, reach each lane at the same time. clk_a's and clk_b's centre buffers are
# their port buffers. scan_clk keeps the port buffer that placement gave it.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {clock row} {clk_a 8 clk_b 10 scan_clk 6} {
  set pins {}
  foreach lane $lanes {
    set iterm [$lane findITerm $clock]
    set box [$iterm getBBox]
    lappend pins [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] $iterm]
  }
  set input_net [[lindex $pins 0 1] getNet]
  set other_sinks {}
  foreach iterm [$input_net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "tfe_lane" } {
      lappend other_sinks $iterm
    }
  }
  build_trunk $clock $pins 0 0 [expr {$core_y0 + $row * $row_height}] $input_net
  dict set trunk_inputs $clock $input_net
  dict set trunk_other_sinks $clock $other_sinks
}

# Scan branch to the core
# scan_clk also clocks the core's test clock mux at the north centre. Its branch climbs the channel between
# lanes 3 and 4, which has no rows, so one buffer at the foot of the channel drives the climb and one at its
# head drives the mux.
set west [[lindex $lanes 3] getBBox]
set east [[lindex $lanes 4] getBBox]
set channel_x [expr {0.5 * ([$west xMax] + [$east xMin]) / $dbu}]
set head_y [expr {$core_y0 + ceil(([$west yMax] / double($dbu) + $macro_halo - $core_y0) / $row_height) * $row_height}]
set input_net [dict get $trunk_inputs scan_clk]
set foot [odb::dbInst_create $block $trunk_master scan_clk_branch_foot]
place_fixed $foot $channel_x [expr {$core_y0 + 6 * $row_height}]
[$foot findITerm A] connect $input_net
set climb [odb::dbNet_create $block scan_clk_branch_climb]
$climb setSigType CLOCK
[$foot findITerm Y] connect $climb
set head [odb::dbInst_create $block $trunk_master scan_clk_branch_head]
place_fixed $head $channel_x $head_y
[$head findITerm A] connect $climb
set branch [odb::dbNet_create $block scan_clk_branch]
$branch setSigType CLOCK
[$head findITerm Y] connect $branch
foreach iterm [dict get $trunk_other_sinks scan_clk] {
  puts "scan branch sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $branch
}
detailed_placement

# Core clock tree
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the registers, so their
# clock pins come off the net here and are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    set iterm [$inst findITerm clk]
    set core_net [$iterm getNet]
    lappend srams $iterm
    $iterm disconnect
  }
}
set core_root [[$core_net getFirstOutput] getInst]
puts "core tree root [$core_root getName], [llength $srams] SRAM clock pins taken off [$core_net getName]"

# The core clock pin gets a port buffer like every switching input
set clock_port [$block findBTerm clk_core]
set box [$clock_port getBBox]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx12_ASAP7_75t_SL \
  -buffer_name clk_core_port_buffer -net_name clk_core_buffered \
  -location [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {[$box yMin] / double($dbu)}]]

# Core clock mux in SLVT
# The core tree is SLVT from the port buffer to the register gates, with the test clock mux's gates and
# OR: in LVT, clk_core reached its registers 306.9 to 386.0 ps after the port at SS (checks-clock-9)
# against the specification's 350 ps, of which the port buffer and the mux took about 90 ps and five
# levels of BUFx24 and the leaf buffer about 270 ps. The tree's estimate at this stage fell from 286.7
# to 396.5 ps (LVT) to 247.4 to 357.5 ps (SLVT, top-cts-19). The sample-clock trunks and the lanes'
# trees stay LVT, as the plan has it.
foreach inst [$block getInsts] {
  if { ![string match u_core_clock_mux.* [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] } {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "[$inst getName]: $master to $twin"
  }
}

# Clock gate clones
# Several core gates clock registers spread across the band (the history's write data sits at all eight
# SRAMs), and a gated tree that wide comes out far slower than the free one, which the builder then delays
# to match. Each gate whose registers span more than 40 um, or number more than 16, is cloned, one copy per
# group of at most 16 registers within 40 um, placed at the group's centre and fed from the same clock and
# enable. Groups of up to 40 um alone left 154 gated nets of 18 to 92 registers (run top-cts-8), each of
# which the builder gave two levels of buffers below its gate, and the free tree was then delayed to match
# them (clk_core 362.7 to 469.3 ps at SS, skew 106.6 ps, run checks-clock-4). With at most 16 registers,
# every gated net is left to its gate below (small gated nets).
# A gate of 16 registers set clk_core's insertion: its stage (an ICGx8DC into 16 clock pins up to 37 um
# apart, about 30 ps at SS) made the leaves above such gates the latest, 263 to 268 ps after the core mux
# as built (trial top-cts-35 on the placement of top-grt-30), which set the balance target and so the
# insertion (351.0 ps at SS against 350 on the routed trial top-final-16, checks-clock-15); the far
# registers of one such gate read 67.0 ps of clock slew at TT against 60 (top-eco-17). With groups of at
# most 12 (so 13 to 16 registers become two groups of about 8), the 631 gates became 912 and the latest
# leaf was an SRAM's clock buffer, 260.8 ps as built, with the register leaves at 252.2 ps and earlier
# (top-cts-35). Splitting only the groups wider than 30 um (105 gates) left the leaves above the other
# 16-register gates latest, at 269.8 ps (top-cts-36).
set gate_span [expr {40.0 * $dbu}]
set gate_group 12
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { (max($width, $height) <= $::gate_span && [llength $sinks] <= $::gate_group) || [llength $sinks] < 4 } {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x / double([llength $sinks])}]
    set y [expr {$y + $sink_y / double([llength $sinks])}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}
set clones 0
foreach gate [$block getInsts] {
  set gated [$gate findITerm GCLK]
  if { $gated eq "NULL" || [$gated getNet] eq "NULL" || [string match u_core_clock_mux.* [$gate getName]] } {
    continue
  }
  set net [$gated getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks]
  $gate setLocation {*}[centre [lindex $groups 0]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gate clones: $clones"
global_connect
detailed_placement

# Scan enable tree
# Placement's repair strung scan_en to its 9,455 loads (the core's scan flops and clock-gate test enables,
# the lanes' pins) on a chain of 345 BUFx16f, up to 38 deep, which took 2,236 ps at SS of the 2,500 ps
# that shift allows. The chain comes out here and the loads get a balanced tree: they are split by
# location into groups of equal count, with a buffer at each group's centre, four levels below the port
# buffer. It waits for the gate clones, which take their test enables from their gates' nets.
set scan_port_loads {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    lappend scan_port_loads $iterm
  }
}
if { [llength $scan_port_loads] != 1 || ![string match BUF* [[[[lindex $scan_port_loads 0] getInst] getMaster] getName]] } {
  error "scan_en: expected one port buffer"
}
set scan_port_buffer [[lindex $scan_port_loads 0] getInst]
set scan_root_net [[$scan_port_buffer findITerm Y] getNet]

set scan_loads {}
set scan_chain {}
set pending [list $scan_root_net]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend scan_chain $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    if { [string match INV* [[$inst getMaster] getName]] } {
      error "scan_en: inverter [$inst getName] on the chain"
    }
    set box [$iterm getBBox]
    lappend scan_loads [list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}] $iterm]
  }
}
foreach entry $scan_loads {
  [lindex $entry 2] disconnect
}
foreach inst $scan_chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $scan_chain] chain buffers removed, [llength $scan_loads] loads"

# Splits loads into parts of equal count, cutting the longer side each time
proc split_even {loads parts} {
  if { $parts == 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * $first / double($parts))}]
  return [concat [split_even [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_even [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Tree, top down
# A leaf drives 74 SE pins of about 1 fF. From a BUFx4f they read up to 354 ps of slew at SS in the
# placement estimate (trial top-cts-31), and extraction has read scan-enable nets 1.6 times slower than
# that, so the leaves are BUFx12f (151 ps).
set scan_fanouts {4 4 8}
set scan_masters {BUFx16f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_tree_nets [list [$scan_root_net getName]]
set scan_tree_cells [list [$scan_port_buffer getName]]
proc build_scan_tree {loads level index input_net} {
  set name scan_en_tree_${level}_$index
  set master [[ord::get_db] findMaster [lindex $::scan_masters [expr {$level - 1}]]]
  set inst [odb::dbInst_create $::block $master ${name}_buffer]
  set x [tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]]
  set y [tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]]
  $inst setLocation [expr {round($x / [llength $loads] - 0.5 * [$master getWidth])}] \
    [expr {round($y / [llength $loads] - 0.5 * [$master getHeight])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  lappend ::scan_tree_nets $name
  lappend ::scan_tree_cells ${name}_buffer
  if { $level > [llength $::scan_fanouts] } {
    foreach load $loads {
      [lindex $load 2] connect $net
    }
    return
  }
  set parts [split_even $loads [lindex $::scan_fanouts [expr {$level - 1}]]]
  for {set k 0} {$k < [llength $parts]} {incr k} {
    build_scan_tree [lindex $parts $k] [expr {$level + 1}] [expr {$index * [llength $parts] + $k}] $net
  }
}
# The port buffer, a BUFx2 from placement, drives the root at the band's centre, about 180 um away.
# That wire alone read 362.3 ps of slew at SS at the root's input after global route in the release 1.1
# build (limit 320; run top-grt-31), so a relay at its middle takes half of it.
$scan_port_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set scan_root_x [expr {[tcl::mathop::+ {*}[lmap load $scan_loads {lindex $load 0}]] / double([llength $scan_loads])}]
set scan_root_y [expr {[tcl::mathop::+ {*}[lmap load $scan_loads {lindex $load 1}]] / double([llength $scan_loads])}]
lassign [$scan_port_buffer getLocation] port_x port_y
set scan_relay_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set scan_relay [odb::dbInst_create $block $scan_relay_master scan_en_tree_0_0_buffer]
$scan_relay setLocation [expr {round(0.5 * ($port_x + $scan_root_x) - 0.5 * [$scan_relay_master getWidth])}] \
  [expr {round(0.5 * ($port_y + $scan_root_y) - 0.5 * [$scan_relay_master getHeight])}]
$scan_relay setPlacementStatus PLACED
[$scan_relay findITerm A] connect $scan_root_net
set scan_relay_net [odb::dbNet_create $block scan_en_tree_0_0]
[$scan_relay findITerm Y] connect $scan_relay_net
lappend scan_tree_nets scan_en_tree_0_0
lappend scan_tree_cells scan_en_tree_0_0_buffer
puts [format "scan_en: relay at %.1f um from the port buffer" \
  [expr {0.5 * (abs($scan_root_x - $port_x) + abs($scan_root_y - $port_y)) / $dbu}]]
build_scan_tree $scan_loads 1 0 $scan_relay_net
puts "scan_en tree: [expr {[llength $scan_tree_cells] - 1}] buffers below the port buffer, fanouts $scan_fanouts, [format %.1f [expr {[llength $scan_loads] / double([tcl::mathop::* {*}$scan_fanouts])}]] loads a leaf"
global_connect
detailed_placement

# Repair and the later stages keep off the tree
foreach name $scan_tree_nets {
  set_dont_touch [get_nets $name]
}
foreach name $scan_tree_cells {
  set_dont_touch [get_cells $name]
}

# Only clk_core is a clock while its tree is built, so the builder leaves the trunks above alone and
# balances the gated branches of the core against the free ones.
create_clock -name clk_core -period 1000 [get_ports clk_core]
repair_clock_inverters

# Small gated nets
# The builder gives every gated net at least two levels of buffers, about 55 ps at SS, even for eight
# flops within 40 um, which an ICGx2 drives directly in about 30 ps. Gated nets of at most 16 registers
# are left to their gate, so the gated branches and the free tree balanced against them come out earlier.
# An ICGx2 gave those registers up to 140 ps of clock slew at TT (limit 60) over 16 registers and the
# spread of a 40 um group (run top-signoff-1), so each such gate becomes an ICGx8DC, whose output
# transition into 46 fF is 46 ps against the ICGx2's 174.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set small_gated {}
foreach gate [$block getInsts] {
  set gated [$gate findITerm GCLK]
  if { $gated eq "NULL" || [$gated getNet] eq "NULL" || [string match u_core_clock_mux.* [$gate getName]] } {
    continue
  }
  set sinks 0
  foreach iterm [[$gated getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  if { $sinks <= 16 } {
    lappend small_gated [[$gated getNet] getName]
    $gate swapMaster $strong_gate
  }
}
puts "gated nets left to their gate, now driven by [$strong_gate getName]: [llength $small_gated]"
detailed_placement
set_cts_config -skip_nets [join $small_gated " "]
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets
delete_clock [get_clocks clk_core]

# Dummy loads
# The builder hangs dummy loads (clkload*, inverters and a few buffers with open outputs) on light
# leaves and branches, 64 of them here, so that its own latency balance sees even loads. Built without
# them (-dont_use_dummy_load), that balance added a third delay buffer and the latest leaf came 13.6 ps
# later (282.0 against 268.4 ps after the core mux, trial top-cts-30). So they come off once the tree
# stands: the balance below pads each early leaf from measured arrivals, and the latest leaf stays put.
set dummies 0
foreach inst [$block getInsts] {
  if { ![regexp {^(INV|CKINV|BUF)} [[$inst getMaster] getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input eq "NULL" || [$input getSigType] ne "CLOCK" || ($output ne "NULL" && [llength [$output getITerms]] > 1) } {
    continue
  }
  if { $output ne "NULL" } {
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
  incr dummies
}
puts "clock tree dummy loads removed: $dummies"
detailed_placement

# Leaf outliers
# The builder drew one leaf cluster 137 um across (run top-cts-10), and its two far registers read 89.4 ps
# of clock slew at TT against 60 (run top-signoff-5). A sink more than 40 um from its leaf buffer moves to
# the nearest leaf buffer of the same tree, whose registers the builder balanced to the same insertion.
set leaf_reach [expr {40.0 * $dbu}]
set leaf_trees {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree] } {
    dict lappend leaf_trees $tree $inst
  }
}
set moved 0
dict for {tree leaves} $leaf_trees {
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $leaf_x) + abs($y - $leaf_y) <= $leaf_reach } {
        continue
      }
      set nearest ""
      set best 1e18
      foreach other $leaves {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if { $distance < $best } {
          set best $distance
          set nearest $other
        }
      }
      if { $nearest eq $leaf } {
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
    }
  }
}
puts "leaf outliers moved to a nearer leaf: $moved"

# SRAM clocks
# Each SRAM clock pin hangs on the ungated register tree beside the nearest leaf buffer, so the SRAM is
# clocked when the registers around it are. The builder puts the clock gates on a tree of their own, so a
# leaf counts only if it drives flops and only buffers lie between it and the tree's root.
proc ungated {inst root} {
  while { 1 } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { $inst eq $root } {
      return 1
    }
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
  }
}
proc drives_flops {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] && [drives_flops $inst] && [ungated $inst $core_root] } {
    lappend leaves $inst
  }
}
puts "ungated register leaf buffers: [llength $leaves]"
# Each SRAM gets a buffer of its own at the nearest row to its clock pin, driven from the net that drives
# the nearest leaf, so that the SRAM pin sits one buffer below the same branch point as the leaf's flops.
# The SRAM clock pin (25 fF) at the end of a leaf's net, up to 60 um away, came about 100 ps after the
# flops around it.
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach iterm $srams {
  set pin [$iterm getBBox]
  set pin_x [expr {0.5 * ([$pin xMin] + [$pin xMax])}]
  set pin_y [expr {0.5 * ([$pin yMin] + [$pin yMax])}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $distance < $best } {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set sram [$iterm getInst]
  set buffer [odb::dbInst_create $block $sram_master [$sram getName]_clkbuf]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block [$sram getName]_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # The pins face the pair's channel, which has no rows, so the buffer goes beside the SRAM's outer edge
  # at the pin's height, and detailed placement takes it to a row.
  set box [$sram getBBox]
  set pin_west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set x [expr {$pin_west ? [$box xMax] + 3 * $macro_halo * $dbu : [$box xMin] - 3 * $macro_halo * $dbu}]
  set y [expr {min($pin_y, [lindex [ord::get_core_area] 3] * $dbu - 2 * $row_height * $dbu)}]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]: buffer on [$parent getName], the input of [$nearest getName], [format %.1f [expr {$best / $dbu}]] um from the pin"
}
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read with propagated clocks
read_flow_constraints
estimate_parasitics -placement

# Core tree balance: relays for far, late buffers and pads ahead of early leaves
source [file dirname [info script]]/top_cts_balance.tcl
estimate_parasitics -placement

# insertion at the lanes' clock pins and the core tree
proc report_trees {} {
  foreach clock {clk_a scan_clk} {
    set line "$clock at the lane pins, latest rise at the slow corner (ps):"
    foreach lane $::lanes {
      set pin [get_pins [$lane getName]/$clock]
      append line [format " %.1f" [get_property $pin arrival_max_rise]]
    }
    puts $line
  }
  foreach corner $::corners {
    report_clock_latency -clocks clk_core -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns
}
report_trees

# repair
# Hold repair asks 16 ps beyond the constraints' 10 ps on most paths but 9 ps on the scan hops (QN to SI).
# On 1.0's databases this estimate read a hop 2.1 ps better than extraction at the 95th percentile
# (unbuffered hops, run top-cts-22), other paths 6.4 ps. Hops need 6 ps after routing, the ports and the
# rest 10 ps, and the post-route ECO buffers the few hops that fall short. At 16 ps the hops took 5,856
# buffers, since an SDFHx1's clock-to-output at FF falls short of the 26 ps asked even on one leaf.
# The hold repair alone may use the kit's delay cells, which the platform's *xp* pattern bars: 5,745
# HB4xp67 and 48 BUFx2 then served at 16 ps (top-cts-19), 2,600 fewer cells and pins for the router than
# LVT buffers, at the same area. The later stages keep them out.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set hop_pins [scan_hop_pins]
set_false_path -hold -to $hop_pins
repair_timing -hold -hold_margin 16
unset_path_exceptions -hold -to $hop_pins
repair_timing -hold -hold_margin 9
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_trees
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
write_db $build/4_cts.odb
