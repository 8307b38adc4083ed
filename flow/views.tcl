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
read_sdc constraints/func.sdc

# PARASITICS
# The sign-off run's extraction of this corner, else the layout's own.
set view_spef $view_dir/${top}_$corner.spef
if {[file exists $::env(VIEW_SPEF)]} {
  file copy -force $::env(VIEW_SPEF) $view_spef
} else {
  source $rc_script
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $view_spef
}
read_spef $view_spef

# VIEWS
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
