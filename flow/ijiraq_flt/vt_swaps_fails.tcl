# The swap list must be refused when it names a cell that the database lacks, or a cell under another
# master than the database's: each bad list, made from the first entry of the level's list, has to
# stop apply_vt_swaps with its message, and no cell may have been swapped. Where the level's list is
# empty, the entry is made from the database's first regular-threshold scan flop and its twin.
read_db $::env(SWAP_DB)
source flow/ijiraq_flt/vt_swaps.tcl
source $::env(SWAP_LIST)
if {![llength $eco_vt_swaps]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFHx\d+_ASAP7_75t_)R$} $master whole stem]} {
      set eco_vt_swaps [list [list [$inst getName] $master ${stem}L]]
      puts "vt_swaps_fails: $::env(SWAP_LIST) is empty; the bad lists start from [lindex $eco_vt_swaps 0]"
      break
    }
  }
}
if {![llength $eco_vt_swaps]} {
  puts "FAIL: $::env(SWAP_LIST) holds no swap to spoil, and the database no scan flop to make one of"
  exit 1
}
lassign [lindex $eco_vt_swaps 0] name from to
set cases [list \
  missing [list [list no_such_cell $from $to] [lindex $eco_vt_swaps 0]] "no cell no_such_cell" \
  master [list [lindex $eco_vt_swaps 0] [list $name $to $to]] "$name is $from, not $to"]
set failures 0
foreach {case list expected} $cases {
  set file $::env(SWAP_BAD)/vt_swaps_$case.tcl
  set sink [open $file w]
  puts $sink [list set eco_vt_swaps $list]
  close $sink
  if {![catch {apply_vt_swaps $file} message]} {
    puts "FAIL: the $case list was applied"
    incr failures
  } elseif {[string first $expected $message] < 0} {
    puts "FAIL: the $case list stopped with '$message', not '$expected'"
    incr failures
  } elseif {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $from} {
    puts "FAIL: the $case list swapped $name before it stopped"
    incr failures
  } else {
    puts "vt_swaps refused the $case list: $message"
  }
}
exit [expr {$failures ? 1 : 0}]
