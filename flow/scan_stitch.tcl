source flow/libraries.tcl

read_db build/rdc/4_2_global.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The clock gate, or the clock port for an ungated flop, that a clock pin hangs from. Buffers on
# the way are passed over.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "clock of [[$iterm getInst] getName] comes from [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock of [[$iterm getInst] getName] is not connected"
}

# flops by domain and clock gate
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {$clocks ni {clk_core clk_fabric}} {
    error "scan flop [$inst getName] is clocked by '$clocks'"
  }
  lassign [$inst getLocation] x y
  set gate [clock_source [$inst findITerm CLK]]
  dict lappend domains $clocks [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $gate]
}

# Each clock gate's flops are run through in 5.4 um bands, alternating east and west.
proc serpentine {flops} {
  set band_height 5.4
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  # lsort is stable, so sorting by band after position keeps each band's order
  set ordered [lsort -real -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

# A hop between two clock gates' subtrees sees the skew between their branches at the fast
# corner, which is where the chains of run B-3 failed hold. So the flops of each gate are kept
# together in one sequence, the gates taken west to east by the centre of their flops and
# walked south to north and back in turn, and the sequence is cut into equal chains. A chain
# then changes subtree only where one gate's flops end.
proc gate_order {flops count} {
  set by_gate [dict create]
  foreach flop $flops {
    dict lappend by_gate [lindex $flop 3] $flop
  }
  set centres {}
  dict for {gate members} $by_gate {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend centres [list $gate [expr {$sum / [llength $members]}]]
  }
  set sequence {}
  set northward 1
  foreach entry [lsort -real -index 1 $centres] {
    set walk [serpentine [dict get $by_gate [lindex $entry 0]]]
    if {!$northward} {
      set walk [lreverse $walk]
    }
    lappend sequence {*}$walk
    set northward [expr {!$northward}]
  }
  set total [llength $sequence]
  set groups {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend groups [lmap flop [lrange $sequence $first $last] {lindex $flop 0}]
  }
  return $groups
}

set chains {}
foreach flops [gate_order [dict get $domains clk_core] 7] {
  lappend chains [list clk_core $flops]
}
foreach flops [gate_order [dict get $domains clk_fabric] 1] {
  lappend chains [list clk_fabric $flops]
}

# hops between subtrees
set gate_of [dict create]
dict for {clock flops} $domains {
  foreach flop $flops {
    dict set gate_of [lindex $flop 0] [lindex $flop 3]
  }
}
set crossings 0
foreach chain $chains {
  set flops [lindex $chain 1]
  for {set position 1} {$position < [llength $flops]} {incr position} {
    if {[dict get $gate_of [lindex $flops $position]] ne [dict get $gate_of [lindex $flops $position-1]]} {
      incr crossings
    }
  }
}
puts "chains: $crossings hops between clock gate subtrees"

# chain ends
# A chain that ends on the first stage of a synchronizer would carry a metastable value to
# test_so, so such a flop is moved back from the end of its chain.
set checked {}
foreach chain $chains {
  lassign $chain clock flops
  set position [expr {[llength $flops] - 1}]
  while {[string match *first_stage* [[lindex $flops $position] getName]]} {
    incr position -1
  }
  if {$position < [llength $flops] - 1} {
    set last [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    lappend flops $last
  }
  lappend checked [list $clock $flops]
}
set chains $checked

# stitching
set test_mode [port_net test_mode]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set listing [open build/rdc/scan_chains.csv w]
puts $listing "chain,clock,position,instance"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_net "test_si\[$index\]"]
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    puts $listing "$index,$clock,$position,[$flop getName]"
    incr position
  }

  # The RTL ties test_so low. The tie and the buffers between it and the port go, each as soon as
  # nothing else reads its output, and the last flop reaches the port through an AND with
  # test_mode, so the port stays low in functional operation. A buffer left behind would keep
  # driving a dead net that carries the port's own name.
  set scan_out [$block findBTerm "test_so\[$index\]"]
  set out_net [$scan_out getNet]
  set net $out_net
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF|HB)} $master]} {
      break
    }
    set input [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne $out_net} {
      odb::dbNet_destroy $net
    }
    set net $input
  }
  if {[llength [$out_net getITerms]] > 0} {
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "test_so_$index"]
    $scan_out connect $out_net
  }
  set gate [odb::dbInst_create $block $gate_master "u_scan_out_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set gate_x [expr {max([$core xMin], min([$core xMax] - [$gate_master getWidth], [$pin_box xMin]))}]
  $gate setLocation $gate_x [$core yMin]
  $gate setPlacementStatus PLACED

  puts "chain $index: $clock, [llength $flops] flops, last [[lindex $flops end] getName]"
  incr index
}
close $listing
global_connect

write_db build/rdc/4_3_stitch.odb
