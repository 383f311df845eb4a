source flow/libraries.tcl

set database build/rdc/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# outline
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio - 1.5) <= 0.005}] \
  [format "die %.2f x %.2f um, ratio %.3f (3:2)" $die_width $die_height $ratio]

# utilization
# Cells, taps and macros over the core. The die was sized for 53% of the frozen netlist at the
# first placement, and later RTL changes and repair may add a few points on top.
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {$utilization >= 51.0 && $utilization <= 58.0}] \
  [format "%.1f%% (53%% at the first placement, 51 to 58 allowed after repair)" $utilization]

# macros
set expected {
  fakeram7_128x64 *page0_bank* MY
  fakeram7_128x64 *page1_bank* R0
  fakeregfile_128x64 *u_lift_l* MY
  fakeregfile_64x64 *u_ingress* MY
}
set counts [dict create fakeram7_128x64 8 fakeregfile_128x64 3 fakeregfile_64x64 1]
dict for {master count} $counts {
  set found [llength [find_macros $master *]]
  result "macro count $master" [expr {$found == $count}] "$found of $count"
}
foreach inst $macros {
  set orient [$inst getOrient]
  set wanted ""
  foreach {master pattern orientation} $expected {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set wanted $orientation
    }
  }
  result "orientation [$inst getName]" [expr {$orient eq $wanted && $orient in {R0 MY}}] \
    "$orient (wanted $wanted)"
}

# Every macro edge is flush with the core edge or another macro, or has at least 14 um of rows
# beside it, so that no row is too short to hold its taps. Flush allows the 0.096 um gap between
# stacked banks, which lies inside their halos and holds no row.
proc gap {inst side} {
  global macros core_left core_bottom core_right core_top
  lassign [box_microns [$inst getBBox]] left bottom right top
  switch $side {
    west {set gap [expr {$left - $core_left}]}
    east {set gap [expr {$core_right - $right}]}
    south {set gap [expr {$bottom - $core_bottom}]}
    north {set gap [expr {$core_top - $top}]}
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
    set beside_y [expr {$other_bottom < $top && $other_top > $bottom}]
    set beside_x [expr {$other_left < $right && $other_right > $left}]
    switch $side {
      west {if {$beside_y && $other_right <= $left} {set gap [expr {min($gap, $left - $other_right)}]}}
      east {if {$beside_y && $other_left >= $right} {set gap [expr {min($gap, $other_left - $right)}]}}
      south {if {$beside_x && $other_top <= $bottom} {set gap [expr {min($gap, $bottom - $other_top)}]}}
      north {if {$beside_x && $other_bottom >= $top} {set gap [expr {min($gap, $other_bottom - $top)}]}}
    }
  }
  return $gap
}

foreach inst $macros {
  set details {}
  set passed 1
  foreach side {west east south north} {
    set distance [gap $inst $side]
    lappend details [format "%s %.2f" $side $distance]
    if {$distance > 0.1 && $distance < 14.0} {
      set passed 0
    }
  }
  result "position [$inst getName]" $passed [join $details ", "]
}

proc one_macro {master pattern} {
  return [lindex [find_macros $master $pattern] 0]
}
set fifo [one_macro fakeregfile_64x64 *u_ingress*]
result "FIFO flush west" [expr {[gap $fifo west] <= 0.05}] [format "%.2f um" [gap $fifo west]]
foreach {master pattern} {fakeram7_128x64 *page0_bank0* fakeram7_128x64 *page1_bank0* fakeregfile_128x64 *u_lift_l1*} {
  set inst [one_macro $master $pattern]
  result "[$inst getName] flush north" [expr {[gap $inst north] <= 0.05}] [format "%.2f um" [gap $inst north]]
}
set page0 [box_microns [[one_macro fakeram7_128x64 *page0_bank0*] getBBox]]
set page1 [box_microns [[one_macro fakeram7_128x64 *page1_bank0*] getBBox]]
set channel [expr {[lindex $page1 0] - [lindex $page0 2]}]
result "spine channel" [expr {$channel >= 18.0 && $channel <= 22.0}] [format "%.2f um (about 20)" $channel]
set line [box_microns [[one_macro fakeregfile_128x64 *u_lift_l1*] getBBox]]
set against [expr {[lindex $line 0] - [lindex $page1 2]}]
result "line macros against page 1" [expr {abs($against) <= 0.05}] [format "gap %.2f um" $against]

