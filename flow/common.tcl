proc read_libraries {{corners slow}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [dict get $::corner_libs $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  # scan_en is left free in the layout, so that repair buffers its tree and
  # fixes hold on the chains, which the functional mode switches off. It
  # changes only with the clocks stopped, and is timed here as an input that
  # changes half a cycle after each clock's edge, so that its tree needs
  # neither setup nor hold repair.
  unset_case_analysis [get_ports scan_en]
  foreach clock [all_clocks] {
    set half [expr {[get_property $clock period] / 2}]
    set_input_delay -clock $clock $half -add_delay [get_ports scan_en]
  }
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {[get_full_name $launch] ne [get_full_name $capture]} {
        set_false_path -from $launch -through [get_ports scan_en] -to $capture
      }
    }
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_timing_derate -late $::derate_late
  set_timing_derate -early $::derate_early
  set_dont_use $::dont_use
}

proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db $::results/$stage/layout.odb
  read_constraints
}

# setup first, then hold with the padding cells that the hold settings
# allow, and the kit's hold cells where they are named
proc repair_setup_and_hold {{delay_cells {}}} {
  repair_timing -setup -setup_margin $::setup_margin
  set_dont_use $::hold_dont_use
  if {[llength $delay_cells]} {
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_use $::hold_dont_use
  set_dont_use $::dont_use
  detailed_placement
}

# global routing capacity of each signal layer
proc adjust_routing_layers {} {
  lassign [split $::signal_layers -] bottom top
  set first [string range $bottom 1 end]
  set last [string range $top 1 end]
  for {set metal $first} {$metal <= $last} {incr metal} {
    set_global_routing_layer_adjustment M$metal [dict get $::layer_adjustments M$metal]
  }
}

proc save_stage {stage} {
  write_db $::results/$stage/layout.odb
  write_def $::results/$stage/layout.def
}

# tracks up to M3 follow the cells. Those above take the row's grid at the
# given origin, the block's place in the row, so that its pins lie on the
# row's tracks.
proc make_layer_tracks {origin_x origin_y} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach layer {M4 M5 M6 M7 M8 M9} {
    lassign [dict get $::row_tracks $layer] x_offset x_pitch y_offset y_pitch
    set x_pitch_nm [expr {round($x_pitch * 1000)}]
    set y_pitch_nm [expr {round($y_pitch * 1000)}]
    set x_local [expr {(round($x_offset * 1000) - round($origin_x * 1000)) % $x_pitch_nm}]
    set y_local [expr {(round($y_offset * 1000) - round($origin_y * 1000)) % $y_pitch_nm}]
    make_tracks $layer -x_offset [expr {$x_local / 1000.0}] -x_pitch $x_pitch \
      -y_offset [expr {$y_local / 1000.0}] -y_pitch $y_pitch
  }
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    if {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {double($area) / ([$core dx] * [$core dy])}]
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$total ? double($slvt) / $total : 0}]
}

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc count_matches {file pattern} {
  return [regexp -all -line $pattern [read_file $file]]
}

# signal nets with no wire, after detailed routing
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# overflow of a global route, from its congestion report
proc route_overflow {file} {
  set total 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read_file $file]] {
    incr total $tracks
  }
  return $total
}

