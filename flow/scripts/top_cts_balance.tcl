# Core tree balance, sourced by top_cts.tcl once the core tree stands, the SRAM clocks hang on it and the
# constraints are read with propagated clocks
#
# The tree builder left clk_core's registers 260.0 to 344.4 ps after the port at SS on the routed top
# (make clock-check on top-final-11), a skew of 84.4 ps against the specification's 80 ps. Its own estimate
# here shows the same spread (199.7 to 272.3 ps after the core mux, trial top-cts-20), for two causes:
# - it balances the clock gates' CLK pins against the free registers, so that the registers behind a gate
#   come a gate later (the free registers' leaves came 200 to 225 ps after the mux, the gated ones up to
#   268 ps);
# - one fourth-level buffer drives fourteen leaf buffers, twelve of them in one cluster 50 um away (the
#   register file's matrix gates), whose inputs come about 30 ps after its output.
# So the leaves (the clock buffers above the registers, the gates and the SRAMs) are measured, each by the
# middle of its registers' arrivals, and every leaf is brought to the latest one's by buffers (pads) in
# front of it. A pad serves a whole branch where every leaf below it wants one, at the input of the
# branch's top buffer, and what is left goes in front of the leaves. Each pad is kept only where the
# branch's timing, updated at once, improves and no leaf passes the target; the latest leaf and so the
# insertion stay where they were.

set balance_pad_master BUFx4f_ASAP7_75t_SL
set balance_overshoot 2.0
set balance_rounds 2

proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc balance_is_sink {inst} {
  return [regexp {^(DFF|SDF|fakeram)} [[$inst getMaster] getName]]
}

# The net on an instance's pin, or "" where the pin is open
proc balance_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return ""
  }
  return [$iterm getNet]
}

# Latest rise arrival at the slow corner, from the core mux's output (ps)
proc balance_arrival {inst pin} {
  return [expr {[get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise] - $::balance_origin}]
}

