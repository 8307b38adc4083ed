source flow/settings.tcl

read_db $results/5_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# The sign-off run's extraction of each corner, so that the repairs see the figures that sign-off
# judged. The ECO repairs what a sign-off run left, so it stops when that run's parasitics are missing.
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

# VIOLATIONS BEFORE
set eco_report [open $reports/eco.rpt w]
puts $eco_report "before: setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"

# REPAIR
# Only new and resized cells move: every other instance is locked around the legalization.
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE THE CHANGED NETS
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect
check_placement

# VIOLATIONS AFTER
extract_parasitics -for_timing -ext_model_file $rcx_rules
puts $eco_report "after: setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
close $eco_report

write_db $results/5_eco.odb
