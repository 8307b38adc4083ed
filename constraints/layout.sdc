# The layout stages time the functional clocks with scan_en and scan_mode left free, so that repair
# also covers the shift paths and the reset bypasses.
set mode func
source constraints/clocks.sdc
source constraints/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/afe.sdc
source constraints/pcs.sdc
source constraints/apb.sdc
source constraints/scan.sdc
source constraints/crossings.sdc

# TEST INPUTS
# Both test inputs reach registers of both clocks. They get the scan ports' budget on each, so
# their buffer trees are built and timed like any other input.
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$dsp_mean -max 2.0 $test_inputs
set_input_delay {*}$dsp_mean -min 0.0 $test_inputs
set_input_delay {*}$apb_mean -max 2.0 -add_delay $test_inputs
set_input_delay {*}$apb_mean -min 0.0 -add_delay $test_inputs

# CLOCK SLEW
# Sign-off holds register clock pins to 150 ps at the typical corner, about 200 ps at the slow one.
# The tree reaches about three quarters of the limit, so 0.22 ns keeps a sixth of that in hand and
# lets leaves take their eight sinks over a wider span. The SRAMs sit on leaves of their own and
# stay under 0.1 ns, where their address hold is set.
set_max_transition -clock_path 0.22 [all_clocks]
