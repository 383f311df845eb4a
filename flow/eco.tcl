source flow/corners.tcl
source flow/clock_eco.tcl

read_db build/rdc/6_route.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform/setRC.tcl
# Detailed placement keeps one site free on each side of every cell. At 64% fill of the rows
# outside the macros, abutting cells left the router's pin access on M2 short: the first
# detailed route (run B-2) began with 27,024 violations, 8,220 of them M2 end-of-line keep-outs.
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set reports build/rdc/reports
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_electrical {stage file} {
  set line [format "%s: %d pins over slew, %d over capacitance" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set channel [open $file a]
  puts $channel $line
  close $channel
  puts $line
}

# routed parasitics
# extract_parasitics rewrites every wire of the database it runs on and drops the router's
# patches (140,386 of them on run B-3's routed database), which the detailed router and the
# sign-off checks then read as violations. It therefore runs in a child process on the written
# database, and this session only reads the SPEF, once for each corner. The child reads one
# Liberty file for the units of setRC.tcl, which gives the cut layers their resistance.
proc read_routed_parasitics {database spef} {
  set extraction [list \
    [list read_db $database] \
    [list read_liberty [glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*]] \
    [list source $::platform/setRC.tcl] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::platform/rcx_patterns.rules] \
    [list write_spef $spef] \
    exit]
  file delete $spef
  puts [exec openroad -no_init -no_splash -threads [ord::thread_count] << [join $extraction \n] 2>@1]
  if {![file exists $spef]} {
    error "extraction of $database failed"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

read_routed_parasitics build/rdc/6_route.odb build/rdc/6_route.spef
# Port budgets follow the register nearest the mean clock arrival on the extracted tree, as in
# sign-off, so the constraints are read after the parasitics.
read_constraints
report_corners route $reports/timing.txt
report_electrical route $reports/7_eco_electrical.txt

# router leftovers
# Runs B-8 and B-9 ended their detailed route with one M2 spacing marker between lane 2's gated
# clock and the VDD rail. With ECO=reroute or ECO=repair (the default), the signal nets of every
# marker that the router left lose their wires and are routed again below. ECO=off copies the
# routed database unchanged. The router's first pass checks the whole block whatever was
# changed, about 20 minutes on 12 threads.
set leftovers [dict create]
set channel [open $reports/6_route_drc.rpt]
foreach {match sources} [regexp -all -inline -line {srcs:(.*)$} [read $channel]] {
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set leftovers $name $net
      }
    }
  }
}
close $channel
puts "eco: [dict size $leftovers] signal nets under the router's markers"

set mode repair
if {[info exists ::env(RDC_ECO)]} {
  set mode $::env(RDC_ECO)
}
if {$mode ni {off reroute repair}} {
  error "unknown ECO mode '$mode'"
}
if {$mode eq "off"} {
  puts "eco: skipped, ECO=off"
  write_db build/rdc/7_eco.odb
  exit
}
set repair [expr {$mode eq "repair"}]

proc timing_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
        incr misses
      }
    }
  }
  return $misses
}

