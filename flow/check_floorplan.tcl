source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

set stage $::env(CHECK_STAGE)
read_libraries
read_db $results/$stage/layout.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# outline
set die [$block getDieArea]
set height [microns [$die dy]]
set width [microns [$die dx]]
set expected_height [expr {$block_rows * $row_height}]
verdict [expr {abs($height - $expected_height) < 0.001}] outline_height \
  [format "%.3f um, %.3f um wanted" $height $expected_height]
set phase [expr {fmod($width + $channel_width, $width_step)}]
verdict [expr {$phase < 0.001 || $width_step - $phase < 0.001}] outline_width \
  [format "%.3f um, with a channel a multiple of %.3f um" $width $width_step]

# utilization
# After the ECO stage only the outline and the spares are checked. Repair
# after routing takes the blocks past the placement limit, and sign-off
# judges the routed wires.
set utilization [expr {100 * [core_utilization]}]
if {$stage eq "floorplan"} {
  set target [expr {100 * $block_utilization}]
  verdict [expr {abs($utilization - $target) <= 1.0}] utilization_after_scan_swap \
    [format "%.1f%%, %.0f%% +/- 1 wanted" $utilization $target]
  set plain 0
  foreach inst [$block getInsts] {
    foreach {flop twin} $scan_swap {
      if {[string match ${flop}_* [[$inst getMaster] getName]] && ![string match $scan_exclude [$inst getName]]} {
        incr plain
      }
    }
  }
  verdict [expr {$plain == 0}] scan_swap "$plain plain flops outside the synchronizers' first stages"
} elseif {$stage ne "eco"} {
  verdict [expr {$utilization <= 100 * $placed_utilization_limit}] utilization_placed \
    [format "%.1f%%, at most %.0f%%" $utilization [expr {100 * $placed_utilization_limit}]]
  verdict [expr {100 * [slvt_share] <= 100 * $slvt_limit}] slvt_share \
    [format "%.1f%% of cells, at most %.0f%%" [expr {100 * [slvt_share]}] [expr {100 * $slvt_limit}]]
}

# pin sides and layers
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

