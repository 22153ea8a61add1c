# Read-back session of the hand-off, driven by scripts/handoff_readback.py
# READBACK_STEP=lef dumps the macro's abstract; READBACK_STEP=view links one Liberty view in a
# wrapper, reads its mode's SDC and dumps the clocks and the view's arcs.
set step $::env(READBACK_STEP)
set out [open $::env(READBACK_DUMP) w]

read_lef $::env(READBACK_TECH_LEF)
puts "readback: lef begin"
read_lef $::env(READBACK_LEF)
puts "readback: lef end"
set master [[ord::get_db] findMaster courser_tfe]
if {$master eq "NULL"} {
  error "no macro courser_tfe in $::env(READBACK_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  format %.4f [expr {double($value) / $::dbu}]
}

if {$step eq "lef"} {
  puts $out "macro [$master getName] [$master getType] [um [$master getWidth]] [um [$master getHeight]]"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $out "layer [$layer getName] [$layer getDirection] [um [$layer getPitch]] [um [$layer getWidth]]"
    }
  }
  foreach mterm [$master getMTerms] {
    puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out "shape [$mterm getName] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box isVia]} continue
    puts $out "obs [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
  close $out
  exit 0
}

# View session
read_liberty $::env(READBACK_LIB)
read_verilog $::env(READBACK_WRAPPER)
link_design courser_tfe_wrapper
set macro [get_cells u_macro]
if {[get_property $macro ref_name] ne "courser_tfe"} {
  error "u_macro is not linked to courser_tfe"
}
puts "readback: sdc begin"
read_sdc $::env(READBACK_SDC)
puts "readback: sdc end"

foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  puts $out "clock [get_name $clock] [get_property $clock period] $sources"
}

# Arcs of the view
# Every arc set of the macro's cell, by its from pin and role: a setup or hold check or a
# clock-to-output arc names its related clock pin as the from pin.
set cell [get_lib_cells */courser_tfe]
if {[llength $cell] != 1} {
  error "expected one courser_tfe cell in the view, found [llength $cell]"
}
set arcs [dict create]
set pins [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set key "[expr {$from eq "NULL" ? "-" : [$from name]}] [string map {" " _} [$arc_set role]]"
  dict incr arcs $key
  dict lappend pins $key [regsub {\[[0-9]+\]$} [[$arc_set to] name] {}]
}
dict for {key count} $arcs {
  puts $out "arcs $key $count [join [lsort -unique [dict get $pins $key]] ,]"
}

# Worst slack at the pins against ideal clocks at the wrapper's ports, as information
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  puts $out "slack $side [expr {abs($slack) > 1e20 ? "none" : [format %.1f [sta::time_sta_ui $slack]]}]"
}
close $out
