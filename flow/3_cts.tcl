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

# PORT BUFFERS
# Placement buffered the tx_copy inputs next to their loads in u_echo, 0.5 mm from the pins, and
# that buffer then served as the port buffer. A long net behind a pin breaks the hand-off model,
# which lumps that net into one capacitance, so every input's single buffer goes back beside its
# pin and is kept there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved_buffers 0
foreach port [get_ports -quiet * -filter "direction == input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, ([$pin yMin] + [$pin yMax]) / 2))}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 50000} {
    $buffer setLocation $x $y
    set_dont_touch [get_cells [$buffer getName]]
    incr moved_buffers
  }
}
puts "port buffers: $moved_buffers moved back to their pins"
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
stage_reports 3_cts

write_db $results/3_cts.odb
