source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

set table $::env(TABLE)
set saif $::env(SAIF)
set scope $::env(SCOPE)
set unannotated_limit $::env(UNANNOTATED_LIMIT)
file delete $table
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(SDC) $saif] {
  if {![file readable $path]} {
    puts "ERROR: $path cannot be read"
    exit 1
  }
}

# typical libraries, named as the slow ones
dict set corner_libs typical [lmap lib [dict get $corner_libs slow] {string map {_SS_ _TT_} $lib}]
read_libraries typical

read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# activity
# The reader matches a file's entries to pins, so a netlist's NET entries
# annotate only the block's ports. Every other net's pins take the net's
# entry from the same file, counted per core_clk period.
read_saif -scope $scope $saif
set period [get_property [get_clocks core_clk] period]
set in [open $saif]
set path {}
set depth 0
set duration {}
set nets_read 0
set nets_missing {}
while {[gets $in line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend path $name
    continue
  }
  if {[regexp {^\((NET|PORT)$} $line]} {
    set depth 1
    continue
  }
  if {$line eq ")"} {
    if {$depth} {
      set depth 0
    } else {
      set path [lrange $path 0 end-1]
    }
    continue
  }
  if {!$depth || [join $path /] ne $scope} {
    continue
  }
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$} $line -> name t0 t1 toggles]} {
    puts "ERROR: $saif: unparsed line $line"
    exit 1
  }
  incr nets_read
  set name [regsub -all {\\(.)} $name {\1}]
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    lappend nets_missing $name
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -clock core_clk \
      -activity [expr {double($toggles) * $period / $duration}] -duty [expr {double($t1) / $duration}]
  }
}
close $in
if {$duration eq "" || $nets_read == 0} {
  puts "ERROR: $saif holds no duration or no net under $scope"
  exit 1
}
puts "activity: $nets_read nets under $scope, [llength $nets_missing] with no net of that name in the layout [lrange $nets_missing 0 4]"

# pins without activity of their own
# Such a pin keeps the activity that the timer propagates from the inputs of
# its driver. Only a few of the netlist's nets may be missing from the file.
set listing [file rootname $table].unannotated
report_activity_annotation -report_unannotated > $listing
set report [lindex [split [read_file $listing] :] 0]
set unannotated 0
set pins_total 0
foreach {match source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $report] {
  incr pins_total $count
  if {$source eq "unannotated"} {
    set unannotated $count
  }
}
if {$pins_total == 0} {
  puts "ERROR: the annotation report gives no pin count"
  exit 1
}
set unannotated_pct [expr {100.0 * $unannotated / $pins_total}]
puts [string trim $report]
puts [format "unannotated pins: %d of %d (%.2f%%, limit %.2f%%)" $unannotated $pins_total $unannotated_pct $unannotated_limit]
if {$unannotated_pct > $unannotated_limit} {
  puts "ERROR: more pins are unannotated than the limit allows"
  exit 1
}

# the kinds of the layout census, whose own procedure is taken from its file
# so that the two never disagree
set census [read_file $::env(FLOW_DIR)/census.tcl]
if {![regexp {\nproc instance_kind \{inst\} \{\n.*?\n\}\n} $census kind_proc]} {
  puts "ERROR: no instance_kind procedure in census.tcl"
  exit 1
}
eval $kind_proc

# Synthesis names most gates by a number alone. Such a gate goes to the first
# register or named cell that its output reaches through other gates and
# inserted buffers, so that its power lands in a unit.
set owners [dict create]
proc owner {inst} {
  set name [$inst getName]
  set kind [instance_kind $inst]
  if {$kind in {register clock_gate} || ($kind eq "logic" && [string first . $name] >= 0)} {
    return $name
  }
  if {$kind ni {logic hold_buffer repair_buffer repair_remap}} {
    return ""
  }
  if {[dict exists $::owners $name]} {
    return [dict get $::owners $name]
  }
  dict set ::owners $name ""
  set result ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set result [owner [$sink getInst]]
      }
      if {$result ne ""} {
        break
      }
    }
    if {$result ne ""} {
      break
    }
  }
  dict set ::owners $name $result
  return $result
}

# power of every instance
set scene [sta::cmd_scene]
set out [open $table.tmp w]
puts $out "# activity $saif scope $scope"
puts $out [format "# unannotated %d of %d pins" $unannotated $pins_total]
puts $out "instance\tmaster\tkind\towner\tinternal_w\tswitching_w\tleakage_w"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set kind [instance_kind $inst]
  set owner [expr {$kind in {register clock_gate logic} ? [owner $inst] : ""}]
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage
  puts $out [join [list [regsub -all {\\(.)} [$inst getName] {\1}] [[$inst getMaster] getName] $kind \
                     [regsub -all {\\(.)} $owner {\1}] $internal $switching $leakage] \t]
  incr count
}
puts $out "# instances $count"
close $out
file rename -force $table.tmp $table
puts "power of $count instances written to $table"
report_power
