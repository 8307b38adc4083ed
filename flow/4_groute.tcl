source flow/settings.tcl

read_db $results/3_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells

# WORKLOAD ACTIVITY
source $::env(POWER_TEST_HOOK)

# GLOBAL ROUTE
# Metal2 loses most of its tracks to the cells' pins, and the reserve shrinks with height.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/4_groute_congestion.rpt -allow_congestion

# REPAIR
# The nets that the repairs change are routed again incrementally. Setup repair leaves the
# workload's activity aside (tools/README.rst), since with it the repair holds early inputs back
# against glitches, which sign-off's zero-delay power counts as cost alone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
source $::env(POWER_TEST_OFF_HOOK)
repair_timing -setup -setup_margin $setup_margin
source $::env(POWER_TEST_HOOK)
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_groute_congestion_final.rpt

repair_antennas
check_placement
check_antennas -report_file $reports/4_groute_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
source flow/reports.tcl
stage_reports 4_groute

write_db $results/4_groute.odb
