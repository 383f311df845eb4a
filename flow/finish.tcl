source flow/corners.tcl

read_db build/rdc/7_eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports build/rdc/reports

# fill
# Every gap in the rows gets a filler or a decap. The placer fills beside each cell with its own
# flavour, so the SLVT cells that repair chose need SLVT fill too.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells

# global_connect passes over dont_touch instances, so the tree's cells are released for it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Every supply pin must be on its net. global_connect passes over dont_touch instances with a
# warning only.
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

# final checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/final_antennas.txt
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}

# final views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db build/rdc/final.odb
write_def build/rdc/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/rdc/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/rdc/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/rdc/final.spef
}
# Port budgets are set against the register nearest the mean clock arrival, so the constraints
# are read once the extracted parasitics stand. Read before extraction in run B-7, they gave this
# report a hold slack of -11.2 ps at FF where sign-off read +5.1 ps.
read_constraints
report_corners final $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
report_design_area
