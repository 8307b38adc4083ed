source flow/settings.tcl

read_db $results/1_floorplan.odb
source flow/libraries.tcl
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# WORKLOAD ACTIVITY
source $::env(POWER_TEST_HOOK)

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SPARE CELLS
# A level with spare cells places them now, on a fixed grid, so that the stitch takes their flops.
if {[llength $spare_cells]} {
  source flow/spares.tcl
}

# SCAN STITCH
# The chains are ordered by location, so they are stitched once the cells have their places and
# the placement is then refined around the new connections.
source flow/scan_stitch.tcl
global_placement -density $place_density -timing_driven -routability_driven -incremental

# PORTS AND TIES
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Timing repair once moved a gate onto a reset port's net, ahead of its buffer, so the nets between
# the ports and their buffers are kept as they are from here on.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
set_dont_touch [get_nets -of_objects [all_outputs]]

# ELECTRICAL REPAIR
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
stage_reports 2_place

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
