source flow/settings.tcl

read_db $results/2_place.odb
source flow/libraries.tcl
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# WORKLOAD ACTIVITY
source $::env(POWER_TEST_HOOK)

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_args

# The port budgets count from the mean arrival of the built tree, so the constraints are read
# again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
stage_reports 3_cts

write_db $results/3_cts.odb
