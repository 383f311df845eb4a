source flow/corners.tcl

set database build/rdc/5_cts.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# limits in ps
# CLOCK_LIMITS overrides them, for example "skew=20" in the check's own test.
set limits [dict create insertion 350 skew 80 trunk 150 gate 40 leaf 160]
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach setting $::env(CLOCK_LIMITS) {
    lassign [split $setting =] name value
    if {![dict exists $limits $name]} {
      error "unknown clock limit '$name'"
    }
    dict set limits $name $value
  }
}

# parasitics
# A routed database is extracted, a globally routed one is estimated from its guides, and a placed
# one from its placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction alone leaves the timer without wire parasitics: they count only once read back
  # into each corner. Without that, run B-3's tree read 256.5 ps of insertion at SS against
  # 340.9 ps with them.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $database]_clock_check.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
  puts "parasitics: extracted from the routing of $database"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics: estimated from the global routing of $database"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement of $database"
}

# Arrivals are the mean of the early and the late clk_core rise at each corner, so the 5% derates
# of the constraints do not count as skew.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {[llength [$pin vertices]] > 1} {
    set vertex [lindex [$pin vertices] 1]
  }
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 3] ne "clk_core" || [lindex $tag 4] ne "^"} {
        continue
      }
      dict lappend found [lindex $tag 1] [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  set means {}
  dict for {corner times} $found {
    dict set means $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $means
}

# clock tree
# The tree is walked from clk_core through its buffers and clock gates. Every register and macro
# clock pin reached is a sink, and each gate keeps the sinks below it.
proc clock_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set sinks {}
set gate_sinks [dict create]
set pending [list [list [[$block findBTerm clk_core] getNet] {}]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      dict set gate_sinks $inst {}
      lappend pending [list [[$inst findITerm GCLK] getNet] $inst]
    } elseif {[clock_cell $master]} {
      set output [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output $gate]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
      if {$gate ne ""} {
        dict lappend gate_sinks $gate $iterm
      }
    }
  }
}
puts "clk_core sinks: [llength $sinks], clock gates: [dict size $gate_sinks]"

# checks
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set failed 0
proc judge {item value limit where} {
  upvar failed failed
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%-4s  %-44s %7.1f ps  limit %5.1f  %s" $verdict $item $value $limit $where]
}

foreach corner {slow fast} {
  set latest -1e9
  set earliest 1e9
  foreach iterm $sinks {
    set pin [sta_pin $iterm]
    set times [arrivals $pin]
    if {![dict exists $times $corner]} {
      error "no clk_core arrival at [get_full_name $pin]"
    }
    set time [dict get $times $corner]
    dict set arrival $iterm $time
    if {$time > $latest} {
      set latest $time
      set latest_pin [get_full_name $pin]
    }
    if {$time < $earliest} {
      set earliest $time
      set earliest_pin [get_full_name $pin]
    }
  }
  judge "insertion/$corner" $latest [dict get $limits insertion] $latest_pin
  judge "skew/$corner" [expr {$latest - $earliest}] [dict get $limits skew] "$earliest_pin to $latest_pin"

  dict for {gate members} $gate_sinks {
    set name [$gate getName]
    set tap [dict get [arrivals [get_pins "$name/CLK"]] $corner]
    set gated [dict get [arrivals [get_pins "$name/GCLK"]] $corner]
    set deepest $gated
    foreach iterm $members {
      set deepest [expr {max($deepest, [dict get $arrival $iterm])}]
    }
    judge "trunk/$corner/$name" $tap [dict get $limits trunk] ""
    judge "gate/$corner/$name" [expr {$gated - $tap}] [dict get $limits gate] ""
    judge "leaf/$corner/$name" [expr {$deepest - $gated}] [dict get $limits leaf] "[llength $members] sinks"
  }

  # arrival range of each branch, for balancing
  set branches [dict create]
  set gated [dict create]
  dict for {gate members} $gate_sinks {
    foreach iterm $members {
      dict set gated $iterm 1
    }
  }
  foreach iterm $sinks {
    if {[dict exists $gated $iterm]} {
      continue
    }
    set branch ungated
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set branch macros
    }
    dict lappend branches $branch [dict get $arrival $iterm]
  }
  dict for {gate members} $gate_sinks {
    dict set branches [$gate getName] [lmap iterm $members {dict get $arrival $iterm}]
  }
  dict for {branch times} $branches {
    if {[llength $times] == 0} {
      continue
    }
    puts [format "range %-5s %-44s %7.1f to %7.1f ps, mean %7.1f, %d sinks" $corner $branch \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
}

if {$failed > 0} {
  puts "clock check FAIL: $failed items over their limits"
  exit 1
}
puts "clock check PASS"
