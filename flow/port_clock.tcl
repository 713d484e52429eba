# port registers leave the tree for a branch of their own, which starts at a
# buffer beside the clock pin, because the port budgets count from that pin
# and leave no room for the insertion delay of the whole tree
source $::env(FLOW_DIR)/port_registers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set entry_master [$db findMaster $port_clock_entry]

set branches {}
dict for {key registers} [port_registers $block] {
  set clock [lindex $key 0]
  if {![dict exists $branches $clock]} {
    set pin [$block findBTerm $clock]
    set box [$pin getBBox]
    set entry [odb::dbInst_create $block $entry_master port_clock_entry_$clock]
    $entry setLocation [$box xMin] [expr {[$box yMax] + 2 * round($row_height * [$block getDbUnitsPerMicron])}]
    $entry setPlacementStatus PLACED
    [$entry findITerm A] connect [$pin getNet]
    set net [odb::dbNet_create $block port_clock_$clock]
    $net setSigType CLOCK
    [$entry findITerm Y] connect $net
    dict set branches $clock $net
  }
  set net [dict get $branches $clock]
  foreach inst [dict values $registers] {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "port clock branch $clock: [dict size $registers] registers on the [lindex $key 1] side"
}

# tree buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
}
puts "port clock: $removed tree buffers removed"

clock_tree_synthesis -clk_nets [lmap net [dict values $branches] {$net getName}] \
  -buf_list $port_clock_buffers
