source $::env(FLOW_DIR)/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# the second spare of the first kind with two in a cluster, so that the
# other of its kind keeps the reach
set victim NULL
dict for {master count} $spare_kinds {
  if {$count > 1} {
    set kind [string tolower [regsub {_ASAP7.*} $master {}]]
    set victim [$block findInst spare_0_${kind}_1]
    break
  }
}
if {$victim eq "NULL"} {
  error "no spare of a kind with two in cluster 0 in $::env(DATABASE)"
}

# spares refuse edits while they are held
$victim setDoNotTouch 0
switch $::env(FAULT) {
  removed {
    puts "spare fault: [$victim getName] removed"
    set nets {}
    foreach iterm [$victim getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $victim
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }
  loaded {
    set load NULL
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm D]
      if {![string match spare_* [$inst getName]] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set load [$iterm getNet]
        break
      }
    }
    if {$load eq "NULL"} {
      error "no register data net in $::env(DATABASE)"
    }
    foreach iterm [$victim getITerms] {
      if {[$iterm isOutputSignal]} {
        puts "spare fault: [$victim getName]/[[$iterm getMTerm] getName] onto [$load getName]"
        $iterm connect $load
      }
    }
    $victim setDoNotTouch 1
  }
  default {
    error "unknown spare fault $::env(FAULT)"
  }
}

file mkdir [file dirname $::env(FAULTY)]
write_db $::env(FAULTY)
