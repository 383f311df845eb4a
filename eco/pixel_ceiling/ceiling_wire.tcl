source flow/corners.tcl

set eco build/eco/pixel_ceiling
set reports $eco/reports
file mkdir $reports

read_db build/spares/final.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $eco/edit.tcl

set block [ord::get_db_block]
global_route -start_incremental

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# used spares off their ties
# The tie net of a used spare keeps the tie's output and loses its wires. With the net removed,
# each tie had no connection left, and run B-15's frozen check counted 29 cells removed.
foreach name $ceiling_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  $inst setDoNotTouch 0
  set tie_net [$block findNet ${name}_low]
  if {$tie_net eq "NULL"} {
    error "$name has no tie net"
  }
  $tie_net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getName] ne "${name}_low"} {
      error "$name/[[$iterm getMTerm] getName] is on [$net getName], not on its tie"
    }
    $iterm disconnect
  }
  if {[$tie_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$tie_net getWire]
  }
  $tie_net setDoNotTouch 1
}

# the edit
foreach edit $ceiling_edits {
  switch [lindex $edit 0] {
    net {
      odb::dbNet_create $block [lindex $edit 1]
    }
    connect {
      lassign $edit kind cell pin name
      set iterm [[$block findInst $cell] findITerm $pin]
      set net [$block findNet $name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "cannot connect $cell/$pin to $name"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "$cell/$pin is still on [[$iterm getNet] getName]"
      }
      $iterm connect $net
    }
    disconnect {
      lassign $edit kind cell pin
      [[$block findInst $cell] findITerm $pin] disconnect
    }
  }
}
foreach name $ceiling_spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [string match *_low [[$iterm getNet] getName]])} {
      error "$name/[[$iterm getMTerm] getName] is left open or on a tie"
    }
  }
  $inst setDoNotTouch 1
}

# wires of changed nets
set changed 0
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ceiling: [llength $ceiling_spares] spares used, $changed nets changed, wires removed from $rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

set channel [open $reports/eco_cells.txt w]
puts $channel "used [llength $ceiling_spares] spares"
foreach name $ceiling_spares {
  puts $channel "  used $name [[[$block findInst $name] getMaster] getName]"
}
puts $channel "changed $changed nets"
close $channel
write_db $eco/2_groute.odb