if {$stage ni {floorplan eco}} {
  set rules {}
  foreach {side layers patterns} [list \
      west {M4 M6} {west_*} \
      east {M4 M6} {east_*} \
      north {M5} $north_pins \
      south {M5} [concat {*}$south_pins]] {
    foreach pattern $patterns {
      lappend rules $pattern $side $layers
    }
  }
  set misplaced {}
  set unplaced 0
  set corner [expr {round($pin_edge_clearance * $dbu)}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      incr unplaced
      continue
    }
    set rule ""
    foreach {pattern side layers} $rules {
      if {$pattern eq $name || [string match $pattern $name]} {
        set rule [list $side $layers]
        break
      }
    }
    set layer [[$box getTechLayer] getName]
    set actual [side_of_box $box]
    if {$rule eq "" || $actual ne [lindex $rule 0] || [lsearch -exact [lindex $rule 1] $layer] < 0} {
      lappend misplaced "$name ($actual, $layer)"
      continue
    }
    if {$actual eq "west" || $actual eq "east"} {
      set low [$box yMin]
      set high [$box yMax]
      set extent [$die yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
      set extent [$die xMax]
    }
    if {$low < $corner || $high > $extent - $corner} {
      lappend misplaced "$name (within $pin_edge_clearance um of a corner)"
    }
  }
  verdict [expr {$unplaced == 0}] pins_placed "$unplaced ports without a pin"
  verdict [expr {[llength $misplaced] == 0}] pin_sides_and_layers \
    "[llength $misplaced] off their side or layer [lrange $misplaced 0 4]"

  # link pin heights, against the tile's too
  set heights {}
  set unmatched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {west east} {west_rx_ east_tx_ west_tx_ east_rx_} {
      if {[string match $west* $name]} {
        set suffix [string range $name [string length $west] end]
        set partner [$block findBTerm $east$suffix]
        set box [pin_box $bterm]
        if {$partner eq "NULL" || $box eq ""} {
          lappend unmatched $name
          continue
        }
        set other [pin_box $partner]
        if {$other eq "" || [$box yMin] != [$other yMin] || [$box yMax] != [$other yMax]
            || [$box getTechLayer] ne [$other getTechLayer]} {
          lappend unmatched $name
        }
        dict set heights $name [list [$box yMin] [[$box getTechLayer] getName]]
      }
    }
  }
  verdict [expr {[llength $unmatched] == 0 && [dict size $heights] > 0}] link_pin_heights \
    "[dict size $heights] west pins, [llength $unmatched] without an east pin at their height [lrange $unmatched 0 4]"
  if {$level eq "tile"} {
    set table [open $results/$stage/link_pins.txt w]
    dict for {name value} $heights {
      puts $table "$name $value"
    }
    close $table
  } else {
    set reference $::env(RESULTS)/../tile/$stage/link_pins.txt
    if {![file exists $reference]} {
      verdict 0 link_pins_as_tile "the tile's table $reference is missing"
    } else {
      set differ {}
      set table [open $reference]
      while {[gets $table line] >= 0} {
        lassign $line name low layer
        if {![dict exists $heights $name] || [dict get $heights $name] ne [list $low $layer]} {
          lappend differ $name
        }
      }
      close $table
      verdict [expr {[llength $differ] == 0}] link_pins_as_tile \
        "[llength $differ] link pins off the tile's heights [lrange $differ 0 4]"
    }
  }

  if {$level eq "center"} {
    set low [$die xMax]
    set high [$die xMin]
    foreach bterm [$block getBTerms] {
      if {[string match noc_* [$bterm getName]]} {
        set box [pin_box $bterm]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
    set offset [microns [expr {($low + $high) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    verdict [expr {abs($offset) < 2.0}] noc_pins_middle \
      [format "NoC pins from %.1f to %.1f um, %.1f um off the middle" [microns $low] [microns $high] $offset]
  }

  # supply pins and routing layers
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  verdict [expr {[dict keys $supply_layers] eq {M7}}] supply_pins "on [dict keys $supply_layers]"
  set top [lindex [split $signal_layers -] 1]
  verdict [expr {$top eq $block_top_layer}] routing_layers "signals on $signal_layers, top $block_top_layer"
  set high_wires 0
  set top_level [[[[ord::get_db] getTech] findLayer $top] getRoutingLevel]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  verdict [expr {$high_wires == 0}] wires_below_top "$high_wires signal wires above $top"
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          incr high_wires
        }
      }
    }
  }
  verdict [expr {$high_wires == 0}] no_m8_m9 "M8 and M9 are left to the row"
}

# scan chains and the scan enable tree
if {$stage eq "place"} {
  set enables 0
  set widest 0
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set wanted 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
      incr wanted
    }
  }
  verdict [expr {$enables == $wanted && $widest <= $max_fanout}] scan_enable_tree \
    "$enables of $wanted SE pins, largest fanout $widest, at most $max_fanout"

  source $::env(FLOW_DIR)/scan_trace.tcl
  set seen {}
  set total 0
  set traced [trace_chains $block [concat {*}[dict values $scan_chains]]]
  foreach {clock chains} $scan_chains {
    foreach chain $chains {
      lassign [dict get $traced $chain] length clocks broken
      verdict [expr {$broken eq "" && $clocks eq [list $clock]}] scan_chain_$chain \
        "$length flops on [join $clocks {, }] $broken"
      incr total $length
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  verdict [expr {$total == $scan_flops}] scan_coverage "$total of $scan_flops scan flops on chains"
}

# spare cells
# nets behind the given ones, back through buffers and the cells named in
# through (an instance pattern and its input pin)
proc nets_behind {nets through} {
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set input NULL
    if {[is_buffer $master]} {
      set input [[$driver getInst] findITerm A]
    }
    foreach {pattern pin} $through {
      if {[string match $pattern $master]} {
        set input [[$driver getInst] findITerm $pin]
      }
    }
    if {$input ne "NULL"} {
      lappend nets [$input getNet]
    }
  }
  return $found
}

# a block without spares fails every spare item
proc spare_verdict {ok item detail} {
  if {!$::spares_present} {
    verdict 0 $item "no spare cells"
  } else {
    verdict $ok $item $detail
  }
}

proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$stage ne "floorplan"} {
  set core [$block getCoreArea]
  set wanted {}
  dict for {master count} $spare_kinds {
    dict set wanted [string tolower [regsub {_ASAP7.*} $master {}]] [list $master $count]
  }
  set columns [expr {max(1, int(round([$core dx] / ($dbu * [lindex $spare_pitch 0]))))}]
  set bands [expr {max(1, int(round([$core dy] / ($dbu * [lindex $spare_pitch 1]))))}]
  set clusters_wanted [expr {$columns * $bands}]

  # spares by cluster, kind and index
  set members {}
  set spares {}
  set ties {}
  set strangers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name match cluster kind index]
        || ($kind ne "tie" && ![dict exists $wanted $kind])} {
      lappend strangers $name
      continue
    }
    dict set members $cluster $kind $index [[$inst getMaster] getName]
    if {$kind eq "tie"} {
      lappend ties $inst
    } else {
      lappend spares $inst
    }
  }
  set spares_present [expr {[llength $spares] > 0}]

  # count and mix
  set numbers [lsort -integer [dict keys $members]]
  set expected_numbers {}
  for {set cluster 0} {$cluster < $clusters_wanted} {incr cluster} {
    lappend expected_numbers $cluster
  }
  verdict [expr {$numbers eq $expected_numbers}] spare_clusters \
    "[llength $numbers] clusters, $clusters_wanted wanted ($columns by $bands at a pitch of $spare_pitch um)"
  set wrong {}
  dict for {cluster kinds} $members {
    dict for {kind spec} $wanted {
      lassign $spec master count
      set expected {}
      for {set index 0} {$index < $count} {incr index} {
        lappend expected $index $master
      }
      set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
      if {[lsort -stride 2 -integer -index 0 $have] ne $expected} {
        lappend wrong "$cluster:$kind"
      }
    }
    if {![dict exists $kinds tie]
        || [lsort -unique [dict values [dict get $kinds tie]]] ne [list $spare_tie]} {
      lappend wrong "$cluster:tie"
    }
  }
  spare_verdict [expr {[llength $wrong] == 0 && [llength $strangers] == 0}] spare_mix \
    "[llength $wrong] clusters off the mix and [llength $strangers] spares of no kind [lrange [concat $wrong $strangers] 0 4]"
  set totals {}
  foreach inst $spares {
    dict incr totals [[$inst getMaster] getName]
  }
  set short {}
  dict for {master count} $spare_kinds {
    set have [expr {[dict exists $totals $master] ? [dict get $totals $master] : 0}]
    if {$have != $count * $clusters_wanted} {
      lappend short "$master $have"
    }
  }
  spare_verdict [expr {[llength $short] == 0}] spare_totals \
    "[llength $spares] spares and [llength $ties] tie cells, [llength $short] kinds off their count in $clusters_wanted clusters [lrange $short 0 4]"

  # reach from every register
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
      lappend registers [list [$inst getName] {*}[box_centre $inst]]
    }
  }
  set places {}
  dict for {kind spec} $wanted {
    dict set places $kind {}
  }
  foreach inst $spares {
    regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] match kind
    dict lappend places $kind [box_centre $inst]
  }
  set worst_kind ""
  set worst -1
  set worst_name ""
  dict for {kind points} $places {
    foreach register $registers {
      lassign $register name x y
      set near Inf
      foreach point $points {
        set near [expr {min($near, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
      }
      if {$near > $worst} {
        set worst $near
        set worst_kind $kind
        set worst_name $name
      }
    }
  }
  spare_verdict [expr {$worst ne "Inf" && [microns $worst] <= $spare_reach}] spare_reach \
    [format "%d registers, worst %s um to the nearest %s (from %s), at most %.1f um" [llength $registers] \
      [expr {$worst eq "Inf" ? "no spare" : [format %.2f [microns $worst]]}] $worst_kind $worst_name $spare_reach]

  # inputs on the cluster's own tie nets
  set faults {}
  set tie_nets {}
  foreach inst $spares {
    regexp {^spare_([0-9]+)_} [$inst getName] match cluster
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL" || ![regexp "^spare_${cluster}_low_\[0-9\]+\$" [$net getName]]} {
        lappend faults "$pin off its cluster's tie nets"
        continue
      }
      dict set tie_nets [$net getName] $net
    }
  }
  dict for {name net} $tie_nets {
    regexp {^spare_([0-9]+)_} $name match cluster
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst
      } elseif {[string match spare_${cluster}_* [$inst getName]]} {
        incr loads
      } else {
        lappend faults "$name reaches [$inst getName]"
      }
    }
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $spare_tie
        || ![string match spare_${cluster}_tie_* [[lindex $drivers 0] getName]]} {
      lappend faults "$name driven by [lmap inst $drivers {$inst getName}]"
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend faults "$name reaches a port"
    }
    if {$loads > $spare_tie_fanout} {
      lappend faults "$name with $loads loads"
    }
  }
  spare_verdict [expr {[llength $faults] == 0}] spare_ties \
    "[dict size $tie_nets] tie nets, at most $spare_tie_fanout loads each, [llength $faults] faults [lrange $faults 0 3]"

  # outputs left open
  set loaded {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  spare_verdict [expr {[llength $loaded] == 0}] spare_outputs \
    "[llength $loaded] spare outputs loaded [lrange $loaded 0 3]"

  # out of the scan chains and the clock tree
  set scan_starts {}
  set clock_starts {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend scan_starts [$iterm getNet]
      }
    }
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend clock_starts [[$inst findITerm CLK] getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      lappend scan_starts [$bterm getNet]
    }
  }
  set scan_nets [nets_behind $scan_starts {}]
  set clock_nets [nets_behind $clock_starts {ICG* CLK}]
  set on_scan {}
  set on_clock {}
  foreach inst [concat $spares $ties] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend on_scan "[$inst getName] is a scan flop"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $scan_nets [$net getName]]} {
        lappend on_scan "[$inst getName] on [$net getName]"
      }
      if {[dict exists $clock_nets [$net getName]]} {
        lappend on_clock "[$inst getName] on [$net getName]"
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ([$clock getNet] eq "NULL" || ![dict exists $tie_nets [[$clock getNet] getName]])} {
      lappend on_clock "[$inst getName]/CLK not tied"
    }
  }
  spare_verdict [expr {[llength $on_scan] == 0}] spare_scan \
    "[llength $on_scan] spares on [dict size $scan_nets] scan nets [lrange $on_scan 0 3]"
  spare_verdict [expr {[llength $on_clock] == 0}] spare_clock \
    "[llength $on_clock] spares on [dict size $clock_nets] clock nets [lrange $on_clock 0 3]"

  # held out of repair
  set loose {}
  foreach inst [concat $spares $ties] {
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend loose "[$inst getName] ([$inst getPlacementStatus])"
    }
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        lappend loose [[$iterm getNet] getName]
      }
    }
  }
  spare_verdict [expr {[llength $loose] == 0}] spare_held \
    "[llength $loose] spares, tie cells or tie nets without do-not-touch or not firm [lrange $loose 0 3]"

  # place in the core
  set row_low {}
  set row_high {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$row_low eq "" || $y < $row_low} {
      set row_low $y
    }
    if {$row_high eq "" || $y > $row_high} {
      set row_high $y
    }
  }
  set outside {}
  foreach inst [concat $spares $ties] {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] <= $row_low || [$box yMin] >= $row_high || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  spare_verdict [expr {[llength $outside] == 0}] spare_placement \
    "[llength $outside] spares unplaced, outside the core or in its edge rows [lrange $outside 0 3]"

  # clear of the port bands, derived as at placement
  # The chains are stitched after the bands are taken away, so the scan
  # outputs' registers had no band of their own.
  source $::env(FLOW_DIR)/port_registers.tcl
  set port_clock_ports [lsearch -all -inline -not $port_clock_ports scan_out*]
  set row [expr {round($row_height * $dbu)}]
  set sides {}
  dict for {key registers} [port_registers $block] {
    dict lappend sides [lindex $key 1] {*}[dict values $registers]
  }
  # Repair sizes the port registers up once the bands are gone, so each
  # counts at the smallest size of its kind, which the bands were drawn for.
  set band_boxes {}
  dict for {side registers} $sides {
    set area 0
    set low {}
    set high {}
    foreach inst $registers {
      set master [[ord::get_db] findMaster [regsub {x[0-9]+_} [[$inst getMaster] getName] x1_]]
      if {$master eq "NULL"} {
        set master [$inst getMaster]
      }
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      set box [[dict get $port_register_pin [$inst getName]] getBBox]
      if {$side eq "west" || $side eq "east"} {
        lappend low [$box yMin]
        lappend high [$box yMax]
      } else {
        lappend low [$box xMin]
        lappend high [$box xMax]
      }
    }
    set low [expr {max(0, [tcl::mathfunc::min {*}$low] - 2 * $row)}]
    set high [tcl::mathfunc::max {*}$high]
    if {$side eq "west" || $side eq "east"} {
      set high [expr {min([$die yMax], $high + 2 * $row)}]
    } else {
      set high [expr {min([$die xMax], $high + 2 * $row)}]
    }
    set depth [expr {max(2, int(ceil(double($area) / ($high - $low) / $port_band_density / $row))) * $row}]
    switch $side {
      west {set box [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]}
      east {set box [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]}
      north {set box [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]}
      south {set box [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]}
    }
    lappend band_boxes $side $box
  }
  set in_bands {}
  foreach inst [concat $spares $ties] {
    set box [$inst getBBox]
    foreach {side band} $band_boxes {
      lassign $band left bottom right top
      if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
        lappend in_bands "[$inst getName] ($side)"
      }
    }
  }
  set depths [lmap {side band} $band_boxes {
    format "%s %.2f" $side [microns [expr {min([lindex $band 2] - [lindex $band 0], [lindex $band 3] - [lindex $band 1])}]]
  }]
  spare_verdict [expr {[dict size $band_boxes] > 0 && [llength $in_bands] == 0}] spare_port_bands \
    "[llength $in_bands] spares in the port bands ([join $depths {, }] um deep) [lrange $in_bands 0 3]"

  # clear of the M5 pairs
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set pairs {}
  set gap [expr {round(2 * [dict get $m5_strap spacing] * $dbu)}]
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span low high
    if {[llength $pairs] && $low <= [lindex $pairs end 1] + $gap} {
      lset pairs end 1 [expr {max([lindex $pairs end 1], $high)}]
    } else {
      lappend pairs $span
    }
  }
  set under {}
  foreach inst [concat $spares $ties] {
    set box [$inst getBBox]
    foreach pair $pairs {
      if {[$box xMin] < [lindex $pair 1] && [lindex $pair 0] < [$box xMax]} {
        lappend under [$inst getName]
        break
      }
    }
  }
  spare_verdict [expr {[llength $pairs] > 0 && [llength $under] == 0}] spare_m5_pairs \
    "[llength $under] spares under [llength $pairs] M5 pairs [lrange $under 0 3]"
}

# spares as placed, after repair and recovery
if {$stage eq "eco"} {
  set placed_def $results/place/layout.def
  if {![file exists $placed_def]} {
    verdict 0 spares_as_placed "$placed_def is missing"
  } else {
    set text [read_file $placed_def]
    set def_units 1000
    regexp -line {^UNITS DISTANCE MICRONS (\d+)} $text match def_units
    set before {}
    foreach {match name master x y} [regexp -all -inline -line \
        {^\s*- (spare_\S+) (\S+) .*\+ (?:FIRM|FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $text] {
      dict set before $name [list $master [expr {$x * $dbu / $def_units}] [expr {$y * $dbu / $def_units}]]
    }
    set changed {}
    foreach inst [concat $spares $ties] {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {![dict exists $before $name]} {
        lappend changed "$name added"
      } elseif {[dict get $before $name] ne $now} {
        lappend changed "$name [dict get $before $name] now $now"
      }
      dict unset before $name
    }
    foreach name [dict keys $before] {
      lappend changed "$name removed"
    }
    spare_verdict [expr {[llength $changed] == 0}] spares_as_placed \
      "[llength $changed] spares changed since placement [lrange $changed 0 3]"
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] $level $stage: $failures failed"
if {$failures} {
  exit 1
}