# cells and nets before a round
# A swap between the LVT and SLVT twins of a cell keeps its outline and pins, so the key of a
# cell leaves out the flavour.
proc cell_key {inst} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# One round: the clock tree corrections of flow/clock_eco.tcl (first round only), repair on the
# present parasitics, legalization of new and resized cells, and the route of every changed net
# and of those under the router's markers. Returns the number of changed nets.
proc eco_round {round changed_nets repair with_clock} {
  set block [ord::get_db_block]
  set reports $::reports
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_key $inst]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  remove_fillers
  global_route -start_incremental
  set clock_changes 0
  if {$with_clock} {
    set clock_changes [clock_eco $reports/7_eco_clock.txt]
    report_corners clock_eco $reports/timing.txt
  }
  if {$repair && ([timing_misses] > 0 || $clock_changes > 0)} {
    # clock tree kept out of repair
    # The tree's buffers, inverters and gates stay LVT and in place. Repair would otherwise
    # resize them on data-path slack and reroute the clock nets.
    set clock_cells 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || [string match ICG* $master]} {
          if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr clock_cells
          }
        }
      }
    }
    puts "eco round $round: $clock_cells clock-tree cells kept out of repair"
    repair_design
    report_corners eco_design $reports/timing.txt
    report_electrical eco_design $reports/7_eco_electrical.txt
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_timing -hold -hold_margin 5
    report_corners eco_repair $reports/timing.txt
  }

  # legalization of new and resized cells
  # Every other cell is locked, so that the padding does not let detailed placement move cells
  # whose wires stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of changed nets
  # Only nets with a new, resized or moved cell on them, or with other pins than before, lose
  # their wires. Supply nets are special and are never touched.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name]
        || [dict get $nets_before $name] ne [net_pins $net])} {
      dict set changed_nets $name $net
    }
  }

  set rerouted 0
  set clock_rerouted 0
  dict for {name net} $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      if {[$net getSigType] eq "CLOCK"} {
        incr clock_rerouted
      }
    }
  }
  puts "eco round $round: [dict size $changed_nets] nets changed, wires removed from $rerouted nets ($clock_rerouted clock nets)"
  if {[dict size $changed_nets] == 0} {
    return 0
  }
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

  # clock nets' rule at their pins
  # The tree stage gives every clock net a non-default rule (CTS_NDR_*) of twice the default
  # spacing on M1 to M7. Routing from guides, the detailed router left clock access wires on M1
  # and M2 at 27 nm from a rail, within the default 18 nm rule but not the rule's 36 nm, and did
  # not count them. Reading the routed database back, it holds those wires to 36 nm: run B-9's
  # routed database, routed again with no change at all, gave 180 markers (57 M1, 123 M2 metal
  # spacing), every one between a clock net and VDD or VSS, which its later passes could not
  # mend since the wires sit on the pins. Clock nets route on M4 to M7 and use M1 to M3 only to
  # reach their pins, so for this route the rule's spacing on M1 to M3 is the layer's default;
  # M4 to M7 keep twice the spacing, and the rule is restored once the route is done.
  set tech [ord::get_db_tech]
  set relaxed_rules {}
  foreach rule [$block getNonDefaultRules] {
    foreach name {M1 M2 M3} {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        lappend relaxed_rules [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  puts "eco round $round: [llength $relaxed_rules] clock rule layers at default spacing on M1 to M3 for the route"

  # routing
  # A pin next to a changed cell can lose its last access point while its own net keeps its
  # wires, and the router then stops with DRT-1231. Such a net loses its wires too, and the
  # route starts again.
  set drc_report $reports/7_eco_drc.rpt
  if {$round > 1} {
    set drc_report $reports/7_eco${round}_drc.rpt
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter 6 -verbose 1
    } result]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {$pins eq "" || $attempt == 3} {
      error $result
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        puts "eco round $round: wires removed from [[$iterm getNet] getName] for $pin"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
  foreach entry $relaxed_rules {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
  }
  check_antennas -report_file $reports/7_eco_antennas.txt
  return [dict size $changed_nets]
}

proc release_dont_touch {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

# first round: clock corrections and repair (ECO=repair), or the markers' nets alone (reroute)
set routed [eco_round 1 $leftovers $repair $repair]
release_dont_touch
write_db build/rdc/7_eco.odb
if {$routed == 0} {
  puts "eco: nothing to repair or route"
  exit
}

# timing on the new extraction
read_routed_parasitics build/rdc/7_eco.odb build/rdc/7_eco.spef
report_corners eco $reports/timing.txt
report_electrical eco $reports/7_eco_electrical.txt

# second round
# The route of the first round's cells and nets changes the coupling of their neighbours. In run
# B-16 the two hold buffers of the ECO stage, routed and extracted, took 2.5 ps from a setup path
# at +0.4 ps, and the block went to sign-off at -2.1 ps. A miss on the new extraction is repaired
# once more on that extraction and routed again.
if {$repair && [timing_misses] > 0} {
  eco_round 2 [dict create] 1 0
  release_dont_touch
  write_db build/rdc/7_eco.odb
  read_routed_parasitics build/rdc/7_eco.odb build/rdc/7_eco.spef
  report_corners eco2 $reports/timing.txt
  report_electrical eco2 $reports/7_eco_electrical.txt
}
