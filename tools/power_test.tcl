# The workload's port activity prices power in placement and repair for the rest of the session,
# and a percent of power counts as three of area. Setup repair gives the slack beyond its target
# back for area and power.
if {![file exists $::env(POWER_TEST_VCD)]} {
  error "power test: no workload activity in $::env(POWER_TEST_VCD)"
}
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope rxdsp_tb/dut
set_opt_config -spend_slack 1 -area_per_power 3
