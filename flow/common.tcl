proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_timing_derate -late $::derate_late
  set_timing_derate -early $::derate_early
  set_dont_use $::dont_use

  # The constraints load each output with less than the row puts on it and
  # set no slew limit there, so repair would leave weak drivers at the pins.
  set_max_transition $::output_max_transition [all_outputs]
}

proc load_stage {stage} {
  read_libraries
  read_db $::results/$stage/layout.odb
  read_constraints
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

# worst paths for the rtl owners
proc report_stage {stage} {
  set report $::results/$stage/$stage.rpt
  set out [open $report w]
  puts $out "stage $stage of $::design"
  puts $out [format "wns %.1f ps" [sta::worst_slack -max]]
  puts $out [format "tns %.1f ps" [sta::total_negative_slack -max]]
  puts $out [format "hold wns %.1f ps" [sta::worst_slack -min]]
  puts $out [format "utilization %.1f%%" [expr {100 * [core_utilization]}]]
  puts $out [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  puts $out [format "slvt share %.1f%%" [expr {100 * [slvt_share]}]]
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
    -format full_clock_expanded > $::results/$stage/paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::results/$stage/drv.rpt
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
