source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

# One corner is loaded in each session. With several loaded, every view gets
# the slow corner's clock-to-output, which hides hold misses at the row.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$results/abstract"}]
set stage $::env(ABSTRACT_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] {
      read_liberty $lib
    }
  }
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef [split $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach lib [split $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
}
read_db $results/$stage/layout.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[file exists $results/$stage/layout.spef]} {
  read_spef $results/$stage/layout.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# the level above derates the model's arcs itself
unset_timing_derate

set corner_name [string tolower $corner]
set library [expr {$corner eq "SS" && ![info exists ::env(VIEWS)] ? "$views/$design.lib" : "$views/${design}_$corner_name.lib"}]
write_timing_model -library_name ${design}_$corner_name $library

# The raw resets reach only asynchronous reset pins inside the block, but the
# model writes their recovery checks as setup arcs. A level above, where the
# resets carry no clock, then counts those pins as unconstrained endpoints.
# The arcs are given back their own type.
set text [read_file $library]
foreach port [get_ports -quiet {core_rst_n noc_rst_n}] {
  set name [get_name $port]
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "no pin $name in $library"
  }
  set end [string first "\n    \}\n" $text $start]
  set group [string range $text $start $end]
  regsub -all {timing_type : setup_rising;} $group {timing_type : recovery_rising;} group
  if {[string first "timing_type : recovery_rising;" $group] < 0} {
    error "no recovery arc on $name in $library"
  }
  regsub -all {timing_type : hold_rising;} $group {timing_type : removal_rising;} group
  set text [string replace $text $start $end $group]
}
set out [open $library w]
puts -nonewline $out $text
close $out

if {$corner eq "SS"} {
  if {[info exists ::env(VIEWS)]} {
    write_verilog $views/$design.v
  }

  # Routing layers are closed over the outline and the supply straps above
  # them stay open as pins. M1 and M2 stay open over the rails of the bottom
  # and top edges, which the row shares, so that its rails lie outside the
  # obstruction.
  set rail_clearance 0.036
  write_abstract_lef -bloat_occupied_layers $views/$design.raw.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set left [microns [$die xMin]]
  set bottom [microns [$die yMin]]
  set right [microns [$die xMax]]
  set top [microns [$die yMax]]
  set top_level [string range $block_top_layer 1 end]
  if {[info exists supply_pin_layer]} {
    set top_level [expr {[string range $supply_pin_layer 1 end] - 1}]
  }
  set obstruction "  OBS\n"
  for {set metal 1} {$metal <= $top_level} {incr metal} {
    set inset [expr {$metal <= 2 ? $rail_clearance : 0.0}]
    append obstruction [format "    LAYER M%d ;\n      RECT %.3f %.3f %.3f %.3f ;\n" $metal \
      $left [expr {$bottom + $inset}] $right [expr {$top - $inset}]]
  }
  append obstruction "  END\nEND $design\n"

  set in [open $views/$design.raw.lef]
  set text [read $in]
  close $in

  # A level fed from above takes its supply pins from its own straps on
  # supply_pin_layer, and closes every layer below.
  if {[info exists supply_pin_layer]} {
    foreach net {VDD VSS} {
      set port "    PORT\n      LAYER $supply_pin_layer ;\n"
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} {
            continue
          }
          append port [format "        RECT %.3f %.3f %.3f %.3f ;\n" [microns [$box xMin]] \
            [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
      append port "    END\n"
      set pin_start [string first "\n  PIN $net\n" $text]
      set port_start [string first "\n    PORT\n" $text $pin_start]
      set pin_end [string first "\n  END $net\n" $text $pin_start]
      if {$pin_start < 0 || $port_start < 0 || $pin_end < 0} {
        error "no supply pin $net in $views/$design.raw.lef"
      }
      set text "[string range $text 0 $port_start]$port[string range $text [expr {$pin_end + 1}] end]"
    }
  }

  set start [string first "\n  OBS\n" $text]
  set end [string first "\nEND $design\n" $text]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in $views/$design.raw.lef"
  }
  set out [open $views/$design.lef w]
  puts -nonewline $out "[string range $text 0 $start]$obstruction[string range $text [expr {$end + [string length "\nEND $design\n"]}] end]"
  close $out
  file delete $views/$design.raw.lef
}
