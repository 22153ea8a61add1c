# Libraries and database of the top's back-end stages, at the slow and the fast corner
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# corners
# Hold is repaired where it is tightest, so every stage from the clock tree on loads both corners. The lane
# view is the one of the mode that the flow times (func_a), one file per corner.
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow fast"}]
define_corners {*}$corners
set corner_library {slow SS typical TT fast FF}
foreach corner $corners {
  set library [dict get $corner_library $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_2\[12\]*.lib*]
    }
  }
  # The SRAM has a typical view only, which the constraints derate by 10%
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $::env(TOP_LANE_VIEWS)/tfe_lane_$::env(TOP_LANE_VIEW)_$library.lib
}

# design
read_db $::env(TOP_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire model and cells
# The clock runs on M5 across and M6 along, where the platform's clock figure (51 ohm/um) is about three
# times too high.
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal M2-M7 -clock M4-M7
# Scan flops may change drive (SDFHx1 to x4): the worst path of run top-signoff-1 started at an SDFHx1
# driving 17 pins at 210 ps of slew. Nothing else becomes one; SDFL and the clock gates stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}


# Flow constraints once the trees stand: the flow mode of the SDC with propagated clocks, and two flow-only
# exceptions.
# The ports of the lanes count from the mean arrival at registers, and the lanes are macros here, so
# their budgets fall back to the ideal clock edge while the lanes' views carry their own tree of about
# 250 ps. Every sample input then reads some 200 ps of hold, and every Farrow output some 300 ps of setup,
# that the lane's port registers never see. Repair would bury the south channel in cells for them, and
# between the pin and the lane there is only the port buffer, so those paths are left out of repair here.
# The clock gates' test enables are held in every signed-off mode (scan_en 0 in function, 1 in shift).
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_false_path -from [get_ports {lane*_smp_* scan_in[*]}] -to [get_pins u_lane*/*]
  set_false_path -through [get_pins u_lane*/*] -to [get_ports {lane*_frw_* scan_out[*]}]
  set gate_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"]] {
    if { [string match */SE [get_full_name $pin]] } {
      lappend gate_enables $pin
    }
  }
  set_false_path -to $gate_enables
}

# Scan hops: the SI pins that a flop drives, directly or through hold buffers. The flow and flat timing
# time them alike, from the top's own registers, unlike the port paths.
proc scan_hop_pins {} {
  set hops [dict create]
  foreach inst [$::block getInsts] {
    set scan_input [$inst findITerm SI]
    if { $scan_input eq "NULL" || [$scan_input getNet] eq "NULL" } {
      continue
    }
    set net [$scan_input getNet]
    while { [set driver [$net getFirstOutput]] ne "NULL" } {
      set source [$driver getInst]
      if { [regexp {^(DFF|SDF)} [[$source getMaster] getName]] } {
        dict set hops [$inst getName] 1
        break
      }
      set input [$source findITerm A]
      if { ![regexp {^hold\d+$} [$source getName]] || $input eq "NULL" || [$input getNet] eq "NULL" } {
        break
      }
      set net [$input getNet]
    }
  }
  set pins {}
  foreach pin [get_pins */SI] {
    if { [dict exists $hops [[[sta::sta_to_db_pin $pin] getInst] getName]] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] != [dict size $hops] } {
    error "scan hops: [dict size $hops] in the database, [llength $pins] found by the timer"
  }
  return $pins
}
