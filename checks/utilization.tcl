source $::env(FLOW_DIR)/common.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# cell area by kind
set area {logic 0 tap 0 decap 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isFiller]} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } else {
    set kind logic
  }
  dict incr area $kind [expr {[$master getWidth] * [$master getHeight]}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set out [open $::env(REPORT).new w]
puts $out "level $::env(LEVEL)"
puts $out "stage $::env(STAGE)"
puts $out "database_time [file mtime $::env(DATABASE)]"
puts $out [format "utilization_pct %.2f" [expr {100 * [core_utilization]}]]
puts $out [format "logic_only_pct %.2f" [expr {100 * [dict get $area logic] / $core_area}]]
puts $out [format "core_um2 %.1f" [expr {$core_area / $square}]]
dict for {kind value} $area {
  puts $out [format "${kind}_um2 %.1f" [expr {$value / $square}]]
}
close $out
file rename -force $::env(REPORT).new $::env(REPORT)
