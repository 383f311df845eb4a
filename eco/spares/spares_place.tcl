source flow/corners.tcl

set eco build/spares
set reports $eco/reports
file mkdir $reports

read_db build/rdc/final.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $eco/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

# every existing cell locked
set status [dict create]
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# fill under the spares
foreach name $spare_fill {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    error "$name is not a fill cell of the start database"
  }
  dict unset status $inst
  odb::dbInst_destroy $inst
}

# spares and their ties
foreach entry $spare_cells {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# every spare input on its own tie
set tie_nets 0
foreach entry $spare_cells {
  set name [lindex $entry 0]
  if {[string match *_tie $name]} {
    continue
  }
  set spare [$block findInst $name]
  set tie [$block findInst ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $net
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  incr tie_nets
}
global_connect

# spares held out of every later repair
foreach entry $spare_cells {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
foreach entry $spare_cells {
  set net [$block findNet [lindex $entry 0]_low]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
check_placement -verbose

# old wires across the spares
set ripped 0
foreach name $spare_ripped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}

dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
puts "spares: [llength $spare_cells] cells placed, $tie_nets tie nets, [llength $spare_fill] fill cells removed, wires removed from $ripped nets"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

set channel [open $reports/spare_cells.txt w]
puts $channel "added [llength $spare_cells]"
foreach entry $spare_cells {
  puts $channel "  added [lindex $entry 0] [lindex $entry 1]"
}
puts $channel "removed [llength $spare_fill] fill cells"
puts $channel "rerouted $ripped nets that crossed a spare"
close $channel
write_db $eco/2_groute.odb
