# Static drop of one supply net of a routed database at TT, from a table of instance power
set net $::env(IR_NET)
set out $::env(IR_OUT)
set supply 0.70

read_db $::env(IR_ODB)
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). They take
# 0.01 kOhm/um at their width, the figure sign-off uses. No Liberty is read here: with it loaded,
# the solver read 12 to 17% in the lane where it reads 0.4% without, at the same total power.
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0.0} {
    $layer setResistance [expr {10.0 * [$layer getWidth] / $micron}]
  }
}

foreach supply_net [$block getNets] {
  switch [$supply_net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0.0 }
  }
}

# Loads: every instance at its figure in the table, fill and taps at none
set table [dict create]
set file [open $::env(IR_POWER)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  if {$name eq "" || [string index $name 0] eq "#"} continue
  dict set table $name $watts
}
close $file
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts [expr {[dict exists $table $name] ? [dict get $table $name] : 0.0}]
  if {[dict exists $table $name]} {
    incr loaded
    set total [expr {$total + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$loaded < 0.99 * [dict size $table]} {
  error "$loaded of [dict size $table] instances of the table are in the database"
}
puts [format "loads %d instances, %.3f mW" $loaded [expr {1000.0 * $total}]]

# Sources: the given bump sites, else a point every 2 um along each of the net's pin shapes
set loc $out.loc
set points [open $loc w]
set count 0
set volts [expr {$net eq "VDD" ? $supply : 0.0}]
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set file [open $::env(IR_SOURCES)]
  while {[gets $file line] >= 0} {
    lassign $line source_net x y
    if {$source_net eq $net} {
      puts $points [format "%.3f, %.3f, 1.6, %.2f" $x $y $volts]
      incr count
    }
  }
  close $file
} else {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {double([$box xMin]) / $micron}]
        set x1 [expr {double([$box xMax]) / $micron}]
        set y0 [expr {double([$box yMin]) / $micron}]
        set y1 [expr {double([$box yMax]) / $micron}]
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set size [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        set steps [expr {max(1, int($length / 2.0))}]
        for {set i 0} {$i <= $steps} {incr i} {
          set along [expr {double($i) / $steps}]
          set x [expr {$horizontal ? $x0 + $along * ($x1 - $x0) : ($x0 + $x1) / 2.0}]
          set y [expr {$horizontal ? ($y0 + $y1) / 2.0 : $y0 + $along * ($y1 - $y0)}]
          puts $points [format "%.3f, %.3f, %.3f, %.2f" $x $y $size $volts]
          incr count
        }
      }
    }
  }
}
close $points
if {!$count} {
  error "no source for $net"
}
puts "sources $net $count"
analyze_power_grid -net $net -vsrc $loc -voltage_file $out.voltage.csv -error_file $out.error.txt

set drop 0.0
set file [open $out.voltage.csv]
gets $file
while {[gets $file line] >= 0} {
  set voltage [lindex [split $line ","] end]
  set node_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
  set drop [expr {max($drop, $node_drop)}]
}
close $file
puts [format "drop %s %.3f mV %.4f %%" $net [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply}]]
