set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The level's SRAM, from make; release 1.2's 512x64 otherwise.
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set layout $::env(LOOP_LAYOUT)
set report $::env(LOOP_REPORT)
set path_count 20

# SLOW CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram_master.lef
  read_def $layout
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The sign-off run's SPEF where it is given, else an extraction of the routed layout, else the
# placement estimate for a layout that is not routed yet.
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
  read_spef $::env(LOOP_SPEF)
  set parasitics "SPEF $::env(LOOP_SPEF)"
} elseif {[info exists ::env(LOOP_ESTIMATE)] && $::env(LOOP_ESTIMATE)} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
}

# DECISION REGISTERS
# u_dfe.decisions holds D, two bits a lane. The loop starts at lanes 4 and 5 (bits 8 to 11),
# runs through lane 0's 9:1 selection and the six-lane chain, and ends at the D pins of the same
# register.
set starts {}
set ends {}
foreach cell [all_registers -cells] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {![regexp {^u_dfe[./]decisions\[([0-9]+)\]} $name -> bit]} {
    continue
  }
  if {$bit >= 8} {
    lappend starts $cell
  }
  lappend ends [get_pins -of_objects $cell -filter "lib_pin_name == D"]
}
if {[llength $starts] != 4 || [llength $ends] != 12} {
  puts "decision loop: found [llength $starts] lane 4 and 5 registers and [llength $ends] D pins, expected 4 and 12"
  exit 1
}

set paths [find_timing_paths -from $starts -to $ends -path_delay max \
  -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  puts "decision loop: no timed path from lanes 4 and 5 back to the decision register"
  exit 1
}

# REPORT
set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
set stream [open $report w]
puts $stream "decision loop, slow corner, $parasitics, [llength $paths] endpoints"
close $stream
report_checks -from $starts -to $ends -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report

foreach path $paths {
  puts [format "decision loop: %-40s slack %7.3f ns" \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {$worst < 0.0} {
  puts [format "decision loop: FAIL, worst slack %.3f ns" $worst]
  exit 1
}
puts [format "decision loop: PASS, worst slack %.3f ns" $worst]
