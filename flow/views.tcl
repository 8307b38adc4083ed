source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
source flow/view_corners.tcl

# LAYOUT AND ONE CORNER
read_db $results/6_final.odb
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}

# CONSTRAINTS
set ::clock_tree_built 1
set timing_view 1
read_sdc $::env(FUNC_SDC)

# PARASITICS
# The views carry the sign-off run's extraction of this corner, so they stop when it is missing.
set view_spef $view_dir/${top}_$corner.spef
file copy -force $::env(VIEW_SPEF) $view_spef
read_spef $view_spef

# VIEWS
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
