set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The level's SRAM, from make; release 1.2's 512x64 otherwise.
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set layout $::env(ADC_LAYOUT)
set report $::env(ADC_REPORT)

# CORNERS
define_corners slow fast
# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram_master}_$sram.lib
}
read_db $layout
set ::clock_tree_built 1
set sdc $::env(FUNC_SDC)
if {[info exists ::env(ADC_SDC)] && $::env(ADC_SDC) ne ""} { set sdc $::env(ADC_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The sign-off run's extraction of each corner where it is given, else the layout's own.
if {[info exists ::env(ADC_SPEF_DIR)] && [file exists $::env(ADC_SPEF_DIR)/slow_1p08V_125C.spef]} {
  read_spef -corner slow $::env(ADC_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ADC_SPEF_DIR)/fast_1p32V_m40C.spef
  set parasitics "sign-off SPEF from $::env(ADC_SPEF_DIR)"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted, one model for both corners"
}

# SLACK OF EACH INPUT
# Setup at the slow corner and hold at the fast one, from the pin through its first flop.
set out [open $report w]
puts $out "layout $layout"
puts $out "constraints $sdc"
puts $out "parasitics $parasitics"
puts $out [format "%-18s %10s %10s %s" port setup_ns hold_ns endpoint]
set failed 0
set worst_setup 1e9
set worst_hold 1e9
for {set bit 0} {$bit < 48} {incr bit} {
  set port [get_ports "afe_adc_data\[$bit\]"]
  set setup_path [find_timing_paths -from $port -path_delay max -corner slow]
  set hold_path [find_timing_paths -from $port -path_delay min -corner fast]
  if {[llength $setup_path] == 0 || [llength $hold_path] == 0} {
    puts $out [format "%-18s %10s %10s %s" "afe_adc_data\[$bit\]" - - "no timed path"]
    incr failed
    continue
  }
  set setup [get_property $setup_path slack]
  set hold [get_property $hold_path slack]
  set endpoint [get_full_name [get_property $setup_path endpoint]]
  set mark [expr {$bit % 8 == 7 ? " (MSB)" : ""}]
  puts $out [format "%-18s %10.3f %10.3f %s%s" "afe_adc_data\[$bit\]" $setup $hold $endpoint $mark]
  if {$setup < 0 || $hold < 0} { incr failed }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
set msb_setup 1e9
set msb_hold 1e9
foreach bit {7 15 23 31 39 47} {
  set port [get_ports "afe_adc_data\[$bit\]"]
  set msb_setup [expr {min($msb_setup, [get_property [find_timing_paths -from $port -path_delay max -corner slow] slack])}]
  set msb_hold [expr {min($msb_hold, [get_property [find_timing_paths -from $port -path_delay min -corner fast] slack])}]
}
set summary [format "adc inputs: worst setup %.3f ns, worst hold %.3f ns; MSBs setup %.3f ns, hold %.3f ns" \
  $worst_setup $worst_hold $msb_setup $msb_hold]
puts $out $summary
close $out
puts $summary
if {$failed} {
  puts "adc inputs: FAIL, $failed inputs untimed or with negative slack ($report)"
  exit 1
}
puts "adc inputs: PASS, every input meets its budget ($report)"
