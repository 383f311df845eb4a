source flow/corners.tcl

read_db build/rdc/4_place.odb
read_constraints
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# Detailed placement keeps one site free on each side of every cell. At 64% fill of the rows
# outside the macros, abutting cells left the router's pin access on M2 short: the first
# detailed route (run B-2) began with 27,024 violations, 8,220 of them M2 end-of-line keep-outs.
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports build/rdc/reports
file mkdir $reports

proc clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The sinks that a clock net reaches through buffers, as instances.
proc sinks_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_cell $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# distant registers on a gate of their own
# Most of u_config's 926 registers sit east of the spine (x 135 to 170 um), and 28 sit at the west
# edge (x 2 to 11 um). In run B-7 the tree reached those from its east branches over two nets of
# about 160 um each, and their leaf (clknet_leaf_44_u_config.gated_clk, 10 registers) was the late
# end of the skew at sign-off's extraction: 318.6 ps at SS, 26 ps after the next leaf, and a
# tap-to-leaf delay of 175.4 ps against the specification's 160 ps. The global-route estimate had
# put the same leaf in the middle of the gate's range. A gate's registers that lie more than
# 100 um from the median of its registers therefore get a copy of the gate, with the same enable
# and test pins, placed at their centroid; the tree then reaches them through a subtree of their own.
# On run B-7's placement that copies five gates: u_config's (28 of 926 registers), u_parser's
# (27 of 314), u_lift_l3's (28 of 764), u_lift_l1's (12 of 989) and lane 3's (6 of 1,610).
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set members [sinks_below $gated]
  set xs {}
  set ys {}
  foreach member $members {
    lassign [$member getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [median $xs]
  set center_y [median $ys]
  set far {}
  foreach member $members {
    lassign [$member getLocation] x y
    if {abs($x - $center_x) + abs($y - $center_y) > 100 * $dbu} {
      lappend far $member
    }
  }
  if {[llength $far] < 4 || [llength $far] > [llength $members] / 4} {
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
  set copy_net [odb::dbNet_create $block "[$gated getName]_far"]
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$copy findITerm GCLK] connect $copy_net
  foreach member $far {
    set pin [$member findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $gated} {
      error "[$member getName] is not clocked directly by [$inst getName]"
    }
    $pin disconnect
    $pin connect $copy_net
  }
  $copy setLocation [expr {round($center_x)}] [expr {round($center_y)}]
  $copy setPlacementStatus PLACED
  puts [format "%s: %d of %d registers lie over 100 um from the median (%.1f, %.1f um) and go to %s" \
    [$inst getName] [llength $far] [llength $members] [expr {$center_x / $dbu}] \
    [expr {$center_y / $dbu}] [$copy getName]]
}

# clock gates at their registers
# The registers of each unit are spread over much of the core, so each gate is moved to the
# centroid of its own registers. Its subtree then reaches every register by the shortest route.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set members [sinks_below [[$inst findITerm GCLK] getNet]]
  foreach member $members {
    lassign [$member getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
detailed_placement

# macro clock pins off the tree
# The tree builder would give the twelve macros a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off clk_core here and put back on the register tree below.
# So is the core input of the FIFO's write clock mux. Synthesis flattens the mux into plain gates
# that keep no name of it, so it is found as the one logic gate on clk_core. Left on the net, it
# was padded with 17 delay buffers in run B-3 and clocked the FIFO's write port 400 ps after the
# BIST registers in memory BIST.
set core_clock [[$block findBTerm clk_core] getNet]
set macro_pins {}
set mux_pins {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[$iterm isInputSignal] && ![$master isSequential] && ![clock_cell $inst] \
            && ![string match ICG* [$master getName]]} {
    lappend mux_pins $iterm
  }
}
if {[llength $mux_pins] != 1} {
  error "expected one clock mux input on clk_core, found [llength $mux_pins]"
}
foreach iterm [concat $macro_pins $mux_pins] {
  $iterm disconnect
}

# tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr full -dont_use_dummy_load -repair_clock_nets

# root at the pin
# The port's driver would otherwise carry the wire from the north edge to the middle of the core,
# so the cells on the port net are moved next to the pin.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [$pin_box xMin]
foreach iterm [$core_clock getITerms] {
  set root [$iterm getInst]
  set root_x [expr {$root_x - [[$root getMaster] getWidth]}]
  $root setLocation $root_x [expr {[$core yMax] - [[$root getMaster] getHeight]}]
}

# macro clock pins back on the register tree
# Each macro clock pin gets a buffer beside it (25 fF). In run B-4 the spine's eleven macros hung
# on one root buffer fed at a single macro's arrival, and they spread from 266 ps (the FIFO's read
# clock) to 365 ps (lifting level 1's line macro) at the slow corner in the global-route estimate,
# the early and the late end of the tree's 105.5 ps skew. Each leaf buffer is therefore balanced
# on its own below: first fed from the registers' root net, then moved to the tap of a nearby
# ungated register's branch that brings its own macro pin to the registers' mean arrival.
set registers_root [$block findInst clkbuf_0_clk_core_regs]
if {$registers_root eq "NULL"} {
  error "no root buffer for the ungated registers"
}
set feed [[$registers_root findITerm A] getNet]

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set macro_leaves {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set name [string map {. _ \\ {} [ {} ] {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set x [expr {$pin_x + $side * 2.5 * $dbu}]
  set net [clock_buffer BUFx16f_ASAP7_75t_L clkbuf_macro_$name $feed $x $pin_y]
  $iterm connect $net
  lappend macro_leaves [list clkbuf_macro_$name $iterm]
}
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it stands. From here on
# flow.sdc also leaves test_mbist free, and the BIST paths through the write clock mux are timed.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The mean clk_core arrival at the slow corner of a pin, in ps.
proc clock_arrival {name} {
  sta::worst_slack_cmd max
  set vertices [[get_pins $name] vertices]
  set vertex [lindex $vertices end]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq "slow" && [lindex $tag 3] eq "clk_core" && [lindex $tag 4] eq "^"} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no clk_core arrival at $name"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The buffer outputs above a clock pin, from its leaf up to the first buffer below the port.
proc taps_above {iterm} {
  set taps {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![clock_cell [$driver getInst]]} {
      break
    }
    lappend taps [list $net [clock_arrival [pin_name $driver]]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $taps
}

# Hangs pins on a new buffer, fed from the tap above the reference pin that brings the measured
# pin nearest the target arrival. The buffer's own delay and wire are measured, not guessed, so
# the tap is chosen again until it stays the same. With a ceiling, only taps that bring the
# measured pin to the ceiling or below are taken, while there is one.
proc hang_balanced {name pins reference measure target {ceiling 1e9}} {
  set taps [taps_above $reference]
  set count [llength $pins]
  set offset 25.0
  set chosen -1
  for {set round 0} {$round < 4} {incr round} {
    set best -1
    set best_error 1e9
    set below 0
    foreach tap $taps {
      if {[lindex $tap 1] + $offset <= $ceiling} {
        set below 1
      }
    }
    for {set index 0} {$index < [llength $taps]} {incr index} {
      set predicted [expr {[lindex $taps $index 1] + $offset}]
      if {$below && $predicted > $ceiling} {
        continue
      }
      set error [expr {abs($predicted - $target)}]
      if {$error < $best_error} {
        set best $index
        set best_error $error
      }
    }
    if {$best == $chosen} {
      break
    }
    set chosen $best
    set feed [lindex $taps $chosen 0]
    # The buffer stands beside the tap's driver and carries the long wire itself. Placed at its
    # pins in run B-6, nine macro feeds hung 95.7 fF of wire on one register-tree net and slowed
    # every register below it.
    foreach pin [$feed getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [$pin getAvgXY] found driver_x driver_y
      }
    }
    if {$round == 0} {
      foreach iterm $pins {
        $iterm disconnect
      }
      set net [clock_buffer BUFx16f_ASAP7_75t_L $name $feed $driver_x $driver_y]
      foreach iterm $pins {
        $iterm connect $net
      }
      set buffer [[ord::get_db_block] findInst $name]
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      $buffer setLocation [expr {round($driver_x)}] [expr {round($driver_y)}]
    }
    estimate_parasitics -placement
    set arrival [clock_arrival $measure]
    set offset [expr {$arrival - [lindex $taps $chosen 1]}]
  }
  puts [format "%s: %d pins from %s, %.1f ps against %.1f ps at the slow corner" $name $count \
    [[lindex $taps $chosen 0] getName] $arrival $target]
}

# register tree delay trim
# The tree builder pads the ungated register tree with a chain of delay buffers to meet the clock
# gates' subtrees, and the macro leaves hung on its taps above load it further. In run B-5 its
# 600 registers then arrived 34 ps after the gated registers at the tree stage (317 against
# 283 ps at SS) and were the late end of the skew at global routing. Delay buffers are taken out
# of the chain, nearest the registers first, while the ungated mean stays more than 60% of a
# buffer's delay above the gated mean.
proc register_means {} {
  set ungated {}
  set gated {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [set clock [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[string match clknet_*_clk_core_regs* [$net getName]]} {
      lappend ungated [clock_arrival [pin_name $clock]]
    } elseif {[string match *gated_clk* [$net getName]]} {
      lappend gated [clock_arrival [pin_name $clock]]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] \
    [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

set registers_top [$block findInst clkbuf_regs_0_clk_core]
if {$registers_top eq "NULL"} {
  error "no top buffer for the ungated registers"
}
while {1} {
  lassign [register_means] ungated_mean gated_mean
  set input [[$registers_top findITerm A] getNet]
  set delay_buffer NULL
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set delay_buffer [$iterm getInst]
    }
  }
  if {$delay_buffer eq "NULL" || [llength [$input getITerms]] != 2} {
    puts [format "register tree: ungated mean %.1f ps, gated mean %.1f ps, no delay buffer left" $ungated_mean $gated_mean]
    break
  }
  set upstream [[$delay_buffer findITerm A] getNet]
  set step [expr {[clock_arrival [pin_name [$delay_buffer findITerm Y]]] - [clock_arrival [pin_name [$delay_buffer findITerm A]]]}]
  if {$ungated_mean - $gated_mean <= 0.6 * $step} {
    puts [format "register tree: ungated mean %.1f ps, gated mean %.1f ps" $ungated_mean $gated_mean]
    break
  }
  puts [format "register tree: ungated mean %.1f ps, gated mean %.1f ps, %s (%.1f ps) taken out" \
    $ungated_mean $gated_mean [$delay_buffer getName] $step]
  [$registers_top findITerm A] disconnect
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $input
  [$registers_top findITerm A] connect $upstream
  estimate_parasitics -placement
}

# FIFO write clock in memory BIST
# In memory BIST the BIST registers launch into the FIFO's write port, which the clock mux clocks
# from clk_core. Its core input is fed from the ungated register tree above the BIST registers, at
# the tap that brings the write clock pin to their mean arrival, so that neither hold nor setup
# there sees the mux's own delay as skew. The mux gates are moved beside the pin and sized up, to
# keep the write clock's slew off the long wire that an AO21x1 drove in run B-3.
set mux_input [lindex $mux_pins 0]
set mux_gates {}
set write_clock NULL
set inst [$mux_input getInst]
while {$write_clock eq "NULL"} {
  lappend mux_gates $inst
  set output [$inst findITerm Y]
  set next NULL
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set write_clock $iterm
      } else {
        set next [$iterm getInst]
      }
    }
  }
  if {$write_clock eq "NULL" && $next eq "NULL"} {
    error "the clock mux reaches no macro clock pin"
  }
  set inst $next
}
lassign [$write_clock getAvgXY] found pin_x pin_y
set box [[$write_clock getInst] getBBox]
set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
foreach gate $mux_gates {
  set function [regsub {x[0-9p]+_ASAP7_75t_L$} [[$gate getMaster] getName] {}]
  set strongest [$gate getMaster]
  set drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp "^${function}x(\\d+)_ASAP7_75t_L\$" [$master getName] -> size] && $size > $drive} {
        set strongest $master
        set drive $size
      }
    }
  }
  $gate swapMaster $strongest
  $gate setLocation [expr {round($pin_x + $side * 2.5 * $dbu)}] [expr {round($pin_y)}]
}

