# A lane layout with known faults, for the layout check to reject
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# core cut by a tenth from the north, which lifts utilization past 60%
set core [$block getCoreArea]
$block setCoreArea [odb::Rect new_rect [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + 9 * [$core dy] / 10}]]

# four in ten LVT and RVT cells swapped to SLVT
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [incr count] % 5 < 2} {
    set master [[ord::get_db] findMaster ${stem}SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

write_db $::env(DAMAGE_OUT)
