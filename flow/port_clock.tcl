# port registers leave the tree for a short branch from the clock pin, with
# a driver half way to each side and a leaf for each cluster, because the
# port budgets count from the clock pin and leave no room for the tree's
# insertion delay
source $::env(FLOW_DIR)/port_registers.tcl

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set root [[$block findBTerm $port_clock_pin] getNet]

set registers [port_registers $block]

set clock_pin [[$block findBTerm $port_clock_pin] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set side_master [$db findMaster $port_clock_driver]
set leaf_master [$db findMaster $port_clock_leaf]
set moved 0
dict for {side group} $registers {
  lassign [centroid [dict values $group]] center_x center_y
  set driver [odb::dbInst_create $block $side_master port_clock_$side]
  $driver setLocation [expr {($pin_x + $center_x) / 2}] [expr {$center_y / 2}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $root
  set side_net [odb::dbNet_create $block port_clock_$side]
  $side_net setSigType CLOCK
  [$driver findITerm Y] connect $side_net

  set axis [expr {$side eq "west" || $side eq "east" ? 1 : 0}]
  set ordered [lsort -integer -index 0 [lmap inst [dict values $group] {
    list [lindex [$inst getLocation] $axis] $inst}]]
  set index 0
  for {set first 0} {$first < [llength $ordered]} {incr first $port_clock_cluster} {
    set cluster [lrange $ordered $first [expr {$first + $port_clock_cluster - 1}]]
    set leaf [odb::dbInst_create $block $leaf_master port_clock_${side}_$index]
    $leaf setLocation {*}[centroid [lmap entry $cluster {lindex $entry 1}]]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $side_net
    set leaf_net [odb::dbNet_create $block port_clock_${side}_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach entry $cluster {
      set clock [[lindex $entry 1] findITerm CLK]
      $clock disconnect
      $clock connect $leaf_net
      incr moved
    }
    incr index
  }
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
puts "port clock branch: $moved registers on [dict size $registers] sides, $removed tree buffers removed"
