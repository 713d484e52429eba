source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/row.tcl

read_libraries
foreach lef [split $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [split $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $results/grid/layout.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The margin rows next to the blocks share their outer rail with the blocks'
# edge rows, and that rail meets the row's M7 straps only in the channels, so
# no cell is placed in them: the NoC port buffers in the top row of the south
# margin under the center dropped 4.8% of VSS there.
set die [$block getDieArea]
set row_step [expr {round($row_height * $dbu)}]
set south_top [expr {round($south_margin * $dbu)}]
set north_bottom [expr {round(($row_rows * $row_height - $north_margin) * $dbu)}]
set edge_rows [list \
  [odb::dbBlockage_create $block [$die xMin] [expr {$south_top - $row_step}] [$die xMax] $south_top] \
  [odb::dbBlockage_create $block [$die xMin] $north_bottom [$die xMax] [expr {$north_bottom + $row_step}]]]

# port buffers beside their pins
buffer_ports -buffer_cell $port_buffer

# ports under case analysis get theirs by hand
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$bterm getName]
  set loads [$net getITerms]
  if {[lsearch -exact {core_clk noc_clk} $name] >= 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net $name -buffer_name ${name}_port -net_name ${name}_buffered
}
set south_row [expr {$south_margin / 2}]
set north_row [expr {$row_rows * $row_height - $north_margin / 2}]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[string match north* [$bterm getName]] ? $north_row : $south_row}]
    place_inst -name [$inst getName] -location [list $x $y]
    set_dont_touch [$inst getName]
    incr buffered
  }
}
puts "$buffered port buffers placed beside their pins"

# The shared ports' buffers sit among the NoC port buffers at the center's
# pins, and legalization could push them past the port buffer reach (7.3 um
# for core_rst_n in one run). Each is put on the nearest free site and
# fixed there.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set held {}
foreach name $shared_ports {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} {
      continue
    }
    lassign [$inst getLocation] x y
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {([$box yMin] >= $south_top - $row_step && [$box yMin] < $south_top) ||
          ([$box yMin] >= $north_bottom && [$box yMin] < $north_bottom + $row_step)} {
        continue
      }
      if {$row eq "" || abs([$box yMin] - $y) < abs([[$row getBBox] yMin] - $y)} {
        set row $candidate
      }
    }
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {[$other getId] == [$inst getId] || (![$other isFixed] && [lsearch -exact $held [$other getId]] < 0)} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
            [$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
          set x [expr {$origin + int(ceil(double([$other_box xMax] - $origin) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend held [$inst getId]
  }
}

# end link ties
foreach tie $tie_ports {
  repair_tie_fanout $tie -separation 0.5
}
detailed_placement

# repeaters on the row's long nets; scan_en gets its own only while it is
# free of its case analysis, which the estimate of its wires must follow
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# the shared ports' buffers drive all nine blocks, and repair buffers no net
# whose driver it may not touch
set shared_buffers {}
foreach name $shared_ports {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      lappend shared_buffers [[$iterm getInst] getName]
    }
  }
}
foreach name $shared_buffers {
  unset_dont_touch $name
}
repair_design
foreach name $shared_buffers {
  set_dont_touch $name
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# the edge and tap cells of those rows stay, so the blockages go before the check
foreach blockage $edge_rows {
  odb::dbBlockage_destroy $blockage
}
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
