# Lane taps and power grid, with the supply pins on the M6 straps
source [file dirname [info script]]/lane_setup.tcl

# taps
# ASAP7 wants a tap within 30 um along each well, so a 25 um spacing leaves margin at the row ends.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# South band
# Below the second pair of M6 straps the 290 south wires climb from their pins to the input registers, and
# that band has no M3 or M5 track to spare. The M5 straps between the 5.4 um ones stop at those M6 straps, so
# temporary M5 obstructions cover them in the band while the grid is built.
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set dbu [$block getDefUnits]
set m5 [[ord::get_db_tech] findLayer M5]
set band_top [expr {$core_y0 + 0.513 + 5.4 - 0.144 - 0.1}]
# The strap nearest the east edge stays: in the lane sized at 54% (core 32.08 um wide) the last band strap
# stood 4.6 um from that edge, and the rails there drew the lane's worst drop, 0.50% on VDD and 0.56% on VSS
# at (32.8, 4.9) um (lane-signoff-5).
set band_straps {}
for {set x [expr {$core_x0 + 0.3 + 2.7}]} {$x < $core_x1 - 2.7} {set x [expr {$x + 5.4}]} {
  lappend band_straps [odb::dbObstruction_create $block $m5 [expr {round(($x - 0.1) * $dbu)}] 0 \
    [expr {round(($x + 0.4) * $dbu)}] [expr {round($band_top * $dbu)}]]
}

# grid
# Rails on M1 and M2, M5 straps up the column and M6 straps across it. The M6 straps are the lane's supply
# pins, which the top joins from M7.
# The drop peaked where a leaf clock buffer sat halfway between two M5 straps and drew its current along the
# thin rails, and at 5.4 um it came to 0.52% against the lane's 0.5%. Above the south band the M5 straps are
# at 2.7 um, which halves that length of rail.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

foreach obstruction $band_straps {
  odb::dbObstruction_destroy $obstruction
}

# M5 straps in the band and above it
foreach net {VSS VDD} {
  set band 0
  set above 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] < $band_top * $dbu} {
        incr band
      } else {
        incr above
      }
    }
  }
  puts "$net M5 straps: $band through the south band, $above above it"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_pdn.odb
