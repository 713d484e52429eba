# the scan twin has two more pins, so each flop is made again under its own
# name on the same D, CLK and QN nets. SI is stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_swap {
    if {![string match ${plain}_* $name]} {
      continue
    }
    if {[string match $scan_exclude [$inst getName]]} {
      lappend kept [$inst getName]
      break
    }
    set twin [$db findMaster [string map [list $plain $scan] $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
    break
  }
}
puts "scan swap: $swapped flops, [llength $kept] left as plain flops"
foreach name $kept {
  puts "  kept $name"
}
