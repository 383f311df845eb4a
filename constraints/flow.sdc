# units: ps and fF
source [file join [file dirname [file normalize [info script]]] func.sdc]

# scan left free
# The flow times functional and shift paths in one session, so test_mode, test_scan_en and test_si
# are released here and the chain hops get hold repair. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_scan_en]
unset_case_analysis [get_ports {test_si[*]}]

# scan ports on their chain clocks
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fabric, so each scan port is timed against
# its own chain clock as in the shift constraints. The scan inputs keep their clk_test delay and
# get the chain clock's by -add_delay, because an input delay with a reference pin can't be unset
# once the tree is built.
set core_chains {0 1 2 3 4 5 6}
set scan_core_in [get_ports [lmap chain $core_chains {string cat "test_si\[$chain\]"}]]
set scan_core_out [get_ports [lmap chain $core_chains {string cat "test_so\[$chain\]"}]]
unset_output_delay [get_ports {test_so[*]}]
set_input_delay {*}$core_outside -max 4000 -add_delay $scan_core_in
set_input_delay {*}$core_outside -min 0 -add_delay $scan_core_in
set_output_delay {*}$core_outside -max 4000 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports {test_si[7]}]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports {test_si[7]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {test_so[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {test_so[7]}]

# memory BIST left free once the tree stands
# Repair then sees the BIST paths and the FIFO's write port clocked by clk_core through the write
# clock mux, as in the mbist mode. Before the tree test_mbist stays at 0, so that the tree builder
# never meets two clocks on the mux and placement buffers the port as before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_case_analysis [get_ports test_mbist]
}

# shift setup belongs to the shift mode
# Shift runs at 10 ns, and the enables change only between shift and capture, so setup through
# the scan ports and the enables is left to the shift and functional modes. Their hold checks stay.
# test_mbist is static in every mode, held at 1 through a BIST run.
set_false_path -setup -from [get_ports {test_si[*] test_scan_en test_mode test_mbist}]
set_false_path -setup -to [get_ports {test_so[*]}]

# reset arrivals
# The functional resets are bounded by set_max_delay alone, which OpenSTA reports as unconstrained
# while the port has no arrival. The flow gives each a zero arrival on its own clock, so that the
# bound is timed and repaired here as in sign-off.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]
