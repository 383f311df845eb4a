source flow/corners.tcl

read_db build/rdc/5_cts.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $platform/setRC.tcl
# Detailed placement keeps one site free on each side of every cell. At 64% fill of the rows
# outside the macros, abutting cells left the router's pin access on M2 short: the first
# detailed route (run B-2) began with 27,024 violations, 8,220 of them M2 end-of-line keep-outs.
set_placement_padding -global -left 1 -right 1

set reports build/rdc/reports
file mkdir $reports

# layers
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 carries the pin access of every cell, and the router's violations in run B-2 sat on M2 and
# M3 (M2 48% and M3 42% used at a flat 0.25) while M5 to M7 were 3 to 14% used. The guides keep
# half of M2 and a third of M3 free and send the longer wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15
# M6 is the only horizontal layer left over the spine's macros, which block M1 to M4 from the
# band buffer's east column to the line macros (x 114 to 140 um, y 36 to 137 um). At 0.15 its
# gcells over the spine stood 60 to 85% full, and the router sent 13 clock nets round the
# spine's south end, up to 1.9 times their length: run B-5's lifting engines then read 471 ps of
# insertion against 356 ps with M6 left whole (tree of B-5, global-route estimate at SS).
set_global_routing_layer_adjustment M6 0.0

# first route
pin_access
global_route -congestion_report_file $reports/6_groute_congestion.rpt -congestion_iterations 50 -verbose

# clock nets routed well beyond their pins' bounding box
set detoured {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set length 0
  # a guide is one gcell wide, and a via's guide one gcell square
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + abs([$box dx] - [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length > 1.5 * $span + 20000} {
    lappend detoured [format "%s %.1f um routed, %.1f um box" [$net getName] [expr {$length / 1000.0}] [expr {$span / 1000.0}]]
  }
}
set channel [open $reports/6_groute_clock_detours.txt w]
puts $channel "[llength $detoured] clock nets routed over 1.5 times their bounding box"
puts $channel [join $detoured \n]
close $channel
puts "[llength $detoured] clock nets routed over 1.5 times their bounding box"

# Port budgets are set against the register nearest the mean clock arrival, which sign-off
# finds on its extracted parasitics. The constraints are therefore read once the routed
# estimate stands: read on the bare tree, they chose a register 8 ps off the mean at FF.
estimate_parasitics -global_routing
read_constraints

# repair on routed parasitics
# Run B-4 went to sign-off with 141 pins over the 320 ps slew limit at SS (worst 405.2 ps, 27%
# over), all after this repair had passed them on the global-route estimate. The repair therefore
# kept 25% of slew and 20% of capacitance in hand. Run B-7 still went with 4 pins over at SS:
# two INVx1 outputs at the west edge that drive 90 um to the band buffer's write-data gates.
# The estimate here read 231 ps on them and sign-off's extraction 341.1 ps, 1.48 times as much,
# so the slew margin is now 35% (a target of 208 ps, which 320 / 1.48 = 216 ps clears).
repair_design -slew_margin 35 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_design.rpt

estimate_parasitics -global_routing
report_corners groute_design $reports/timing.txt
# The global-route estimate read setup within 2 ps of extraction (median, near-critical
# endpoints of run B-3) but up to 50 ps better at the 95th percentile, and hold within 3 ps
# (6 ps at worst), so setup kept 15 ps and hold 5 ps of margin here in run B-4. B-4 then
# signed off at -1.2 ps setup at SS and -4.5 ps hold at FF, so the margins go to 20 ps and 12 ps.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_timing.rpt
check_placement -verbose

# clock cells stay LVT
# The tree's buffers and inverters carry dont_touch from the tree stage, so no repair resizes them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match *_SL [[$inst getMaster] getName]]} {
    error "clock cell [$inst getName] is SLVT"
  }
}

# timing at both corners
estimate_parasitics -global_routing
report_corners groute $reports/timing.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/6_groute_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/6_groute_hold.txt

write_guides build/rdc/6_1_groute.guide
write_db build/rdc/6_1_groute.odb
