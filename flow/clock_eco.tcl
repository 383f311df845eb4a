# Clock tree corrections on the routed and extracted database, sourced by the ECO stage.
#
# The tree stage balances on placement estimates. On run B-16's extracted routing four unit gates
# sat past the specification's trunk budget of 150 ps at SS (lane 1 170.7 ps, lane 2 157.1 ps,
# lifting levels 2 and 3 163.5 ps each), the skew over every core register and macro clock pin
# was 96.7 ps against 80 ps (lifting level 3's line macro at 227.7 ps to two level-3 registers at
# 324.5 ps, hung 37 um from their leaf buffer), and seven register clock pins were over the clock
# slew limit of 60 ps at TT: u_parser.loading_lane[0], 83 um from the driver of a parser net that
# spans 121 um, and six TAP registers on a test clock net that reaches 96 um. Each rule below
# mends one of these kinds on the arrivals of the extracted routing at SS, with the same
# procedures on any database. Changed and new nets lose their wires and are routed again by the
# ECO stage, which then repairs setup and hold on the new clock arrivals.
#
# Arrivals here are the mean of the early and the late clk_core rise at a corner, as in
# scripts/clock_check.tcl. Until the stage extracts again, a net that a rule changed has no
# parasitics, so the arrivals printed after a change leave out its wire.

proc ce_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ce_clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc ce_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] \
    && [$inst findITerm CLK] ne "NULL"}]
}

