set macro_liberty_dir build/macros
source flow/libraries.tcl

read_db build/rdc/4_place.odb
read_constraints
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
estimate_parasitics -placement

# power-virus load
# Inputs toggle in half the cycles and the timer carries that activity through the logic, with
# every clock gate open under ideal clocks. The macros draw the specification's power, each
# accessed every cycle, in place of the placeholder energy in their Liberty views.
# set_power_activity -global crashes report_power in this release (Power::findActivity).
set_power_activity -input -activity 0.5
set macro_power [dict create fakeram7_128x64 2.0e-3 fakeregfile_128x64 2.5e-3 fakeregfile_64x64 1.5e-3]
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
  }
}
set reports build/rdc/reports
file mkdir $reports
report_power > $reports/4_place_power.txt
set power [sta::design_power [sta::cmd_scene]]
set logic_total [expr {[lindex $power 3] - [lindex $power 19]}]

# drop per rail
# Each rail is fed at its bumps' feed points, at 0.63 V (slow corner). The band-buffer spine,
# the banks and the channel between them, is reported on its own.
set dbu [$block getDbUnitsPerMicron]
set spine {}
foreach bank [find_macros fakeram7_128x64 *] {
  set box [$bank getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$spine eq ""} {
    set spine $corners
  }
  lassign $spine left bottom right top
  set spine [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
lassign [lmap value $spine {expr {$value / double($dbu)}}] spine_left spine_bottom spine_right spine_top

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $reports/4_place_ir.txt w]
puts $summary [format "logic %.1f mW (estimate), macros %.1f mW" [expr {$logic_total * 1e3}] [expr {$macro_total * 1e3}]]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc build/rdc/bumps/$net.vsrc -voltage_file $reports/4_place_ir_$net.csv
  set worst 0.0
  set worst_at ""
  set spine_worst 0.0
  set file [open $reports/4_place_ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst ($x, $y)"
    }
    if {$x >= $spine_left && $x <= $spine_right && $y >= $spine_bottom && $y <= $spine_top} {
      set spine_worst [expr {max($spine_worst, $drop)}]
    }
  }
  close $file
  puts $summary [format "%s worst drop %.1f mV (%.2f%%) at %s, spine %.1f mV (%.2f%%)" \
    $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $worst_at \
    [expr {$spine_worst * 1e3}] [expr {100.0 * $spine_worst / $supply}]]
}
close $summary
puts [exec cat $reports/4_place_ir.txt]
