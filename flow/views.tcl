set corner [string toupper $::env(VIEWS_CORNER)]
set database $::env(VIEWS_DB)
set view $::env(VIEWS_OUT)/rdc_[string tolower $corner]

# Liberty of one corner
# Each session loads a single corner, because with several loaded write_timing_model gives every
# view the slow corner's clock-to-output. flow/libraries.tcl names the slow files, and each is read
# here from its twin of this corner. The macros have only a typical view, which serves every corner.
rename read_liberty read_liberty_kit
proc read_liberty {file} {
  read_liberty_kit [string map [list _SS_ _${::corner}_] $file]
}
source flow/libraries.tcl
rename read_liberty {}
rename read_liberty_kit read_liberty

read_db $database

# parasitics
# The kit's extraction rules hold one process corner, so the SPEF of every corner carries the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view.spef
read_spef $view.spef

# functional constraints without port drivers
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# slack of this corner
report_worst_slack -max > $view.txt
report_worst_slack -min >> $view.txt
report_tns >> $view.txt

# timing model
write_timing_model -library_name rdc_[string tolower $corner] -cell_name rdc $view.lib

# clock latency
# Reported without the OCV derates once the model is written, so that the figures are the tree's own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency >> $view.txt
