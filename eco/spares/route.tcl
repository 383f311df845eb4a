source flow/corners.tcl

set eco $::env(ECO_STAGE_DIR)
set reports $eco/reports

read_db $eco/2_groute.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# clock nets' rule at their pins
# As in ECO 1's route, the clock rule's spacing on M1 to M3 is the layer's default for this
# route, since the routed clock access wires sit closer to the rails than the rule.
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

# incremental route
# A pin that loses its last access point to a new wire stops the router with DRT-1231. Its net
# then loses its wires and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 20 -verbose 1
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
      puts "route: wires removed from [[$iterm getNet] getName] for $pin"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
foreach entry $relaxed_rules {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}
check_antennas -report_file $reports/antennas.txt

write_db $eco/3_route.odb