# The timer's arrivals are brought up to date after each change.
proc ce_update {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc ce_arrival {name corner} {
  set vertex [lindex [[get_pins $name] vertices] end]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk_core" && [lindex $tag 4] eq "^"} {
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

proc ce_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ce_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# New clock nets take the tree's non-default rule, as every other clock net has it.
proc ce_new_clock_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach other [$block getNets] {
    if {[$other getSigType] eq "CLOCK" && [$other getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$other getNonDefaultRule]
      break
    }
  }
  return $net
}

proc ce_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A pad buffer between a pin and the net that it is on now.
proc ce_pad {name iterm x y} {
  set net [$iterm getNet]
  set between [ce_new_clock_net ${name}_in]
  $iterm disconnect
  if {[$iterm isOutputSignal]} {
    $iterm connect $between
    ce_buffer $name BUFx12f_ASAP7_75t_L $between $net $x $y
  } else {
    $iterm connect $between
    ce_buffer $name BUFx12f_ASAP7_75t_L $net $between $x $y
  }
}

# The clock buffers above a pin, nearest first, each with the arrival at its output at SS.
proc ce_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [ce_driver $net]
    if {$driver eq "NULL" || ![ce_clock_cell [$driver getInst]]} {
      break
    }
    lappend chain [list [$driver getInst] [ce_arrival [ce_pin_name $driver] slow]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# The root of a clock net: its unit's gate (a far copy and the tree builder's clone of one count
# as their unit's gate, since they share its enable) or the port.
proc ce_root {net} {
  while {$net ne "NULL"} {
    set driver [ce_driver $net]
    if {$driver eq "NULL"} {
      return port:[$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regsub {^clone_[0-9]+_} [$inst getName] {} name
      regsub {_far$} $name {} name
      return gate:$name
    }
    if {![ce_clock_cell $inst]} {
      return cell:[$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Registers and macro clock pins below a net, through clock buffers but not through gates.
proc ce_sinks_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[ce_clock_cell $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[ce_is_register $inst] || [[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Gates below a buffer's output, through clock buffers.
proc ce_gates_below {inst} {
  set gates {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set below [$iterm getInst]
      if {[string match ICG* [[$below getMaster] getName]]} {
        lappend gates $below
      } elseif {[ce_clock_cell $below]} {
        lappend pending [[$below findITerm Y] getNet]
      }
    }
  }
  return $gates
}

# Every core register and macro clock pin of clk_core, with the gates on the way.
proc ce_core_sinks {} {
  set sinks {}
  set pending [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[ce_clock_cell $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Skew and insertion over the core sinks and the latest gate clock pin, at each corner.
proc ce_report {label} {
  ce_update
  set sinks [ce_core_sinks]
  set lines {}
  foreach corner {slow fast} {
    set earliest 1e9
    set latest -1e9
    foreach iterm $sinks {
      set time [ce_arrival [ce_pin_name $iterm] $corner]
      if {$time < $earliest} {
        set earliest $time
        set early_pin [ce_pin_name $iterm]
      }
      if {$time > $latest} {
        set latest $time
        set late_pin [ce_pin_name $iterm]
      }
    }
    set trunk -1e9
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set time [ce_arrival [$inst getName]/CLK $corner]
        if {$time > $trunk} {
          set trunk $time
          set trunk_gate [$inst getName]
        }
      }
    }
    lappend lines [format "clock eco %s %s: insertion %.1f ps, skew %.1f ps (%s to %s), latest gate clock pin %.1f ps (%s)" \
      $label $corner $latest [expr {$latest - $earliest}] $early_pin $late_pin $trunk $trunk_gate]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# Rule 1: a register more than `distance` um from the buffer that drives its clock moves to the
# leaf net of the same root whose driver is nearest, when that one is within a third of the
# distance. Run B-16: two level-3 registers 37 um from their leaf (the late end of the skew),
# u_parser.loading_lane[0] 83 um from its driver.
proc ce_move_far_registers {distance} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [ce_driver $net]
    if {$driver eq "NULL" || ![ce_clock_cell [$driver getInst]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [ce_is_register [$iterm getInst]]} {
        dict lappend leaves [ce_root $net] $driver
        break
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![ce_is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [ce_driver $net]
    if {$driver eq "NULL" || ![ce_clock_cell [$driver getInst]]} {
      continue
    }
    set now [ce_distance $clock $driver]
    # only clk_core registers: the test clock's far registers are split by rule 4
    if {$now <= $distance || [catch {ce_arrival [ce_pin_name $clock] slow} before]} {
      continue
    }
    set best NULL
    set best_distance 1e9
    foreach candidate [dict get $leaves [ce_root $net]] {
      set candidate_distance [ce_distance $clock $candidate]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    if {$best eq "NULL" || $best_distance > $now / 3.0} {
      continue
    }
    $clock disconnect
    $clock connect [$best getNet]
    ce_update
    puts [format "clock eco: %s %.1f um from %s moves to %s at %.1f um (%.1f ps, now %.1f ps at SS)" \
      [ce_pin_name $clock] $now [[$driver getInst] getName] [[$best getInst] getName] $best_distance \
      $before [ce_arrival [ce_pin_name $clock] slow]]
    incr moved
  }
  return $moved
}

# Rule 2: a gate whose clock pin arrives later than `limit` at SS is fed from higher up. The buffer
# that drives the gate moves beside the driver of a net further up the chain and takes its input
# there, so that the buffers in between are skipped and the long wire hangs on this buffer's own
# output, not on a net that other branches share. In a first trial, which left the buffer in place
# and hung the wire on the shared net, the extraction read lifting levels 2 and 3 at 151.4 ps
# against 132.6 ps predicted, and lane 0, a sibling, rose from 144.8 to 151.2 ps.
# The arrival after the move is predicted from the skipped arrivals and the change of wire length
# at `wire_delay` ps per um; the first tap up the chain whose prediction is at most `target` is
# taken. Every gate below the moved buffer then gets pad buffers between its output and its
# subtree, `pad_delay` each, to give back the predicted gain, as far as its leaf (tap to deepest
# sink) stays within `leaf_limit`, so that its registers keep about their arrival. A buffer left
# without a load is removed. Run B-16: the four gates over the budget hung below delay buffers of
# the tree builder, and lifting level 1's and the VST's gates at 149.1 and 148.3 ps shared taps
# with them.
proc ce_rehang_gates {limit target wire_delay pad_delay leaf_limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] ne "NULL"} {
      lappend gates $gate
    }
  }
  set index 0
  foreach gate $gates {
    ce_update
    set clock [$gate findITerm CLK]
    set arrival [ce_arrival [ce_pin_name $clock] slow]
    if {$arrival <= $limit} {
      continue
    }
    set chain [ce_chain $clock]
    if {[llength $chain] < 3} {
      error "clock eco: [$gate getName] at [format %.1f $arrival] ps has no buffer above it to skip"
    }
    set first [lindex $chain 0 0]
    set skipped [lindex $chain 1 0]
    # wire before: from the skipped buffer to this one, and from this one to the gate
    set wire_before [expr {[ce_distance [$skipped findITerm Y] [$first findITerm A]] \
      + [ce_distance [$first findITerm Y] $clock]}]
    set chosen -1
    for {set k 2} {$k < [llength $chain]} {incr k} {
      set tap_driver [[lindex $chain $k 0] findITerm Y]
      set change [expr {[lindex $chain $k 1] - [lindex $chain 1 1] \
        + $wire_delay * ([ce_distance $tap_driver $clock] - $wire_before)}]
      if {$arrival + $change <= $target} {
        set chosen $k
        break
      }
    }
    if {$chosen < 0} {
      error "clock eco: [$gate getName] at [format %.1f $arrival] ps has no tap that brings it to $target ps"
    }
    # leaf of each gate below the buffer, before the move
    set below {}
    foreach other [ce_gates_below $first] {
      set output [ce_arrival [$other getName]/GCLK slow]
      set deepest $output
      foreach iterm [ce_sinks_below [[$other findITerm GCLK] getNet]] {
        set deepest [expr {max($deepest, [ce_arrival [ce_pin_name $iterm] slow])}]
      }
      lappend below [list $other [expr {$deepest - $output}]]
    }
    set tap_inst [lindex $chain $chosen 0]
    set tap [[$tap_inst findITerm Y] getNet]
    set old [[$first findITerm A] getNet]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $tap
    lassign [$tap_inst getLocation] x y
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    while {[llength [$old getITerms]] == 1} {
      set driver [ce_driver $old]
      if {$driver eq "NULL" || ![ce_clock_cell [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      puts "clock eco: [$inst getName] has no load left and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      set old $upstream
    }
    puts [format "clock eco: %s at %.1f ps: %s moves beside %s and takes its output, predicted %.1f ps" \
      [$gate getName] $arrival [$first getName] [$tap_inst getName] [expr {$arrival + $change}]]
    foreach entry $below {
      lassign $entry other leaf
      set pads [expr {round(-$change / $pad_delay)}]
      set room [expr {int(floor(($leaf_limit - $leaf) / $pad_delay))}]
      set pads [expr {max(0, min($pads, $room))}]
      lassign [$other getLocation] x y
      for {set p 0} {$p < $pads} {incr p} {
        ce_pad clkbuf_trunk_${index}_pad_$p [$other findITerm GCLK] $x $y
      }
      puts [format "clock eco:   %s: leaf %.1f ps before, %d pad buffers" [$other getName] $leaf $pads]
      incr index
    }
  }
  return $index
}

# Rule 3: a macro clock pin earlier than every register of clk_core gets one pad buffer ahead of
# its own leaf buffer. Run B-16: the line macros of lifting levels 3 and 2, 227.7 to 237.6 ps
# against 239.8 ps for the earliest register, were the early end of the skew.
proc ce_pad_early_macros {} {
  ce_update
  set earliest 1e9
  set macro_pins {}
  foreach iterm [ce_core_sinks] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      set earliest [expr {min($earliest, [ce_arrival [ce_pin_name $iterm] slow])}]
    }
  }
  set index 0
  foreach iterm $macro_pins {
    set arrival [ce_arrival [ce_pin_name $iterm] slow]
    if {$arrival >= $earliest} {
      continue
    }
    set driver [ce_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![ce_clock_cell [$driver getInst]]} {
      error "clock eco: [ce_pin_name $iterm] is not driven by a clock buffer"
    }
    set leaf [$driver getInst]
    lassign [$leaf getLocation] x y
    ce_pad clkbuf_macro_pad_$index [$leaf findITerm A] $x $y
    ce_update
    puts [format "clock eco: %s at %.1f ps, earliest register %.1f ps: pad ahead of %s, now %.1f ps" \
      [ce_pin_name $iterm] $arrival $earliest [$leaf getName] [ce_arrival [ce_pin_name $iterm] slow]]
    incr index
  }
  return $index
}

# Rule 4: register clock pins of any clock over `slew_limit` at SS go, net by net, onto a buffer
# of their own at their centroid, fed from their net. Run B-16: six TAP registers at 68 to 78 ps.
proc ce_split_slow_pins {slew_limit} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![ce_is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins [ce_pin_name $clock]] slew_max]
    if {$slew > $slew_limit} {
      dict lappend groups [[$clock getNet] getName] [list $clock $slew]
    }
  }
  set index 0
  dict for {name pins} $groups {
    set net [$block findNet $name]
    set sum_x 0
    set sum_y 0
    foreach pair $pins {
      lassign [[lindex $pair 0] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set output [ce_new_clock_net clkbuf_slew_${index}_out]
    foreach pair $pins {
      [lindex $pair 0] disconnect
      [lindex $pair 0] connect $output
    }
    ce_buffer clkbuf_slew_$index BUFx12f_ASAP7_75t_L $net $output [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    puts [format "clock eco: %d register clock pins of %s over %.0f ps at SS (worst %.1f ps) on clkbuf_slew_%d" \
      $count $name $slew_limit [tcl::mathfunc::max {*}[lmap pair $pins {lindex $pair 1}]] $index]
    incr index
  }
  return $index
}

# All four rules, each on the arrivals that the ones before it leave.
proc clock_eco {report_file} {
  # The tree stage marks the tree's buffers dont_touch, which forbids the edits below; the ECO
  # stage marks the tree again before its repair.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  set before [ce_report before]
  set changes [ce_move_far_registers 30.0]
  # Gates over 145 ps go to 135 ps or less, 15 ps under the trunk budget of 150 ps; leaves stay
  # 10 ps under their budget of 160 ps. A pad buffer (BUFx12f at a gate) took 15.5 to 17.6 ps at SS
  # in run B-16, and a long clock wire there about 0.2 ps per um on a BUFx16f's input (80 um from
  # clkbuf_1_0__f_clk_core to clkbuf_leaf_5_clk_core, 17 ps) and 0.5 on its output with the slew
  # it costs (the first trial's 18.8 ps on 39 um); 0.4 is taken.
  # Macros are judged before any gate moves, on extracted arrivals alone: after a move, the moved
  # nets have no parasitics until the stage extracts again, and their registers read early.
  incr changes [ce_pad_early_macros]
  incr changes [ce_rehang_gates 145.0 135.0 0.4 16.0 150.0]
  # SS reads about 7% above TT, where the clock slew limit of 60 ps applies.
  incr changes [ce_split_slow_pins 50.0]
  set after [ce_report after]
  set channel [open $report_file a]
  puts $channel "$before\n$after\nclock eco: $changes changes"
  close $channel
  return $changes
}
