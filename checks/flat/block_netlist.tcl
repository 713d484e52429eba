# netlist of a routed database for the flat timing run, without the fill,
# decap and tap cells, which have no timing
read_db $::env(DATABASE)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[$cell isFiller] || [$cell getType] eq "CORE_WELLTAP"} {
      lappend physical [$cell getName]
    }
  }
}

set netlist $::env(NETLIST)
write_verilog -remove_cells $physical $netlist.new
file rename -force $netlist.new $netlist

# pin shapes of a block, or of the block views that the row was routed on, so
# that the two can be compared
set block [ord::get_db_block]
set lines {}
proc shape {master pin box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }]
  return "$master $pin [[$box getTechLayer] getName] [join $corners]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [shape [$block getName] [$bterm getName] $box]
    }
  }
}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[$cell getType] ne "BLOCK"} {
      continue
    }
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend lines [shape [$cell getName] [$mterm getName] $box]
        }
      }
    }
  }
}
set out [open $::env(PINS) w]
puts $out [join [lsort $lines] \n]
close $out