# The stage report opens with one "name value" line for each figure that CI
# gates on, up to the first blank line. A check that cannot run leaves its
# value as "failed". The worst paths follow for the rtl owners.
proc report_stage {stage {routing {}}} {
  set dir $::results/$stage
  set fields [list level $::level stage $stage]

  foreach {name min_max} {setup_wns_ps max hold_wns_ps min} {
    lappend fields $name [format %.1f [sta::worst_slack -$min_max]]
  }
  lappend fields setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
  foreach corner [sta::corners] {
    set name [$corner name]
    if {[catch {format %.1f [sta::worst_slack -min -corner $name]} value]} {
      set value failed
    }
    lappend fields hold_wns_${name}_ps $value
  }

  check_setup -verbose -unconstrained_endpoints > $dir/unconstrained.rpt
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoint} [read_file $dir/unconstrained.rpt] \
    match unconstrained
  lappend fields unconstrained_endpoints $unconstrained

  file delete $dir/placement.rpt
  if {[catch {check_placement -verbose -report_file_name $dir/placement.rpt}]} {
    set errors failed
    if {[file exists $dir/placement.rpt]} {
      set errors [expr {max(1, [count_matches $dir/placement.rpt {\S}])}]
    }
  } else {
    set errors 0
  }
  lappend fields placement_errors $errors

  foreach net {VDD VSS} {
    file delete $dir/power_$net.rpt
    if {[catch {check_power_grid -net $net -error_file $dir/power_$net.rpt}]} {
      set faults failed
      if {[file exists $dir/power_$net.rpt]} {
        set faults [expr {max(1, [count_matches $dir/power_$net.rpt {violation type}])}]
      }
    } else {
      set faults 0
    }
    lappend fields unconnected_[string tolower $net] $faults
  }

  if {[dict exists $routing congestion]} {
    set file [dict get $routing congestion]
    lappend fields overflow [expr {[file exists $file] ? [route_overflow $file] : "failed"}]
  }
  if {[dict exists $routing drc]} {
    set file [dict get $routing drc]
    lappend fields unrouted_nets [unrouted_nets]
    lappend fields drc_violations \
      [expr {[file exists $file] ? [count_matches $file {^\s*violation type}] : "failed"}]
  }

  lappend fields utilization_pct [format %.1f [expr {100 * [core_utilization]}]]
  lappend fields instances [llength [[ord::get_db_block] getInsts]]
  lappend fields slvt_pct [format %.1f [expr {100 * [slvt_share]}]]
  lappend fields hold_buffers [llength [lsearch -all -glob \
    [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]

  set out [open $dir/$stage.rpt w]
  foreach {name value} $fields {
    puts $out "$name $value"
  }
  puts $out ""
  puts $out [format "%-8s %-5s %-60s %s" slack cells startpoint endpoint]
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 30 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set start 0
    set index 0
    foreach pin $pins {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [$port name] eq "CLK"} {
        set start $index
      }
      incr index
    }
    set cells {}
    foreach pin [lrange $pins $start end] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    puts $out [format "%-8.1f %-5d %-60s %s" [expr {[$path_end slack] * 1e12}] \
      [expr {max(0, [llength $cells] - 2)}] \
      [get_full_name [lindex $pins $start]] [get_full_name [lindex $pins end]]]
  }
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $dir/paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $dir/drv.rpt
}

proc side_of_box {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

# check verdicts, counted in ::failures
proc verdict {ok item detail} {
  if {$ok} {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# buffers and inverters that repair may put on a net, clock inverters too
proc is_buffer {master_name} {
  foreach pattern {BUF* *INV* HB*} {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# whether a net reaches, through buffers, a gate or a pin other than a
# register's data and output pins
proc reaches_logic {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer [$master getName]]} {
      if {$depth > 0 && [reaches_logic [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]} {
        return 1
      }
    } elseif {[$master findMTerm CLK] eq "NULL" || $pin ni {D SI Q QN}} {
      return 1
    }
  }
  return 0
}

# a port whose net reaches anything but buffers and registers gets a buffer of
# its own next to the pin
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    # a register's data pins and outputs count as its own; a reset pin or
    # any gate does not
    set bare 0
    set buffers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match INV* [$master getName]]} {
        set bare 1
      } elseif {[is_buffer [$master getName]]} {
        lappend buffers [[$iterm getInst] getName]
      } elseif {[$master findMTerm CLK] eq "NULL" || $pin ni {D SI Q QN}} {
        set bare 1
      }
    }
    # a buffer that repair put on the port's net serves as its port buffer,
    # and is kept, or later repair can take it out and leave the pin bare
    if {!$bare} {
      foreach name $buffers {
        set inst [$block findInst $name]
        if {[reaches_logic [[$inst findITerm Y] getNet] 8]} {
          set_dont_touch [get_cells $name]
        }
      }
    }
    if {$bare} {
      # names without brackets, which the parasitics of a bus bit would not match
      set base [string map {[ _ ] _} [$bterm getName]]
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${base}_port -net_name ${base}_buffered
      # repair would otherwise take the buffer out again
      set_dont_touch [get_cells ${base}_port*]
      incr count
    }
  }
  puts "port buffers added: $count"
}

