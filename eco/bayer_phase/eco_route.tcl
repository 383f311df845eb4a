source flow/corners.tcl

set eco build/eco/bayer_phase
set reports $eco/reports

read_db $eco/2_groute.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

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

write_db $eco/3_route.odb
