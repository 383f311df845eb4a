set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# lane members
# The flat netlist keeps the names of registers (lane_gen[k].u_lane...) but not of gates. A gate
# belongs to lane k when every register, macro and port that it drives, directly or through
# other gates, is one of lane k's. Gates that also drive the crossbar, another lane or any other
# unit stay free, so the arbitration between lanes is placed by its connections.
set owner [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    if {[regexp {^lane_gen\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
      dict set owner $inst $lane
    } else {
      dict set owner $inst other
    }
  }
}

proc cone_owner {inst} {
  global owner
  if {[dict exists $owner $inst]} {
    return [dict get $owner $inst]
  }
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set sinks {}
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks other
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend sinks [cone_owner [$pin getInst]]
      }
    }
    foreach sink $sinks {
      if {$found eq ""} {
        set found $sink
      } elseif {$sink ne "" && $sink ne $found} {
        set found shared
      }
    }
  }
  dict set owner $inst $found
  return $found
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set members [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  set lane [cone_owner $inst]
  if {[string is integer -strict $lane]} {
    dict lappend members $lane $inst
  }
}
set lanes [lsort -integer [dict keys $members]]
set lane_area [dict create]
foreach lane $lanes {
  set area 0.0
  foreach inst [dict get $members $lane] {
    set area [expr {$area + [cell_area $inst]}]
  }
  dict set lane_area $lane $area
}

# rows
set rows {}
set row_total 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  lappend rows $rect
  lassign $rect x0 y0 x1 y1
  set row_total [expr {$row_total + ($x1 - $x0) * ($y1 - $y0)}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc row_area {box} {
  global rows
  lassign $box x0 y0 x1 y1
  set total 0.0
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    set width [expr {min($x1, $row_x1) - max($x0, $row_x0)}]
    set height [expr {min($y1, $row_y1) - max($y0, $row_y0)}]
    if {$width > 0 && $height > 0} {
      set total [expr {$total + $width * $height}]
    }
  }
  return $total
}

# The smallest box of a family (shape, a command that takes a size) that holds the rows asked
# for. Row area grows with the size, so a bisection finds it.
proc fit {need shape limit} {
  set low 0.0
  set high $limit
  if {[row_area [{*}$shape $high]] < $need} {
    error "no box of [list $shape] up to $limit um holds $need um2 of rows"
  }
  while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2.0}]
    if {[row_area [{*}$shape $middle]] < $need} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [{*}$shape $high]
}

