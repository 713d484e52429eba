read_db $::env(DATABASE)
set block [ord::get_db_block]

# ports left out of the comparison
set patterns [expr {[info exists ::env(DROP_PORTS)] ? $::env(DROP_PORTS) : ""}]
set dropped 0
foreach pattern $patterns {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
}
puts "netlist: $dropped ports dropped"

# fill, decap and tap cells carry no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] cell types without a signal pin left out"

write_verilog -remove_cells $physical $::env(NETLIST)
