source flow/libraries.tcl

read_verilog build/rdc/synth.v
link_design rdc
read_constraints
set_dont_use $dont_use_cells

# outline
# The outline is frozen with the RTL: the 3:2 die and the core margin of eight rows were sized
# from the frozen netlist for 53% utilization at the first placement, counting every flop as the
# scan flop that replaces it, about 0.4% of the core in taps, and the macros. A later netlist
# keeps them, and its expected utilization is reported.
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set margin 2.16
set die_width 208.98
set die_height 139.32
set utilization [expr {$area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin)) + 0.004}]
puts [format "outline: cells and macros %.0f um2, die %.3f x %.3f um, %.1f%% expected at placement" \
  $area $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The macros' M4 pin centres lie 0.012 um above a multiple of 0.048 in the macro, so a macro's
# lower edge goes on a multiple of 0.048 to put every pin on an M4 track (0.012 + 0.048 k). Off
# the tracks, the detailed router found no path to 25 macro pins (DRT-0255). The edge is rounded
# down, so a macro flush with the north edge stays inside the core.
proc on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# band-buffer spine
# Page 0 faces east and page 1 west across the crossbar channel, so both sets of bank pins
# open onto the channel. The spine is flush with the north core edge and centred.
lassign [master_size fakeram7_128x64] bank_width bank_height
set channel 20.0
set spine_centre [snap [expr {($core_left + $core_right) / 2.0}] 0.054]
set page0_x [expr {$spine_centre - $channel / 2.0 - $bank_width}]
set page1_x [expr {$spine_centre + $channel / 2.0}]

# The lowest read-data pin (rd_out[0] on M4) lies 0.048 um above a bank's lower edge, while the
# bank below blocks M4 up to its top edge. That blockage counts as wide metal, which needs
# 0.072 um to a minimum-width wire, so abutting banks left each rd_out[0] in a spacing
# violation (6 of the 7 left by the router in run B-3). Two M4 tracks between the banks of a
# column clear it with a track to spare for the pin's access via.
set bank_gap 0.096
set spine_bottom [on_track [expr {$core_top - 4 * $bank_height - 3 * $bank_gap}]]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$spine_bottom + (3 - $bank) * ($bank_height + $bank_gap)}]
  set page0 [find_macros fakeram7_128x64 "*page0_bank${bank}*"]
  set page1 [find_macros fakeram7_128x64 "*page1_bank${bank}*"]
  place_macro -macro_name [$page0 getName] -location [list $page0_x $y] -orientation MY -exact
  place_macro -macro_name [$page1 getName] -location [list $page1_x $y] -orientation R0 -exact
}

# synthesis lines
# Stacked against the pin-free east side of page 1, pins east towards their lifting engines,
# level 1 at the north edge.
lassign [master_size fakeregfile_128x64] line_width line_height
set lines_x [expr {$page1_x + $bank_width}]
set lines_bottom [on_track [expr {$core_top - 3 * $line_height}]]
foreach level {1 2 3} {
  set line [find_macros fakeregfile_128x64 "*u_lift_l${level}*"]
  set y [expr {$lines_bottom + (3 - $level) * $line_height}]
  place_macro -macro_name [$line getName] -location [list $lines_x $y] -orientation MY -exact
}

# stream FIFO
# Flush with the west core edge, pins east towards the ingress and parser logic.
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set fifo [find_macros fakeregfile_64x64 "*u_ingress*"]
set fifo_y [on_track [expr {($core_bottom + $core_top - $fifo_height) / 2.0}]]
place_macro -macro_name [$fifo getName] -location [list $core_left $fifo_y] -orientation MY -exact

set macros [concat [find_macros fakeram7_128x64 *] [find_macros fakeregfile_128x64 *] [find_macros fakeregfile_64x64 *]]
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# halos and rows
# Rows are cut 2.16 um (eight rows) around every macro. Tap and end cells then close each row
# beside a macro, so no cell sits against a macro pin.
set halo 2.16
foreach inst $macros {
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# constant drivers, one per load
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# pins
# clk_core and rst_core_n come down over the crossbar channel. The stream port keeps clear of
# the FIFO on the west edge, since the macro blocks M4 behind it.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set channel_left [expr {$page0_x + $bank_width + $halo}]
set channel_right [expr {$page1_x - $halo}]
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] -region "top:$channel_left-$channel_right"
set_io_pin_constraint -pin_names [port_names {s_axis_* clk_fabric rst_fabric_n}] -region left:*
set_io_pin_constraint -pin_names [port_names {pix_* stat_error}] -region right:*
set_io_pin_constraint -pin_names [port_names {test_*}] -region bottom:*
set fifo_exclude "left:[expr {$fifo_y - $halo}]-[expr {$fifo_y + $fifo_height + $halo}]"
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks \
  -exclude $fifo_exclude

write_db build/rdc/2_floorplan.odb