proc on_sites {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

proc on_rows {y} {
  global core_bottom row_height
  return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}

# density
# Each lane gets the density of the block as a whole (cell area over row area). Global
# placement holds the lanes and everything outside them to one target density, so a sparser
# lane would push the cells outside the regions over that target (GPL-0302), and a denser one
# would not fit its own.
set density [expr {$cell_area / $row_total}]

# spine
# The lane boxes stop at the banks' halos, since global placement takes a whole region to be
# rows and would put lane cells into a halo.
set spine_left $core_right
set spine_bottom $core_top
foreach bank [find_macros fakeram7_128x64 *] {
  set box [$bank getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach blockage [$block getBlockages] {
    set halo [$blockage getBBox]
    if {[$halo xMin] <= $x && $x <= [$halo xMax] && [$halo yMin] <= $y && $y <= [$halo yMax]} {
      set box $halo
    }
  }
  set spine_left [expr {min($spine_left, [$box xMin] / double($dbu))}]
  set spine_bottom [expr {min($spine_bottom, [$box yMin] / double($dbu))}]
}
set page0_right $core_left
foreach bank [find_macros fakeram7_128x64 *page0_bank*] {
  set page0_right [expr {max($page0_right, [[$bank getBBox] xMax] / double($dbu))}]
}
set page1_left $core_right
foreach bank [find_macros fakeram7_128x64 *page1_bank*] {
  set page1_left [expr {min($page1_left, [[$bank getBBox] xMin] / double($dbu))}]
}
set channel_centre [expr {($page0_right + $page1_left) / 2.0}]
set spine_left [on_sites $spine_left]
set spine_bottom [on_rows $spine_bottom]

# boxes
# The last lane sits under the spine, at the channel's south end, and starts at page 0's halo
# when it is too wide to be centred on the channel. The others are stacked north to south in
# one column against page 0's pin-free side, as wide as their rows over the full core height
# need. Their outputs cross page 0 into the channel.
set column_lanes [lrange $lanes 0 end-1]
set spine_lane [lindex $lanes end]
set need [dict create]
foreach lane $lanes {
  dict set need $lane [expr {[dict get $lane_area $lane] / $density}]
}

set column_need 0.0
foreach lane $column_lanes {
  set column_need [expr {$column_need + [dict get $need $lane]}]
}
set column [fit $column_need [list apply {{right bottom top size} {
  list [on_sites [expr {$right - $size}]] $bottom $right $top
}} $spine_left $core_bottom $core_top] [expr {$spine_left - $core_left}]]
lassign $column column_left

set boxes [dict create]
set top $core_top
foreach lane $column_lanes {
  if {$lane == [lindex $column_lanes end]} {
    set box [list $column_left $core_bottom $spine_left $top]
  } else {
    set box [fit [dict get $need $lane] [list apply {{left right top size} {
      list $left [on_rows [expr {$top - $size}]] $right $top
    }} $column_left $spine_left $top] [expr {$top - $core_bottom}]]
  }
  dict set boxes $lane $box
  set top [lindex $box 1]
}

dict set boxes $spine_lane [fit [dict get $need $spine_lane] [list apply {{centre left right bottom top size} {
  set x0 [on_sites [expr {max($left, $centre - $size / 2.0)}]]
  list $x0 $bottom [on_sites [expr {min($right, $x0 + $size)}]] $top
}} $channel_centre $spine_left $core_right $core_bottom $spine_bottom] [expr {$core_right - $spine_left}]]

# regions
# The type is a guide. OpenROAD's global placer fences every region whatever its type, and
# keeps all other cells out of it, so the regions must be removed once global placement is
# done: detailed placement fences them as well, and would push every repair and clock buffer,
# which joins no group, out of the lanes.
puts [format "lane regions at %.1f%% density (cell area %.0f um2 over %.0f um2 of rows)" \
  [expr {100 * $density}] $cell_area $row_total]
puts [format "%-6s %6s %9s %33s %9s %8s" region cells cells_um2 box_um rows_um2 density]
set lane_rows 0.0
set lanes_area 0.0
foreach lane $lanes {
  set box [dict get $boxes $lane]
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }

  set rows_inside [row_area $box]
  set lane_rows [expr {$lane_rows + $rows_inside}]
  set lanes_area [expr {$lanes_area + [dict get $lane_area $lane]}]
  puts [format "%-6s %6d %9.0f %33s %9.0f %7.1f%%" lane$lane [llength [dict get $members $lane]] \
    [dict get $lane_area $lane] [join [lmap value $box {format %.3f $value}] " "] $rows_inside \
    [expr {100 * [dict get $lane_area $lane] / $rows_inside}]]
}
puts [format "%-6s %6s %9.0f %33s %9.0f %7.1f%%" rest "" [expr {$cell_area - $lanes_area}] "" \
  [expr {$row_total - $lane_rows}] [expr {100 * ($cell_area - $lanes_area) / ($row_total - $lane_rows)}]]

# halo blockages
# The global placer subtracts every placement blockage in the core from each region's free
# area. The macro halos, with the macros inside them, cover more than a lane region, so each
# region got a negative target density (GPL-0302) and its cells stayed unspread. The halos are
# lifted for global placement and must be put back after it. Their rows are cut already, so no
# cell can enter them meanwhile.
set halo_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halo_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
