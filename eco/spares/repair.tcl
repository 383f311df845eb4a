source flow/corners.tcl

set eco $::env(ECO_STAGE_DIR)
set reports $eco/reports

read_db $eco/3_route.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# markers left by the route
# The router can stop with a few markers between a new wire and a supply stripe or an old wire
# that it does not move. The signal nets under each marker lose their wires and are routed
# again, as in the frozen flow's ECO stage, at most twice.
proc marker_nets {file} {
  set nets [dict create]
  set channel [open $file]
  foreach {match sources} [regexp -all -inline -line {srcs:(.*)$} [read $channel]] {
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
  }
  close $channel
  return $nets
}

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

file copy -force $reports/route_drc.rpt $reports/repair_0_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set nets [marker_nets $reports/repair_[expr {$round - 1}]_drc.rpt]
  if {[dict size $nets] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair: round $round, wires removed from [dict size $nets] nets under markers"
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/repair_${round}_drc.rpt -droute_end_iter 20 -verbose 1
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
        puts "repair: wires removed from [[$iterm getNet] getName] for $pin"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
}
foreach entry $relaxed_rules {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}
check_antennas -report_file $reports/antennas.txt

write_db $eco/4_repair.odb
