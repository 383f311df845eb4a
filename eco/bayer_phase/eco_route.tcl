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

# fill back
# A lifted fill cell goes back unless a new cell covers its place, and the gaps that the new
# cells left get new fill.
set fill_removed {}
set channel [open $eco/fill.txt]
set fill [split [string trim [read $channel]] \n]
close $channel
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
set channel [open $reports/eco_cells.txt a]
puts $channel "removed [llength $fill_removed] fill cells"
foreach name $fill_removed {
  puts $channel "  removed $name"
}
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
