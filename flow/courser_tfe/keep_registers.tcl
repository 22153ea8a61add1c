# Register handling for the top's synthesis, sourced by the canonicalize step

# The sign-off comparison with the RTL pairs registers by name. We keep every
# register, so that no two equal registers are merged into one, and give each
# an initial value of 0, so that constant folding removes only registers that
# stay at 0. A register that holds a constant 1 (in the CORDIC's angle
# pipeline) is kept, because with no partner in the netlist it takes every
# register behind it out of the proof.
set top $::env(DESIGN_NAME)
set registers {t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre}

proc register_paths {registers} {
  split [string trim [tee -q -s result.string select -list {*}$registers]] "\n"
}

yosys proc
opt_clean

# Registers with unread bits are left to the usual trimming. The history's
# rounding drops the low bits of the block power, which shows only once the
# design is flat, the rounding adders are folded bit by bit and the lane
# selection in front of them is split. We find these registers on a flat
# copy and trim nothing here, because the flatten would name some registers
# after a wire of the level above (select_applied for u_regfile.select_applied).
design -save hierarchy
foreach path [register_paths $registers] {
  lassign [split $path /] module cell
  rtlil::set_attr -string $module $cell register_module $module
  rtlil::set_attr -string $module $cell register_cell $cell
}

# flat copy
flatten
opt_clean
set widths {}
set origins {}
foreach path [register_paths $registers] {
  set cell [lindex [split $path /] 1]
  dict set widths $cell [rtlil::get_param -uint $top $cell WIDTH]
  dict set origins $cell [list [rtlil::get_attr -string $top $cell register_module] [rtlil::get_attr -string $top $cell register_cell]]
}

opt_expr -fine {t:$add} {t:$sub} %u {n:*u_history*} %i
for {set pass 0} {$pass < 2} {incr pass} {
  splitcells {*}$registers {t:$and} {t:$or}
  opt_clean
}

# bits still read
set used {}
foreach path [register_paths $registers] {
  set slice [lindex [split $path /] 1]
  set cell $slice
  while {![dict exists $widths $cell] && [regsub {\[[0-9:]+\]$} $cell {} cell]} {}
  dict incr used $cell [rtlil::get_param -uint $top $slice WIDTH]
}

set trimmed {}
dict for {cell width} $widths {
  if {![dict exists $used $cell] || [dict get $used $cell] < $width} {
    lappend trimmed [dict get $origins $cell]
  }
}
set trimmed [lsort -unique $trimmed]
puts "registers with unread bits: [llength $trimmed]"

# keep and initial values on the hierarchy
design -load hierarchy
setundef -zero -init {*}$registers
setattr -set keep 1 {*}$registers
foreach origin $trimmed {
  rtlil::set_attr -uint {*}$origin keep 0
}
