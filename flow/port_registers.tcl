source $::env(FLOW_DIR)/scan_trace.tcl

proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [is_buffer $master]
}

# a two-input gate that drives only register data pins is the synchronous
# reset of those registers, which still take the pin's value
proc reset_gate {inst} {
  if {![string match {AND2x*} [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {![string match SDFH* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
      return 0
    }
  }
  return 1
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
    } elseif {[reset_gate $inst]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  return $found
}

# a clock gate anywhere between the register and the clock pin; the tree
# may already stand between them
proc behind_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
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

# ungated port registers, by clock and side; the pin that each serves is kept
# in ::port_register_pin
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
    if {[$bterm getIoType] eq "INPUT"} {
      set found [input_registers $net 8]
    } else {
      set found [output_register $net 8]
    }
    foreach inst $found {
      set clock [clock_source [$inst findITerm CLK]]
      if {$clock ni $::port_clock_pins} {
        continue
      }
      if {[behind_clock_gate [$inst findITerm CLK]]} {
        continue
      }
      dict set registers [list $clock $side] [$inst getName] $inst
      dict set ::port_register_pin [$inst getName] $bterm
    }
  }
  return $registers
}