# keep-outs
# No cell and no row lies within the 2.16 um halo of a macro.
set halo 2.1
set intruders 0
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] left bottom right top
  set left [expr {$left - $halo}]
  set bottom [expr {$bottom - $halo}]
  set right [expr {$right + $halo}]
  set top [expr {$top + $halo}]
  foreach cell $cells {
    lassign [box_microns [$cell getBBox]] cell_left cell_bottom cell_right cell_top
    if {$cell_left < $right && $cell_right > $left && $cell_bottom < $top && $cell_top > $bottom} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_left row_bottom row_right row_top
    if {$row_left < $right && $row_right > $left && $row_bottom < $top && $row_top > $bottom} {
      incr intruders
    }
  }
}
result "macro halos" [expr {$intruders == 0}] "$intruders cells or rows inside a halo"

# pins
set sides {
  {clk_core rst_core_n} north
  {s_axis_* clk_fabric rst_fabric_n} west
  {pix_* stat_error} east
  {test_*} south
}
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pins [$port getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  lassign [box_microns [[lindex $pins 0] getBBox]] left bottom right top
  set side ""
  if {$left <= $die_left + 0.001} {set side west}
  if {$right >= $die_right - 0.001} {set side east}
  if {$bottom <= $die_bottom + 0.001} {set side south}
  if {$top >= $die_top - 0.001} {set side north}
  if {$side ne $wanted} {
    lappend misplaced "$name on '$side', wanted '$wanted'"
  }
  if {$name in {clk_core rst_core_n} && ($left < [lindex $page0 2] || $right > [lindex $page1 0])} {
    lappend misplaced "$name outside the spine channel"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] == 0 ? "every port on its edge" : [join [lrange $misplaced 0 9] "; "]}]

# routing layers
# Signals stay on M2 to M7. M8 and M9 carry only the supply straps.
set tech [[ord::get_db] getTech]
set top_signal [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_name [expr {$top_signal eq "NULL" ? "unset" : [$top_signal getName]}]
result "top routing layer" [expr {$top_name eq "M7"}] "$top_name (M7)"
set high 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$port getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 9} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high
        break
      }
    }
  }
}
result "signals below M8" [expr {$high == 0}] "$high signal pins or wires on M8 or M9"

# scan chains
# Each chain is traced from test_si through the SI pins, across any repair buffers, to the
# test_mode gate in front of test_so.
proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [signal_pin $inst out]
    if {[is_buffer $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend sinks {*}[sinks_of [$out getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc port_after {net} {
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [[signal_pin $inst out] getNet] ne "NULL"} {
      set found [port_after [[signal_pin $inst out] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc port_before {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[signal_pin $driver in] getNet]
  }
  return ""
}

proc clock_of {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 7 ? "clk_core" : "clk_fabric"}]
  set problems {}
  set flops {}
  set gate_pin NULL
  set net [[$block findBTerm "test_si\[$chain\]"] getNet]
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set next NULL
    set gate_pin NULL
    foreach sink [sinks_of $net] {
      set pin [[$sink getMTerm] getName]
      if {$pin eq "SI"} {
        if {$next ne "NULL"} {
          lappend problems "fork at [$net getName]"
        }
        set next [$sink getInst]
      } elseif {[string match AND2* [[[$sink getInst] getMaster] getName]]
                && [string match test_so* [port_after [[[$sink getInst] findITerm Y] getNet]]]} {
        set gate_pin $sink
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  set mixed 0
  foreach flop $flops {
    if {[clock_of $flop] ne $wanted} {
      incr mixed
    }
  }
  if {$mixed > 0} {
    lappend problems "$mixed flops outside $wanted"
  }
  if {[llength $flops] == 0} {
    lappend problems "no flops"
  } elseif {[string match *first_stage* [[lindex $flops end] getName]]} {
    lappend problems "ends on a synchronizer first stage"
  }
  if {$gate_pin eq "NULL"} {
    lappend problems "last flop reaches no test_mode gate"
  } else {
    set gate [$gate_pin getInst]
    set enable [expr {[[$gate_pin getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[port_before [[$gate findITerm $enable] getNet]] ne "test_mode"} {
      lappend problems "gate not enabled by test_mode"
    }
    set out_port [port_after [[$gate findITerm Y] getNet]]
    if {$out_port ne "test_so\[$chain\]"} {
      lappend problems "gate drives '$out_port'"
    }
  }
  incr chained [llength $flops]
  set detail "[llength $flops] flops on $wanted"
  if {[llength $problems] > 0} {
    append detail ", [join $problems {, }]"
  }
  result "scan chain $chain" [expr {[llength $problems] == 0}] $detail
}
result "scan coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# flavours
set slvt 0
set counted 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $counted)}]
result "SLVT share" [expr {$share <= 35.0}] [format "%.1f%% of %d cells (35%% at most)" $share $counted]

puts "[expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures items"}] on $database"
exit [expr {$failures == 0 ? 0 : 1}]
