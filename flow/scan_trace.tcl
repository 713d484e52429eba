# clock port behind a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flop or port behind a scan input
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [$inst getName]
    }
    if {![is_buffer $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# chain lengths, clocks and breaks
proc trace_chains {block chains} {
  set next {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend next [scan_source [[$inst findITerm SI] getNet]] $inst
    }
  }
  set result {}
  foreach chain $chains {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
      dict set result $chain [list 0 {} "no scan_out\[$chain\]"]
      continue
    }
    set last [scan_source [$bterm getNet]]
    set node "scan_in\[$chain\]"
    set length 0
    set clocks {}
    set broken ""
    while {$node ne $last} {
      if {![dict exists $next $node] || [llength [dict get $next $node]] != 1} {
        set count [expr {[dict exists $next $node] ? [llength [dict get $next $node]] : 0}]
        set broken "broken after $length flops, at $node with $count scan loads"
        break
      }
      set flop [lindex [dict get $next $node] 0]
      lappend clocks [clock_source [$flop findITerm CLK]]
      set node [$flop getName]
      incr length
    }
    dict set result $chain [list $length [lsort -unique $clocks] $broken]
  }
  return $result
}
