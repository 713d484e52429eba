source $::env(FLOW_DIR)/pin_rules.tcl

# ports at the x of their block pins; those shared by several blocks take
# the center's pin
set block [ord::get_db_block]
set free {}
foreach side {north south} {
  dict set free $side [free_tracks $side M5]
}
set center [$block findInst u_center]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" || $net eq "NULL"} {
    continue
  }
  set served {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend served $iterm
    }
  }
  if {[lsearch -exact $shared_ports $name] >= 0} {
    set center_pins {}
    foreach iterm $served {
      if {[$iterm getInst] eq $center} {
        lappend center_pins $iterm
      }
    }
    set served $center_pins
  }
  if {[llength $served] != 1} {
    error "row port $name serves [llength $served] block pins"
  }
  set iterm [lindex $served 0]
  lassign [$iterm getAvgXY] found target_x target_y
  set side [expr {[string match north* $name] ? "north" : "south"}]
  set tracks [dict get $free $side]
  set best -1
  set position 0
  foreach track $tracks {
    if {$best < 0 || abs($track - $target_x) < abs([lindex $tracks $best] - $target_x)} {
      set best $position
    }
    incr position
  }
  set track [lindex $tracks $best]
  dict set free $side [lreplace $tracks $best $best]
  lassign [edge_of $side] edge
  place_pin -pin_name $name -layer M5 \
    -location [list [expr {double($track) / $dbu}] [expr {double($edge) / $dbu}]] -force_to_die_boundary
}
