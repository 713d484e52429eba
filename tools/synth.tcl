# usage: gatesyn tools/synth.tcl top=MODULE sources=LIST.f out=DIR sdc=FILE [key=value ..]
# sdc, blackbox and parameter may repeat

array set setting {
    threads 4
    effort medium
    seed 0
    vt LVT,RVT,SLVT
    slvt_limit 28
    leak_price 0.04
    port_latency 60
    keep_hierarchy 0
    sdc {}
    blackbox {}
    parameter {}
}
set repeated {sdc blackbox parameter}

foreach word $argv {
    set split [string first = $word]
    if {$split < 1} {
        error "synth.tcl: '$word' is not key=value"
    }
    set key [string range $word 0 [expr {$split - 1}]]
    set value [string range $word [expr {$split + 1}] end]
    if {$key in $repeated} {
        lappend setting($key) $value
    } elseif {[info exists setting($key)] || $key in {top sources out}} {
        set setting($key) $value
    } else {
        error "synth.tcl: unknown setting '$key'"
    }
}
foreach key {top sources out} {
    if {![info exists setting($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
if {$setting(threads) > 8} {
    error "synth.tcl: at most 8 threads"
}

# libraries at the slow corner
set suffix {LVT L RVT R SLVT SL}
set thresholds [split $setting(vt) ,]
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt $thresholds {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one SS library for $group $vt, found [llength $found]"
        }
        lappend libraries {*}$found
    }
}
read_liberty $libraries

# flops map to DFFHQNx1 of the first Vt, which layout swaps for SDFHx1, and the
# asynchronous-reset flop stays for the reset synchronizers, which are not scanned
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}
foreach vt [lrange $thresholds 1 end] {
    lappend barred DFF*_ASAP7_75t_[dict get $suffix $vt]
}
set_dont_use $barred

# design
set sources {}
set list_file [open $setting(sources)]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $list_file

set options [list -top $setting(top)]
foreach box $setting(blackbox) {
    lappend options -blackbox $box
}
foreach parameter $setting(parameter) {
    lappend options -parameter $parameter
}
# modules kept, with logic optimised across their borders, only to name the
# cells of each unit in an area report
if {$setting(keep_hierarchy)} {
    set_keep_hierarchy -all -across
}
read_rtl {*}$options {*}$sources

set_thread_count $setting(threads)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# port registers sit on a short branch of the tree, so port paths are timed
# with that branch's depth and not with the depth of the whole tree
set_layout_estimate -figures [list leak_price $setting(leak_price) latency $setting(port_latency) latency_growth 0]

foreach constraints $setting(sdc) {
    read_sdc $constraints
}

# an always-enabled gate would otherwise be folded into the clock net
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

synthesize -effort $setting(effort) -seed $setting(seed)

# results
set out $setting(out)
file mkdir $out
if {$setting(keep_hierarchy)} {
    write_netlist -flat -paths $out/netlist.v
} else {
    write_netlist $out/netlist.v
}
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 400 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# counts by type and Vt
set kinds {registers DFF* clock_gates ICG* buffers BUF* inverters INV* ties TIE*}
set counts [dict create]
set by_type [dict create]
foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $reference -> type vt]} {
        dict incr counts blocks
        continue
    }
    dict incr counts cells
    dict incr counts vt_$vt
    dict incr by_type "$type $vt"
    set kind logic
    foreach {name pattern} $kinds {
        if {[string match $pattern $type]} {
            set kind $name
            break
        }
    }
    dict incr counts $kind
}
set total [expr {[dict exists $counts cells] ? [dict get $counts cells] : 0}]

set table [open $out/vt.txt w]
puts $table [format "%-16s %8s %8s %8s" type LVT RVT SLVT]
foreach type [lsort -unique [lmap key [dict keys $by_type] {lindex $key 0}]] {
    set row [list $type]
    foreach vt {L R SL} {
        lappend row [expr {[dict exists $by_type "$type $vt"] ? [dict get $by_type "$type $vt"] : 0}]
    }
    puts $table [format "%-16s %8d %8d %8d" {*}$row]
}
close $table

# worst paths with their logic depth, one line for each bus of endpoints
set digest [open $out/worst.txt w]
puts $digest [format "%10s %6s  %s" slack depth "startpoint -> endpoint"]
set report [open $out/paths.txt]
set endpoint ""
set seen {}
foreach line [split [read $report] \n] {
    if {[regexp {^Endpoint ([^,\s]+), slack (\S+)} $line -> endpoint slack]} {
        set depth 0
        set startpoint ""
    } elseif {[regexp {^Startpoint ([^,\s]+)} $line -> startpoint]} {
    } elseif {[regexp {\-> \S+ \((\S+)\)} $line -> cell] && ![string match DFF* $cell]} {
        incr depth
    } elseif {$endpoint ne "" && [regexp {^\s+\S+\s+arrival at} $line]} {
        regsub -all {\[\d+\]} "$startpoint $endpoint" {[*]} family
        if {$family ni $seen} {
            lappend seen $family
            puts $digest [format "%10.1f %6d  %s -> %s" $slack $depth $startpoint $endpoint]
        }
        set endpoint ""
    }
}
close $report
close $digest

set summary [open $out/summary.txt w]
foreach key {cells registers clock_gates buffers inverters ties logic blocks} {
    puts $summary [format "%-24s %d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
foreach {vt name} {L lvt R rvt SL slvt} {
    set count [expr {[dict exists $counts vt_$vt] ? [dict get $counts vt_$vt] : 0}]
    puts $summary [format "%-24s %d" $name $count]
}
set slvt [expr {[dict exists $counts vt_SL] ? [dict get $counts vt_SL] : 0}]
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts $summary [format "%-24s %.1f" slvt_pct $slvt_share]
set worst [worst_slack -max]
puts $summary [format "%-24s %s" worst_slack_ps [expr {abs($worst) < 1e9 ? [format %.1f $worst] : "none"}]]
puts $summary [format "%-24s %.1f" total_negative_slack_ps [total_negative_slack -max]]
close $summary

if {$slvt_share > $setting(slvt_limit)} {
    puts stderr [format "synth.tcl: SLVT is %.1f%% of cells, over %s%%; raise leak_price= or drop SLVT from vt=" $slvt_share $setting(slvt_limit)]
    exit 1
}
