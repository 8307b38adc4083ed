set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set layout $::env(PATHS_LAYOUT)
set report $::env(PATHS_REPORT)

# SLOW CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_db $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(PATHS_SPEF)] || $::env(PATHS_SPEF) eq ""} {
  error "eco1 paths: no sign-off SPEF given"
}
read_spef $::env(PATHS_SPEF)

# PATHS ACROSS THE BLOCK
# The three new paths of ECO 1 that cross the block in one cycle: the monitor's result into the
# status holding slice, the clk_dsp copy of W into the monitor, and RUN into the monitor's two
# RUN-enabled clock gates. Each group gives its worst setup slack.
proc pins_of {cell_pattern pin} {
  set found {}
  foreach cell [get_cells -quiet $cell_pattern] {
    set match [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin"]
    if {[llength $match]} {
      lappend found {*}$match
    }
  }
  return $found
}

set groups [list \
  "result into the holding slice" [list -to [pins_of {u_regs.u_dsp.status_hold_mse*} D]] \
  "W copy into the monitor"       [list -from [pins_of {u_regs.u_dsp.mse_window*} CLK]] \
  "RUN into the gate enables"     [list -to [concat [pins_of u_mse.u_count_gate.u_cell GATE] [pins_of u_mse.u_sum_gate.u_cell GATE]]]]

set out [open $report w]
set failed 0
foreach {label selection} $groups {
  lassign $selection option pins
  if {![llength $pins]} {
    puts "eco1 paths: $label: no pins found"
    incr failed
    continue
  }
  set paths [find_timing_paths -path_delay max $option $pins -group_path_count 1]
  if {![llength $paths]} {
    puts "eco1 paths: $label: no timed path"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set line [format "eco1 paths: %-30s %3d pins  worst setup slack %6.3f ns  to %s" $label [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $out $line
}
close $out
if {$failed} {
  error "eco1 paths: $failed groups could not be timed"
}
