source flow/corners.tcl

set eco $::env(ECO_STAGE_DIR)
set reports $eco/reports

read_db $::env(ECO_STAGE_INPUT)
set ::clock_tree_built 1
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# fill of the gaps beside new cells
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set before [llength [$block getInsts]]
filler_placement $fill_cells
puts "finish: [expr {[llength [$block getInsts]] - $before}] fill cells added"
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
