source flow/settings.tcl

# TYPICAL CORNER
# Sign-off prices power at the typical corner with the workload's activity. Before routing the
# wires are estimated, so this only ranks layouts against each other.
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $::env(ESTIMATE_LAYOUT)
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
if {[string match "*4_groute*" $::env(ESTIMATE_LAYOUT)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# Pins that keep their names take the workload's activity; the rest is propagated from them.
# The file gives transitions per second; one clk_dsp period is 8 ns.
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -activity [expr {$density * 8e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -activity [expr {$density * 8e-9}] -duty $duty
}
source $::env(ESTIMATE_ACTIVITY)

# TABLE
set table [open $::env(ESTIMATE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
puts "estimate: done"
