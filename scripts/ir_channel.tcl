# openroad -no_init -exit scripts/ir_channel.tcl   (CHECK_DB=ODB CHANNEL_CSV=CSV CLOCK_CSV=CSV)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rdc/final.odb"}]
set channel_csv [expr {[info exists ::env(CHANNEL_CSV)] ? $::env(CHANNEL_CSV) : "build/rdc/reports/ir_channel.csv"}]
set clock_csv [expr {[info exists ::env(CLOCK_CSV)] ? $::env(CLOCK_CSV) : "build/rdc/reports/ir_clock_cells.csv"}]
if {![file readable $database]} {
  error "cannot read database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# crossbar channel
# The channel is the gap between the east edge of page 0 and the west edge of page 1, over the
# height of the bank columns.
set page0_right {}
set page1_left {}
set bottom {}
set top {}
foreach inst [$block getInsts] {
  if {![regexp {page([01])_bank[0-3]} [$inst getName] -> page] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$page == 0} {
    set page0_right [expr {$page0_right eq "" ? [$box xMax] : max($page0_right, [$box xMax])}]
  } else {
    set page1_left [expr {$page1_left eq "" ? [$box xMin] : min($page1_left, [$box xMin])}]
  }
  set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
  set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
}
if {$page0_right eq "" || $page1_left eq "" || $page1_left <= $page0_right} {
  error "no band-buffer channel between page 0 and page 1 in $database"
}
set channel [list $page0_right $bottom $page1_left $top]
puts [format "channel: x %.3f to %.3f um, y %.3f to %.3f um" \
  [expr {$page0_right / $dbu}] [expr {$page1_left / $dbu}] [expr {$bottom / $dbu}] [expr {$top / $dbu}]]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$database holds no global-route congestion, so it was saved before global routing"
}
set layers {M2 M3 M4 M5 M6 M7}
set guide_um [dict create]
set strap_shapes [dict create]
foreach name $layers {
  dict set guide_um $name 0.0
  dict set strap_shapes $name {}
}

# supply shapes in the channel
# Vias are taken apart into their metal boxes, since a via stack's landing pads on M3 and M4
# block those layers although no strap runs there.
lassign $channel x0 y0 x1 y1
set via_boxes [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {[dict exists $strap_shapes $name]} {
          dict lappend strap_shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set via_name [$via getName]
      if {![dict exists $via_boxes $via_name]} {
        set parts {}
        foreach part [$via getBoxes] {
          if {[[$part getTechLayer] getType] eq "ROUTING"} {
            lappend parts [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
        dict set via_boxes $via_name $parts
      }
      lassign [$box getViaXY] via_x via_y
      foreach part [dict get $via_boxes $via_name] {
        lassign $part name left lower right upper
        if {[dict exists $strap_shapes $name]} {
          dict lappend strap_shapes $name [list [expr {$via_x + $left}] [expr {$via_y + $lower}] \
            [expr {$via_x + $right}] [expr {$via_y + $upper}]]
        }
      }
    }
  }
}

# signal guides in the channel
# Each guide is one track of its layer over its length in the layer's direction.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![dict exists $guide_um $name]} {
      continue
    }
    set box [$guide getBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      if {$centre_y < $y0 || $centre_y > $y1} {
        continue
      }
      set length [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    } else {
      if {$centre_x < $x0 || $centre_x > $x1} {
        continue
      }
      set length [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    }
    if {$length > 0} {
      dict set guide_um $name [expr {[dict get $guide_um $name] + $length / $dbu}]
    }
  }
}

# track use per layer
# A track counts as taken by the supply wherever a signal wire of minimum width on it would come
# closer than the layer's minimum spacing to a supply shape.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set out [open $channel_csv w]
puts $out "layer,direction,x0,y0,x1,y1,tracks,track_um,strap_um,guide_um,gcells,capacity,usage,overflow_gcells"
foreach name $layers {
  set layer [$tech findLayer $name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [$block findTrackGrid $layer]
  if {$horizontal} {
    set positions [$tracks getGridY]
    set low $y0
    set high $y1
    set along_low $x0
    set along_high $x1
  } else {
    set positions [$tracks getGridX]
    set low $x0
    set high $x1
    set along_low $y0
    set along_high $y1
  }
  set inside {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} {
      lappend inside $position
    }
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked [dict create]
  foreach shape [dict get $strap_shapes $name] {
    lassign $shape left lower right upper
    if {$horizontal} {
      set across [list [expr {$lower - $reach}] [expr {$upper + $reach}]]
      set along [list [expr {max($left - [$layer getSpacing], $along_low)}] [expr {min($right + [$layer getSpacing], $along_high)}]]
    } else {
      set across [list [expr {$left - $reach}] [expr {$right + $reach}]]
      set along [list [expr {max($lower - [$layer getSpacing], $along_low)}] [expr {min($upper + [$layer getSpacing], $along_high)}]]
    }
    if {[lindex $along 0] >= [lindex $along 1]} {
      continue
    }
    foreach position $inside {
      if {$position > [lindex $across 0] && $position < [lindex $across 1]} {
        dict lappend blocked $position $along
      }
    }
  }
  set strap_length 0.0
  dict for {position intervals} $blocked {
    set end -1
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval start stop
      if {$start > $end} {
        set strap_length [expr {$strap_length + $stop - $start}]
        set end $stop
      } elseif {$stop > $end} {
        set strap_length [expr {$strap_length + $stop - $end}]
        set end $stop
      }
    }
  }

  set capacity 0
  set usage 0
  set gcells 0
  set overflow 0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set centre_x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
    if {$centre_x < $x0 || $centre_x > $x1} {
      continue
    }
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set centre_y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
      if {$centre_y < $y0 || $centre_y > $y1} {
        continue
      }
      set cell_capacity [$grid getCapacity $layer $i $j]
      set cell_usage [$grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      incr gcells
      if {$cell_usage > $cell_capacity} {
        incr overflow
      }
    }
  }
  if {$gcells == 0} {
    error "no global-route cells inside the channel in $database"
  }

  set track_um [expr {[llength $inside] * ($along_high - $along_low) / $dbu}]
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%d,%.1f,%.1f,%.1f,%d,%.0f,%.0f,%d" $name \
    [expr {$horizontal ? "horizontal" : "vertical"}] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
    [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [llength $inside] $track_um [expr {$strap_length / $dbu}] \
    [dict get $guide_um $name] $gcells $capacity $usage $overflow]
  puts [format "%s: %d tracks, supply %.1f%%, signal guides %.1f%%, global-route use %.1f%% of capacity" \
    $name [llength $inside] [expr {100.0 * $strap_length / $dbu / $track_um}] \
    [expr {100.0 * [dict get $guide_um $name] / $track_um}] [expr {100.0 * $usage / $capacity}]]
}
close $out

# clock tree cells
# The core tree is followed from clk_core through buffers, inverters and clock gates. The clock
# muxes and the fabric and test trees are left out.
set clock_net [[$block findBTerm clk_core] getNet]
set seen [dict create]
set queue [list $clock_net]
set out [open $clock_csv w]
puts $out "name,master,kind,x,y"
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || [dict exists $seen $inst]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set kind [expr {[regexp {INV} $master] ? "inverter" : "buffer"}]
    } elseif {[regexp {^ICG} $master]} {
      set kind gate
    } else {
      continue
    }
    dict set seen $inst 1
    set box [$inst getBBox]
    puts $out [format "%s,%s,%s,%.3f,%.3f" [$inst getName] $master $kind \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
close $out
puts "clock cells: [dict size $seen] on clk_core, $clock_csv; channel: $channel_csv"
