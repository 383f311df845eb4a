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
set pin_lines {}
proc eco_pin {args} { lappend ::pin_lines $args }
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

# copied gates
# A gate is placed at the mean of the drivers of its routed inputs, or beside the register whose
# cone it belongs to when it has none, so that the routed drivers keep short branches. Placed
# beside their registers, the copies loaded release 1.1's final adder with long wires, and
# pix_data[30] missed setup by 322.7 ps (run B-12's third ECO layout).
proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}
foreach line $cell_lines {
  lassign $line name master owner pins output_pin output_net
  set owner_inst [$block findInst $owner]
  if {$owner_inst eq "NULL"} {
    error "owner $owner of $name is not in the database"
  }
  set location [centre $owner_inst]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set xs {}
  set ys {}
  foreach {pin candidates} $pins {
    set net [nearest_net $candidates $location]
    [$inst findITerm $pin] connect $net
    if {![string match "$prefix*" [$net getName]]} {
      set point [driver_centre $net]
      if {$point ne ""} {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
  }
  if {[llength $xs] > 0} {
    set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
  } else {
    $inst setLocation {*}[$owner_inst getLocation]
  }
  $inst setPlacementStatus PLACED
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

# loads that read a substitution's mux
foreach line $pin_lines {
  lassign $line name pin candidates
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  set iterm [$inst findITerm $pin]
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

# chain listing with the new flops
set input [open build/rdc/scan_chains.csv]
set output [open $eco/scan_chains.csv w]
puts $output [gets $input]
set shift 0
set chain_of_head {}
while {[gets $input line] >= 0} {
  lassign [split $line ,] chain clock position instance
  if {$shift > 0 && $chain ne $chain_of_head} {
    set shift 0
  }
  puts $output [join [list $chain $clock [expr {$position + $shift}] $instance] ,]
  if {$instance eq [$head getName]} {
    set chain_of_head $chain
    foreach entry $new_flops {
      incr shift
      puts $output [join [list $chain $clock [expr {$position + $shift}] [[lindex $entry 0] getName]] ,]
    }
  }
}
close $input
close $output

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
# buffers the new logic only. Nets that touch a new cell or changed their pins are estimated
# from placement, and the rest keep the frozen extraction. With the frozen extraction on every
# net the added branches were left out (+14.2 ps here, -346.7 ps routed, run B-12's first ECO
# layout), and with estimates on every net the block read -368.4 ps at SS and -30.3 ps of hold
# at FF before any route.
set touched_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {![dict exists $cells_before [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    lappend touched_names $name
  }
}
set channel [open $eco/touched_nets.txt w]
puts $channel [join $touched_names \n]
close $channel
puts [exec python3 eco/bayer_phase/spef_filter.py build/rdc/final.spef $eco/touched_nets.txt $eco/untouched.spef]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $eco/untouched.spef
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

# Repair runs only where the new logic misses, since a net shared with held cells cannot be
# buffered (RSZ-3006).
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical pins over slew or capacitance after placement"
if {$electrical > 0} {
  repair_design
}
set setup_miss 0
set hold_miss 0
foreach corner {slow fast} {
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] < 10} {
    set setup_miss 1
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] < 5} {
    set hold_miss 1
  }
}
if {$setup_miss} {
  repair_timing -setup -setup_margin 10
}
if {$hold_miss} {
  repair_timing -hold -hold_margin 5
}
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

# state for the route
set channel [open $eco/fill.txt w]
foreach entry $fill {
  puts $channel $entry
}
close $channel
set channel [open $reports/eco_cells.txt w]
puts $channel "added [llength $new_cells] (repair buffers not counted)"
foreach inst $new_cells {
  puts $channel "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "removed [llength $removed] gates"
foreach name $removed {
  puts $channel "  removed $name"
}
puts $channel "rerouted $rerouted nets"
close $channel
set channel [open $eco/placed.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $channel
write_db $eco/2_groute.odb
