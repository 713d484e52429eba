# alone, the routed row at one corner; sourced, the tree just built
if {[info exists ::env(CORNER)]} {
  source $::env(FLOW_DIR)/settings.tcl
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/row.tcl

  set corner $::env(CORNER)
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [split $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib [split $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
  read_db $results/route/layout.odb
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $results/route/layout.spef
  set skew_report $results/route/skew_[string tolower $corner].rpt
  set parasitics "extracted wires"
} else {
  set corner SS
  set skew_report $results/clock/tree.rpt
  set parasitics "placement estimates"
}

# arrivals without the derates, which the hold budgets of the links carry
unset_timing_derate

proc rise_arrival {pin} {
  with_output_to_variable arrivals {report_arrival $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals match early late]} {
    error "no core_clk arrival at $pin"
  }
  return [list $early $late]
}

set out [open $skew_report w]
puts $out "core_clk at the block clock pins, $corner, $parasitics, without derates"
puts $out ""
puts $out [format "%-18s %10s %10s %10s" pin "early ps" "late ps" "slew ps"]
set lates {}
foreach name $row_blocks {
  lassign [rise_arrival $name/core_clk] early late
  lappend lates $late
  set slew [get_property [get_pins $name/core_clk] slew_max]
  puts $out [format "%-18s %10.1f %10.1f %10.1f" $name/core_clk $early $late $slew]
}
set skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
set neighbor_skew 0
foreach west [lrange $lates 0 end-1] east [lrange $lates 1 end] {
  set neighbor_skew [expr {max($neighbor_skew, abs($east - $west))}]
}
puts $out ""
puts $out [format "skew %.1f ps across the nine pins, %.1f ps at most between neighbors" $skew $neighbor_skew]
set skew_failed [expr {$neighbor_skew > $neighbor_skew_limit}]
set verdict [format "%s  neighbor skew %.1f ps, %.1f ps allowed, %s" \
  [expr {$skew_failed ? "FAIL" : "pass"}] $neighbor_skew $neighbor_skew_limit $corner]
puts $out $verdict

# tree nets, routed length where the router has run
puts $out ""
puts $out [format "%-32s %6s %10s" net loads "length um"]
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clock_* $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [microns [$wire getLength]]
  } else {
    set box [$net getTermBBox]
    set length [microns [expr {[$box dx] + [$box dy]}]]
  }
  puts $out [format "%-32s %6d %10.1f" $name [expr {[llength [$net getITerms]] - 1}] $length]
}
close $out

# a failed report keeps its name with .failed, so that make runs it again
puts $verdict
if {$skew_failed && [info exists ::env(CORNER)]} {
  file rename -force $skew_report $skew_report.failed
  exit 1
}
