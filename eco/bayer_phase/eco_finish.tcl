source flow/corners.tcl

set eco build/eco/bayer_phase
set reports $eco/reports

read_db $eco/4_repair.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# fill back
# A lifted fill cell goes back unless a new cell covers its place, and the gaps that the new
# cells left get new fill.
# Only cells that the ECO placed can cover a lifted fill cell, so their boxes are kept by row.
set placed [dict create]
foreach file [list $eco/placed.txt $eco/repair_placed.txt] {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      lassign $line x0 y0 x1 y1
      dict lappend placed $y0 [list $x0 $x1]
    }
  }
  close $channel
}
set fill_removed {}
set channel [open $eco/fill.txt]
set fill [split [string trim [read $channel]] \n]
close $channel
foreach entry $fill {
  lassign $entry name master x y orient
  set width [[$db findMaster $master] getWidth]
  set covered 0
  if {[dict exists $placed $y]} {
    foreach span [dict get $placed $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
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