set bist_clocks {}
set bist_reference NULL
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set bist_reference [$inst findITerm CLK]
    lappend bist_clocks [clock_arrival [pin_name $bist_reference]]
  }
}
set bist_mean [expr {[tcl::mathop::+ {*}$bist_clocks] / [llength $bist_clocks]}]
hang_balanced clkbuf_fifo_write [list $mux_input] $bist_reference [pin_name $write_clock] $bist_mean

# macro leaves at the registers' mean
# Each macro's leaf buffer is fed from the tap of the ungated register tree, near its macro, that
# brings the macro's clock pin to the registers' mean arrival.
proc ungated_register_near {x y} {
  set best NULL
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [set clock [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {$net eq "NULL" || ![string match clknet_*_clk_core_regs* [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no ungated register near ($x, $y)"
  }
  return $best
}

set register_mean [mean_clock_arrival clk_core slow]
foreach leaf $macro_leaves {
  lassign $leaf name macro_pin
  set buffer [$block findInst $name]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  hang_balanced ${name}_feed [list [$buffer findITerm A]] [ungated_register_near $pin_x $pin_y] \
    [pin_name $macro_pin] $register_mean
}
detailed_placement

# copied gates at their unit's tap
# The tree builder balances a copied gate's short subtree by hanging the gate deep in the trunk:
# on run B-7's placement the five copies sat 202 to 221 ps down the trunk at SS (tree estimate),
# against the specification's trunk budget of 150 ps, with leaves of 40 to 59 ps. Each copy is
# therefore fed from the tap above it that brings its clock pin to its unit's gate, and the delay
# goes into its leaf instead: clock buffers beside the copy, between its output and its registers,
# until their mean arrival reaches the registers' mean. The buffers that fed it before are removed.
# Taps are steps of 20 to 40 ps: in run B-8 the tap nearest u_parser's gate (150.0 ps) brought its
# copy to 164.5 ps on the tree estimate and 156.1 ps extracted on the final database, over the
# trunk budget. The copy's clock pin is therefore held to the budget on the tree estimate, which
# read 7 to 15 ps above extraction on all five copies in run B-8 (149.9 against 142.8 ps on
# u_config's copy), and the leaf takes the rest.
set trunk_ceiling 150.0
proc unload_chain {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![clock_cell $inst]} {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc branch_mean {gate} {
  set arrivals {}
  foreach member [sinks_below [[$gate findITerm GCLK] getNet]] {
    set member_clock [$member findITerm CLK]
    if {$member_clock ne "NULL"} {
      lappend arrivals [clock_arrival [pin_name $member_clock]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The copies are listed before any is rehung, because unload_chain destroys buffers that a list
# of every instance taken up front would still hold. The tree builder may clone a copy under a
# name with a prefix of its own, and a clone is balanced against the same unit gate.
set copies {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *_far [$inst getName]]} {
    lappend copies $inst
  } else {
    lappend gates $inst
  }
}

set register_mean [mean_clock_arrival clk_core slow]
set index 0
foreach copy $copies {
  set original NULL
  foreach gate $gates {
    set suffix "[$gate getName]_far"
    if {[string range [$copy getName] end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      set original $gate
    }
  }
  if {$original eq "NULL"} {
    error "no unit gate found for the copy [$copy getName]"
  }
  set copy_clock [$copy findITerm CLK]
  set old_feed [$copy_clock getNet]
  set unit_tap [clock_arrival [pin_name [$original findITerm CLK]]]
  set before [clock_arrival [pin_name $copy_clock]]
  hang_balanced clkbuf_far_$index [list $copy_clock] $copy_clock [pin_name $copy_clock] \
    $unit_tap $trunk_ceiling
  unload_chain $old_feed
  estimate_parasitics -placement
  puts [format "%s: clock pin %.1f ps down the trunk, now %.1f ps (its unit's gate %.1f ps)" \
    [$copy getName] $before [clock_arrival [pin_name $copy_clock]] $unit_tap]
  lassign [$copy getLocation] copy_x copy_y
  set padding 0
  while {[set mean [branch_mean $copy]] < $register_mean - 8.0 && $padding < 8} {
    set gated_output [$copy findITerm GCLK]
    set output [$gated_output getNet]
    set name clkbuf_far_${index}_pad_$padding
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_in]
    $net setSigType CLOCK
    $gated_output disconnect
    $gated_output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $copy_x $copy_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr padding
  }
  puts [format "%s: %d leaf buffers, registers' mean %.1f ps against %.1f ps" [$copy getName] \
    $padding [branch_mean $copy] $register_mean]
  incr index
}
detailed_placement

# late gated branches
# In run B-4 the lifting engines' gated branches were the late end of the registers, 302 to 363 ps
# at the slow corner against 281 to 328 ps for the ungated registers (global-route estimate): their
# gates sit east of the spine, at the end of trunks of about 189 ps. A gate whose registers arrive
# more than 15 ps after the registers' mean is hung on a buffer of its own, fed from the tap above
# it that brings the register nearest its branch's mean arrival to the registers' mean.
set register_mean [mean_clock_arrival clk_core slow]
set index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_clock [$gate findITerm CLK]
  set gated [[$gate findITerm GCLK] getNet]
  if {[$gate_clock getNet] eq "NULL" || $gated eq "NULL"} {
    continue
  }
  set arrivals {}
  foreach member [sinks_below $gated] {
    set member_clock [$member findITerm CLK]
    if {$member_clock eq "NULL"} {
      continue
    }
    if {[catch {clock_arrival [pin_name $member_clock]} arrival]} {
      # a gate of another clock
      set arrivals {}
      break
    }
    lappend arrivals [list $member_clock $arrival]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set branch_mean 0.0
  foreach pair $arrivals {
    set branch_mean [expr {$branch_mean + [lindex $pair 1]}]
  }
  set branch_mean [expr {$branch_mean / [llength $arrivals]}]
  if {$branch_mean - $register_mean <= 15.0} {
    continue
  }
  set measure [lindex [lsort -real -index 1 [lmap pair $arrivals {
    list [lindex $pair 0] [expr {abs([lindex $pair 1] - $branch_mean)}]
  }]] 0 0]
  puts [format "%s: branch mean %.1f ps against %.1f ps" [$gate getName] $branch_mean $register_mean]
  # A gate with no buffer above it has no tap to move to and stays where the tree put it.
  if {[catch {hang_balanced clkbuf_gate_$index [list $gate_clock] $gate_clock [pin_name $measure] $register_mean} message]} {
    puts "[$gate getName] not moved: $message"
  }
  incr index
}
detailed_placement

# port registers
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival. The tree
# builder puts registers beside a port pin at the end of a long leaf (u_core_reset_sync, 50.2 ps
# late in run B-3), so each port register more than 20 ps off the mean goes with the others of its
# leaf onto a buffer of their own, fed at the tap that brings them to the mean.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}]
}

# The registers that a port reaches, or that reach it, through logic alone.
proc port_registers {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set output [expr {[$term getIoType] eq "OUTPUT"}]
  set found {}
  set visited [dict create]
  set pending [list [$term getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $visited [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set visited [$inst getName] 1
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {($output ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL" && ![[$next getNet] isSpecial]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $found
}

set mean [mean_clock_arrival clk_core slow]
set port_cells {}
foreach port {pix_ready rst_core_n pix_valid pix_frame_start pix_stripe_end stat_error} {
  lappend port_cells {*}[port_registers $port]
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend port_cells {*}[port_registers "pix_data\[$bit\]"]
}
set off_mean [dict create]
foreach inst [lsort -unique $port_cells] {
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} {
    continue
  }
  if {abs([clock_arrival [pin_name $clock]] - $mean) > 20.0} {
    dict lappend off_mean [[$clock getNet] getName] $clock
  }
}
set index 0
dict for {leaf pins} $off_mean {
  hang_balanced clkbuf_port_$index $pins [lindex $pins 0] [pin_name [lindex $pins 0]] $mean
  incr index
}
detailed_placement

# Supply pins are tied before the tree's cells get dont_touch, because global_connect skips
# dont_touch instances (ODB-0383): run B-4's three hand-placed balancing buffers went to sign-off
# with their VDD and VSS pins on no net.
global_connect

# clock cells out of repair
# Repair after the tree swapped six clock buffers to SLVT in run B-3, where clock buffers are LVT.
# Every buffer and inverter of the clock trees is marked dont_touch in the database, so global
# routing and ECO repair leave them alone too. The gates and the mux gates are not marked,
# because repair_design stops with RSZ-3006 when a net that it buffers has a dont_touch load. The
# gates are kept by the dont_use list.
# The tree builder's own wire repair (-repair_clock_nets) may pick SLVT buffers, so those are
# swapped back to LVT here.
set clock_cells 0
set swapped 0
set visited [dict create]
foreach port {clk_core clk_fabric test_tck} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $visited [$inst getName]]} {
        continue
      }
      if {[clock_cell $inst] || [string match ICG* [$master getName]] || $inst in $mux_gates} {
        dict set visited [$inst getName] 1
        if {[clock_cell $inst]} {
          if {[regexp {^(.*)_SL$} [$master getName] -> base]} {
            $inst swapMaster [[ord::get_db] findMaster ${base}_L]
            incr swapped
          }
          $inst setDoNotTouch 1
          incr clock_cells
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
puts "clock buffers and inverters kept out of repair: $clock_cells, $swapped swapped from SLVT to LVT"
report_cts -out_file $reports/5_cts_tree.txt

# repair on the built tree
estimate_parasitics -placement
report_corners tree $reports/timing.txt

# Margins from the correlation of run B-3's estimates with its extraction: on near-critical
# endpoints the placement estimate read setup 31 ps better than extraction (median, 75 ps at
# the 95th percentile) and hold within 5.5 ps at the 95th percentile.
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts $reports/timing.txt
write_db build/rdc/5_cts.odb
