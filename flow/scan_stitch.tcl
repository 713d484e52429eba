set block [ord::get_db_block]

source $::env(FLOW_DIR)/port_registers.tcl

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $bterm
}

# scan outputs off their ties
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[llength [$inst getITerms]] <= 3} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

proc split_even {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
  }
}

proc snake {flops columns} {
  set order {}
  set column 0
  foreach part [split_even [lsort -integer -index 0 $flops] $columns] {
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -increasing -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    }
    incr column
  }
  return $order
}

# the clock gate that a flop's clock comes through, or empty on the free tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Hops between flops behind different clock gates met skews of about 20 ps,
# and hold repair put a buffer on half of them (6,300 in a tile, 11,600 in
# the center). The flops of one gate are therefore taken together, at the
# place of the first of them in the snake, so that a chain changes branch
# only once a gate.
proc group_by_gate {order} {
  set groups [dict create]
  set keys {}
  set free 0
  foreach entry $order {
    set gate [clock_gate [lindex $entry 2]]
    if {$gate eq ""} {
      set gate "free [incr free]"
    }
    if {![dict exists $groups $gate]} {
      lappend keys $gate
    }
    dict lappend groups $gate $entry
  }
  set result {}
  foreach key $keys {
    lappend result {*}[dict get $groups $key]
  }
  return $result
}

# output registers move to an early clock branch after the tree, and SI is
# timed in every mode. Each chain takes them last, so that it crosses to the
# branch once, from late to early, which is safe for hold.
set branch {}
dict for {side group} [port_registers $block] {
  foreach name [dict keys $group] {
    dict set branch $name 1
  }
}

# chains by stripe, snaking from and back to the south edge
foreach {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set stripes [split_even $flops [llength $chains]]
  foreach chain $chains stripe $stripes {
    set tree {}
    set early {}
    foreach entry $stripe {
      if {[dict exists $branch [[lindex $entry 2] getName]]} {
        lappend early $entry
      } else {
        lappend tree $entry
      }
    }
    set order [concat [group_by_gate [snake $tree $scan_columns]] [snake $early 2]]
    set net [[port_net $block "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
    }
    set scan_out [port_net $block "scan_out\[$chain\]"]
    free_output $scan_out
    $scan_out connect $net
    puts "scan chain $chain on $clock: [llength $order] flops"
  }
}
