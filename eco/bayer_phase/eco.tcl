source flow/corners.tcl

set eco build/eco/bayer_phase
set reports $eco/reports
file mkdir $reports

read_db build/rdc/final.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_placement_padding -global -left 1 -right 1
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_bayer

foreach corner {slow fast} {
  read_spef -corner $corner build/rdc/final.spef
}
read_constraints
report_corners start $reports/timing.txt

# start state
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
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

# fill out of the rows
# Fill cells that a new cell does not cover go back to their own places once the route is done.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fill] fill cells lifted"

global_route -start_incremental

# edits from the netlist patch
set flop_lines {}
set cell_lines {}
set data_lines {}
proc eco_flop {args} { lappend ::flop_lines $args }
proc eco_cell {args} { lappend ::cell_lines $args }
proc eco_data {args} { lappend ::data_lines $args }
proc eco_pin {args} { error "eco_pin is not expected in this patch: $args" }
source $eco/patch.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Of the routed nets that carry one value (a signal and its buffered copies), the one whose
# driver lies nearest the new cell is taken, so that no signed-off net gains a long branch.
proc nearest_net {candidates location} {
  set block [ord::get_db_block]
  if {[llength $candidates] == 1 && [string match "$::prefix*" [lindex $candidates 0]]} {
    return [net_named [lindex $candidates 0]]
  }
  lassign $location x y
  set best NULL
  set best_distance {}
  foreach name $candidates {
    if {[string match "1'b*" $name]} {
      error "a constant input is not expected in this patch"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in the database"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [$box xMin] [$box yMin]]
    }
    if {$driver eq ""} {
      error "net $name has no driver"
    }
    set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances start with $prefix"
  }
  return [lindex $found 0]
}

set new_cells {}

# new registers
# Each phase register is a scan flop beside the power-virus register of its set, on the same
# leaf of the configuration sets' gated clock and with the same scan enable.
set new_flops {}
foreach line $flop_lines {
  lassign $line name master data output_pin output_net
  if {![regexp {^u_config\.phases\\\[(\d)\\\]} $name -> set_index]} {
    error "no place is planned for the new register $name"
  }
  set neighbour [find_register "u_config.virus_set\\\[$set_index\\\]"]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$inst findITerm QN] connect [net_named $output_net]
  lappend new_flops [list $inst $data $neighbour]
  lappend new_cells $inst
}

# copied gates, each beside the register whose cone it belongs to
foreach line $cell_lines {
  lassign $line name master owner pins output_pin output_net
  set owner_inst [$block findInst $owner]
  if {$owner_inst eq "NULL"} {
    error "owner $owner of $name is not in the database"
  }
  set location [centre $owner_inst]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation {*}[$owner_inst getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin candidates} $pins {
    [$inst findITerm $pin] connect [nearest_net $candidates $location]
  }
  [$inst findITerm $output_pin] connect [net_named $output_net]
  lappend new_cells $inst
}
foreach entry $new_flops {
  lassign $entry inst data neighbour
  [$inst findITerm D] connect [nearest_net $data [centre $neighbour]]
}

# changed registers take their new data
set old_data {}
foreach line $data_lines {
  lassign $line name candidates
  set inst [$block findInst $name]
  set iterm [$inst findITerm D]
  lappend old_data [$iterm getNet]
  $iterm disconnect
  $iterm connect [nearest_net $candidates [centre $inst]]
}

# scan chain
# The four new flops go into the chain as one string after the first one's neighbour. Each
# scan flop inverts, so an even count keeps the chain's polarity.
set head [lindex $new_flops 0 2]
set head_net [[$head findITerm QN] getNet]
set next NULL
foreach iterm [$head_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next $iterm
  }
}
if {$next eq "NULL"} {
  error "the scan successor of [$head getName] is not on its output"
}
set previous $head_net
foreach entry $new_flops {
  set inst [lindex $entry 0]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$next disconnect
$next connect $previous
puts "eco: [llength $new_flops] scan flops between [$head getName] and [[$next getInst] getName]"

# dead gates
# Only the old cones of the moved data pins are swept, back to any gate that still has a load.
set removed {}
set pending $old_data
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend pending {*}$inputs
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead gates removed"

# placement of the new cells
proc place_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
        && [dict get $::cells_before $name] eq [cell_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new

# sizing and timing of the new logic
# Every start cell and every net that no new cell touches is held, so that repair sizes and
# buffers the new logic only. The frozen extraction stands for the unchanged nets.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner build/rdc/final.spef
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set new_names [lmap inst $new_cells {$inst getName}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $cells_before [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
report_corners eco_placed $reports/timing.txt
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
report_corners eco_repaired $reports/timing.txt
foreach object $held {
  $object setDoNotTouch 0
}
place_new

# wires of changed nets
set changed_nets [dict create]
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
  if {![$net isSpecial] && [dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires removed from $rerouted of [dict size $changed_nets] changed nets"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# clock nets' rule at their pins
# As in the frozen flow's ECO stage, the clock rule's spacing on M1 to M3 is the layer's default
# for this route, since the routed clock access wires sit closer to the rails than the rule.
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

# routing
# A pin next to a new cell can lose its last access point while its own net keeps its wires,
# and the router then stops with DRT-1231. Such a net loses its wires too, and the route
# starts again.
proc route_changed {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::reports/route_drc.rpt -droute_end_iter 6 -verbose 1
    } result]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {$pins eq "" || $attempt == 3} {
      error $result
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        puts "eco: wires removed from [[$iterm getNet] getName] for $pin"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
}
route_changed
foreach entry $relaxed_rules {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}
check_antennas -report_file $reports/antennas.txt

# fill back
# A lifted fill cell goes back unless a new cell covers its place, and the gaps that the new
# cells left get new fill.
set fill_removed {}
foreach entry $fill {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set covered 0
  foreach other [$block findOverlappingInsts [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$other ne $inst && ![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      set covered 1
    }
  }
  if {$covered} {
    lappend fill_removed $name
    odb::dbInst_destroy $inst
  }
}
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins on no net: [lrange $floating 0 9]"
}
check_placement -verbose

# what changed
set channel [open $reports/eco_cells.txt w]
puts $channel "added [llength $new_cells] (repair buffers not counted)"
foreach inst $new_cells {
  puts $channel "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "removed [llength $removed] gates, [llength $fill_removed] fill cells"
foreach name [concat $removed $fill_removed] {
  puts $channel "  removed $name"
}
puts $channel "rerouted $rerouted nets"
close $channel

# final views
write_db $eco/final.odb
write_def $eco/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/final.spef
}
read_constraints
report_corners final $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
