# Swaps the cells of a list written by scripts/flat_vt_swaps.tcl to their low-threshold twins in
# place. Each entry names the cell, its master as the base has it and the twin; a missing cell, another
# master or a missing twin stops the stage before any cell is swapped.
proc apply_vt_swaps {file} {
  source $file
  set block [ord::get_db_block]
  set swaps {}
  foreach swap $eco_vt_swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "vt_swaps: no cell $name to swap"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "vt_swaps: $name is [[$inst getMaster] getName], not $from"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
      error "vt_swaps: no master $to"
    }
    lappend swaps $inst $master
  }
  foreach {inst master} $swaps {
    $inst swapMaster $master
  }
  puts "vt_swaps: [llength $eco_vt_swaps] cells of the top swapped to their low-threshold twins"
}
