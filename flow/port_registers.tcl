source $::env(FLOW_DIR)/scan_trace.tcl

proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [is_buffer $master]
}

proc input_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [pass_through $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[input_registers $out [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc output_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {$depth > 0 && [pass_through $inst]} {
      return [output_register [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

# ungated port registers by side
proc port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set wanted 0
    foreach pattern $::port_clock_ports {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set side [side_of_box [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT" && $::port_clock_inputs} {
      set found [input_registers $net 8]
    } elseif {[$bterm getIoType] eq "OUTPUT" && $::port_clock_outputs} {
      set found [output_register $net 8]
    } else {
      set found {}
    }
    foreach inst $found {
      if {[clock_source [$inst findITerm CLK]] ne $::port_clock_pin} {
        continue
      }
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict set registers $side [$inst getName] $inst
    }
  }
  return $registers
}
