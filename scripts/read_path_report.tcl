set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master $::env(SRAM_MASTER)
source flow/view_corners.tcl

set layout $::env(READ_LAYOUT)
set corner $::env(READ_CORNER)
set report $::env(READ_REPORT)
set worst_count 20

# ONE CORNER
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)

# READ PATH
# From the macro's clock through A_DOUT into the read-data register, with the two-cycle exception.
set dout [get_pins -quiet u_capture.u_sram.u_ram/A_DOUT*]
set words [get_cells -quiet u_capture.read_word*]
if {[llength $dout] != 64 || [llength $words] != 64} {
  puts "read path: found [llength $dout] A_DOUT pins and [llength $words] read_word registers, expected 64 and 64"
  exit 1
}
if {$corner eq "slow_1p08V_125C"} {
  set delay max
  set check setup
} else {
  set delay min
  set check hold
}
set read_paths [find_timing_paths -through $dout -to $words -path_delay $delay -group_path_count 64 \
  -endpoint_path_count 1]
if {[llength $read_paths] != 64} {
  puts "read path: [llength $read_paths] timed paths through A_DOUT into read_word, expected 64"
  exit 1
}
set read_worst [tcl::mathfunc::min {*}[lmap path $read_paths { get_property $path slack }]]

# OTHER PATHS THROUGH A_DOUT
set other_paths [find_timing_paths -through $dout -path_delay $delay -group_path_count 1000 \
  -endpoint_path_count 1]
set others 0
foreach path $other_paths {
  if {![string match u_capture.read_word* [get_full_name [get_property $path endpoint]]]} {
    incr others
  }
}

# WORST PATHS OF THE BLOCK
set worst_paths [find_timing_paths -path_delay $delay -group_path_count $worst_count -endpoint_path_count 1]
set in_worst 0
foreach path $worst_paths {
  foreach point [get_property $path points] {
    if {[string match */A_DOUT* [get_full_name [get_property $point pin]]]} {
      incr in_worst
      break
    }
  }
}

set stream [open $report w]
puts $stream "read path, $corner, $check, SPEF $::env(READ_SPEF)"
close $stream
report_checks -through $dout -to $words -path_delay $delay -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report

puts [format "read path: %s %s, worst slack %.3f ns over 64 bits of read_word" \
  $corner $check $read_worst]
puts "read path: $corner $check, $others timed paths through A_DOUT end elsewhere"
puts "read path: $corner $check, $in_worst of the $worst_count worst paths pass A_DOUT"
if {$read_worst < 0.0 || $others > 0 || $in_worst > 0} {
  puts "read path: FAIL"
  exit 1
}
puts "read path: PASS"
