# openroad -no_init -exit scripts/unit_map.tcl   (CHECK_DB=ODB UNIT_CSV=CSV)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rdc/final.odb"}]
set output [expr {[info exists ::env(UNIT_CSV)] ? $::env(UNIT_CSV) : "build/rdc/reports/unit_map.csv"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc unit_of {name} {
  if {[regexp {^spare_} $name]} {
    return "spare"
  }
  if {[regexp {^eco_} $name]} {
    return "eco"
  }
  if {[regexp {^lane_gen\\?\[(\d+)\\?\]} $name -> lane]} {
    return "lane$lane"
  }
  if {[regexp {^u_(lift_l[123]|[a-z0-9]+)} $name -> unit]} {
    return $unit
  }
  return ""
}

# named cells
# Synthesis keeps the names of registers and macros only, so every other cell takes the unit
# that most of its neighbours on signal nets belong to, in rounds outward from the registers.
set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set name [unit_of [$inst getName]]
  if {$name ne ""} {
    dict set unit $inst $name
  } else {
    lappend pending $inst
  }
}

for {set round 0} {$round < 12 && [llength $pending] > 0} {incr round} {
  set found [dict create]
  set left {}
  foreach inst $pending {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > 40} {
        continue
      }
      foreach other $terms {
        set neighbour [$other getInst]
        if {[dict exists $unit $neighbour] && [dict get $unit $neighbour] ni {eco spare}} {
          dict incr votes [dict get $unit $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found $inst $best
  }
  set unit [dict merge $unit $found]
  set pending $left
}

set channel [open $output w]
puts $channel "unit,name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set coordinates [format "%.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  if {[[$inst getMaster] isBlock]} {
    puts $channel "macro,[$inst getName],$coordinates"
  } elseif {[dict exists $unit $inst] && [dict get $unit $inst] eq "spare"} {
    # a spare whose first input is off its tie net is used
    set kind spare
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *_low [[$iterm getNet] getName]]} {
        set kind spare_used
      }
      if {[$iterm isInputSignal]} {
        break
      }
    }
    puts $channel "$kind,,$coordinates"
  } elseif {[dict exists $unit $inst]} {
    puts $channel "[dict get $unit $inst],,$coordinates"
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    puts $channel "other,,$coordinates"
  }
}
set die [$block getDieArea]
puts $channel [format "die,,0,0,%.3f,%.3f" [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
close $channel
puts "unit map: $output, [llength $pending] cells without a unit"
