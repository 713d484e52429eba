source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$level.tcl

set layout $results/$::env(STAGE)/layout.def
if {![file readable $layout]} {
  puts stderr "pin_access: $layout is missing"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
set_routing_layers -signal $signal_layers
pin_access

# pins of each master, and those for which pin access found no way in
set pins [dict create]
set blocked [dict create]
set instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$master getName]
  dict incr instances $name
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict incr pins $name
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      dict incr blocked $name
      puts "no access: [$inst getName]/[[$iterm getMTerm] getName] ($name)"
    }
  }
}

set out [open $::env(TABLE) w]
puts $out "# level $level layout $layout"
foreach name [lsort [dict keys $instances]] {
  set without 0
  if {[dict exists $blocked $name]} {
    set without [dict get $blocked $name]
  }
  set count 0
  if {[dict exists $pins $name]} {
    set count [dict get $pins $name]
  }
  set delay [expr {[lsearch -exact $hold_cells $name] >= 0}]
  puts $out [join [list $name [dict get $instances $name] $count $without $delay] \t]
}
puts $out "# masters [dict size $instances]"
close $out
