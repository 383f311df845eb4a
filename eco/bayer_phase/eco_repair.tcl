source flow/corners.tcl

set eco build/eco/bayer_phase
set reports $eco/reports

read_db $eco/3_route.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_placement_padding -global -left 1 -right 1
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# routed parasitics, extracted in a child process as in the frozen flow's ECO stage, since
# extraction drops the router's patches from the database it runs on
set extraction [list \
  [list read_db $eco/3_route.odb] \
  [list read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*]] \
  [list source $platform/setRC.tcl] \
  [list define_process_corner -ext_model_index 0 X] \
  [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules] \
  [list write_spef $eco/3_route.spef] \
  exit]
file delete $eco/3_route.spef
puts [exec openroad -no_init -no_splash -threads [ord::thread_count] << [join $extraction \n] 2>@1]
foreach corner {slow fast} {
  read_spef -corner $corner $eco/3_route.spef
}
read_constraints
report_corners eco_routed $reports/timing.txt

proc report_electrical_counts {} {
  puts [format "eco: %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_electrical_counts

set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
      incr misses
    }
  }
}
if {$misses == 0} {
  puts "eco: routed timing and electrical rules met, nothing to repair"
  close [open $eco/repair_placed.txt w]
  write_db $eco/4_repair.odb
  exit
}

# new cells
# Only the cells that the ECO added may be sized, and every other cell is held.
set added [dict create]
set channel [open $reports/eco_cells.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+added (\S+)} $line -> name]} {
    dict set added $name 1
  }
}
close $channel
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
  if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
}

# repair
# Slew and capacitance first: the select nets of the substitution muxes fan out to 34 pins across
# the VST, and an unbuffered one read 417 ps of slew in run B-12's fourth layout. Those nets have
# new cells only, so buffering them moves no held load. Timing repair then only changes sizes and
# flavours of new cells, since its buffering would move loads off held cells and stop with ODB-0370.
global_route -start_incremental
repair_design
report_electrical_counts
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
report_corners eco_repair $reports/timing.txt
foreach object $held {
  $object setDoNotTouch 0
}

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

# cells that the repair placed, for the fill
set channel [open $eco/repair_placed.txt w]
set report [open $reports/repair_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $report "  repaired $name [[$inst getMaster] getName]"
}
close $channel
close $report

# wires of changed nets
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_key [$iterm getInst]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires removed from $rerouted nets for the repair"
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt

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
detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter 6 -verbose 1
foreach entry $relaxed_rules {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}
write_db $eco/4_repair.odb
