source flow/settings.tcl

# ELECTRICAL REPAIR ON THE ROUTED DATABASE
# Sign-off's slow corner takes 1.12 times the extraction rules' capacitance, and detailed routing
# can make a net longer than its global route, past what the repairs before it saw. A level that
# sets routed_design_args repairs its routed nets against the router's own extraction, with those
# options, before the final stage; only new and resized cells move, and only changed nets are
# routed again.
read_db $results/5_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $rcx_rules
set repair_report [open $reports/5_repair.rpt w]
proc electrical_summary {} {
  with_output_to_variable text { report_check_types -max_capacitance -max_slew -max_fanout -violators }
  set count 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} { incr count }
  }
  return "$count violators, setup [sta::worst_slack_cmd max], hold [sta::worst_slack_cmd min]"
}
puts $repair_report "before: [electrical_summary]"

remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design {*}$routed_design_args
detailed_placement
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

detailed_route -output_drc $reports/5_repair_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $rcx_rules
puts $repair_report "after: [electrical_summary]"
close $repair_report

write_db $results/5_repair.odb