# Buffers on a net
proc balance_buffers_on {net} {
  set buffers {}
  if { $net eq "" } {
    return $buffers
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [balance_is_buffer [$iterm getInst]] } {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

# Clock pins of the registers and SRAMs on a net, directly or behind clock gates (and their buffers)
proc balance_sinks_on {net} {
  set sinks {}
  if { $net eq "" } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [balance_is_sink $inst] } {
      lappend sinks $iterm
    } elseif { [balance_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      set gated [balance_net $inst GCLK]
      lappend sinks {*}[balance_sinks_on $gated]
      foreach buffer [balance_buffers_on $gated] {
        lappend sinks {*}[balance_sinks_below $buffer]
      }
    }
  }
  return $sinks
}
proc balance_sinks_below {buffer} {
  set net [balance_net $buffer Y]
  set sinks [balance_sinks_on $net]
  foreach child [balance_buffers_on $net] {
    lappend sinks {*}[balance_sinks_below $child]
  }
  return $sinks
}

# The tree below the root: ::children (buffer to its buffers), ::leaf_sinks (buffer to its own sinks, for
# each buffer that has some) and ::below (buffer to the leaves in its branch, itself included)
proc balance_walk {buffer} {
  set net [balance_net $buffer Y]
  set children [balance_buffers_on $net]
  dict set ::children $buffer $children
  set sinks [balance_sinks_on $net]
  set leaves {}
  if { [llength $sinks] } {
    dict set ::leaf_sinks $buffer $sinks
    lappend leaves $buffer
  }
  foreach child $children {
    lappend leaves {*}[balance_walk $child]
  }
  dict set ::below $buffer $leaves
  return $leaves
}
proc balance_map {} {
  set ::children {}
  set ::leaf_sinks {}
  set ::below {}
  set ::tops [balance_buffers_on $::balance_root_net]
  foreach top $::tops {
    balance_walk $top
  }
}

# Middle of a leaf's sink arrivals, and their spread
proc balance_measure {leaf} {
  set times [lmap sink [dict get $::leaf_sinks $leaf] {
    balance_arrival [$sink getInst] [[$sink getMTerm] getName]
  }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [expr {0.5 * ($low + $high)}] $low $high]
}

# What the leaves below a buffer still want: the least of (target - middle), each middle taken as the
# leaf's output arrival and its measured offset to its sinks
proc balance_want {buffer} {
  set want 1e9
  foreach leaf [dict get $::below $buffer] {
    set middle [expr {[balance_arrival $leaf Y] + [dict get $::offsets $leaf]}]
    set want [expr {min($want, $::target - $middle)}]
  }
  return $want
}

proc balance_report {label} {
  set low 1e9
  set high -1e9
  dict for {leaf sinks} $::leaf_sinks {
    lassign [balance_measure $leaf] middle leaf_low leaf_high
    set low [expr {min($low, $leaf_low)}]
    set high [expr {max($high, $leaf_high)}]
  }
  puts [format "balance, %s: %d leaves, registers and SRAMs %.1f to %.1f ps after the core mux, spread %.1f ps" \
    $label [dict size $::leaf_sinks] $low $high [expr {$high - $low}]]
}

# One pad in front of a buffer; returns the pad
proc balance_pad {buffer} {
  lassign [$buffer getLocation] x y
  set input [balance_net $buffer A]
  insert_buffer -net [$input getName] -load_pins [get_pins "[$buffer getName]/A"] \
    -buffer_cell $::balance_pad_master -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name clkpad -net_name clkpad_net
  return [[[balance_net $buffer A] getFirstOutput] getInst]
}

# Pads in front of a buffer while they help, then its children. A branch takes a pad only while its
# least-wanting leaf wants a whole one; a leaf alone takes the nearest count.
proc balance_visit {buffer} {
  set leaf_only [expr {[llength [dict get $::below $buffer]] == 1}]
  set want [balance_want $buffer]
  while { $want > ($leaf_only ? 0.5 : 1.0) * $::pad_delay } {
    set pad [balance_pad $buffer]
    set after [balance_want $buffer]
    set kept [expr {$after >= -$::balance_overshoot && abs($after) < abs($want)}]
    if { !$leaf_only } {
      set kept [expr {$after >= -$::balance_overshoot && $after < $want - 0.5 * $::pad_delay}]
    }
    if { !$kept } {
      remove_buffers [$pad getName]
      break
    }
    set ::pad_delay [expr {0.5 * $::pad_delay + 0.5 * ($want - $after)}]
    incr ::pads
    set want $after
  }
  foreach child [dict get $::children $buffer] {
    balance_visit $child
  }
}

set balance_origin 0.0
set balance_root_net [balance_net $core_root Y]
if { $balance_root_net eq "" } {
  error "balance: the core tree's root [$core_root getName] drives no net"
}
# In the flow mode test_mode is free, so scan_clk reaches the core registers too, through the core mux's
# OR, and a pin's latest arrival is scan_clk's, later than clk_core's by the same amount everywhere below
# the OR. (Case analysis on test_mode would stop every edge at the mux's clock gates.) So arrivals are
# taken from the OR's output, and only their differences steer the balance.
set balance_origin [balance_arrival $core_root Y]

# A BUFx4f in front of a leaf's BUFx24 took 15.7 ps in this estimate (trial top-cts-20); the figure
# follows what each kept pad gave.
set pads 0
set pad_delay 15.7
set target ""

# Gates on branch buffers
# The builder can hang a clock gate on a buffer that also drives leaf buffers: in the release 1.1 build,
# u_estimator.u_cordic.g_step[1].u_gate.u_icg_clone5 sat on clkbuf_5_3_0_core_clk beside six leaves, and
# its nine registers came about 50 ps before the rest (210.3 ps after the core mux against a target of
# 262.7, run top-cts-37). A pad in front of that buffer would delay its leaves as well, so none was kept.
# Each such gate whose registers come a pad or more before the latest leaf gets a pad of its own in front
# of its clock pin; the pad is then a leaf, which the rounds below pad further.
proc balance_branch_gates {net} {
  set gates {}
  set children [balance_buffers_on $net]
  if { [llength $children] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [balance_is_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend gates [$iterm getInst]
      }
    }
  }
  foreach child $children {
    lappend gates {*}[balance_branch_gates [balance_net $child Y]]
  }
  return $gates
}
balance_map
set latest -1e9
dict for {leaf sinks} $leaf_sinks {
  set latest [expr {max($latest, [lindex [balance_measure $leaf] 0])}]
}
set gate_pads 0
foreach gate [balance_branch_gates $balance_root_net] {
  set times [lmap sink [balance_sinks_on [balance_net $gate GCLK]] {
    balance_arrival [$sink getInst] [[$sink getMTerm] getName]
  }]
  if { ![llength $times] } {
    continue
  }
  set middle [expr {0.5 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times])}]
  if { $middle + $pad_delay > $latest } {
    continue
  }
  lassign [$gate getLocation] x y
  insert_buffer -net [[balance_net $gate CLK] getName] -load_pins [get_pins "[$gate getName]/CLK"] \
    -buffer_cell $balance_pad_master -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkpad -net_name clkpad_net
  incr gate_pads
  incr pads
  puts [format "balance: pad in front of %s, registers %.1f ps after the core mux against the latest leaf's %.1f" \
    [$gate getName] $middle $latest]
}
puts "balance: gates on branch buffers padded: $gate_pads"
balance_map
for {set round 0} {$round < $balance_rounds} {incr round} {
  set offsets {}
  set latest -1e9
  dict for {leaf sinks} $leaf_sinks {
    set middle [lindex [balance_measure $leaf] 0]
    dict set offsets $leaf [expr {$middle - [balance_arrival $leaf Y]}]
    set latest [expr {max($latest, $middle)}]
  }
  if { $target eq "" } {
    set target $latest
    balance_report "as built, target $target ps"
  }
  set before $pads
  foreach top $tops {
    balance_visit $top
  }
  balance_report [format "round %d, %d pads (%.1f ps each)" $round [expr {$pads - $before}] $pad_delay]
  if { $pads == $before } {
    break
  }
}
detailed_placement
puts "balance: $pads pads"
