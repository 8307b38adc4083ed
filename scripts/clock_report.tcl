set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The level's SRAM, from make; release 1.2's 512x64 otherwise.
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set layout $::env(CLOCK_LAYOUT)
set report $::env(CLOCK_REPORT)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]

# The specification limits the clk_dsp tree only, so pclk is measured and printed without a limit.
set limited_clocks {clk_dsp}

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
# placement estimate for a tree that is not routed yet.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE)} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
}

# ARRIVALS
# Late arrivals at the clock pins carry the 5% derate of the constraints. Insertion delay counts
# registers and the SRAMs' A_CLK pins, skew the registers alone.
set rows {}
set failed 0
foreach clock {clk_dsp pclk} {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "clock report: no clock $clock in the constraints"
    incr failed
    continue
  }
  # Spare flops sit behind a clock gate that case analysis holds shut in this mode, so their clock
  # pins have no arrival. Any other register without one is a fault.
  set registers {}
  set stopped {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "-INF" || $arrival eq "-inf" || $arrival < -1e9} {
      lappend stopped [get_full_name $pin]
      continue
    }
    lappend registers $arrival
  }
  set unexpected [lsearch -all -inline -not -glob $stopped spare_*]
  if {[llength $stopped]} {
    puts "clock report: $clock, [llength $stopped] register clock pins stopped in this mode, [llength $unexpected] of them not spare flops"
  }
  if {[llength $unexpected]} {
    puts "clock report: $clock stops at [lrange $unexpected 0 4]"
    incr failed
  }
  set macros {}
  foreach cell [get_cells -quiet -filter "ref_name == $sram_master" *] {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A_CLK"]
    if {![llength $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set clocks [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]
    if {$arrival ne "" && $clock in $clocks} {
      lappend macros $arrival
    }
  }
  if {![llength $registers]} {
    puts "clock report: no register clock pin found on $clock"
    incr failed
    continue
  }

  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]
  set insertion [tcl::mathfunc::max $latest {*}$macros]
  set skew [expr {$latest - $earliest}]
  set verdict "-"
  if {$clock in $limited_clocks} {
    set verdict pass
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failed
    }
  }
  lappend rows [list $clock [llength $registers] [llength $macros] $earliest $latest $insertion $skew $verdict]
}

# TABLE
set stream [open $report w]
foreach out [list stdout $stream] {
  puts $out [format "clock report: slow corner, %s, limits %.2f ns insertion and %.2f ns skew on %s" \
    $parasitics $insertion_limit $skew_limit [join $limited_clocks ", "]]
  puts $out [format "%-8s %9s %6s %9s %9s %10s %8s %7s" \
    clock registers macros "min (ns)" "max (ns)" insertion skew result]
  foreach row $rows {
    lassign $row clock registers macros earliest latest insertion skew verdict
    puts $out [format "%-8s %9d %6d %9.3f %9.3f %10.3f %8.3f %7s" \
      $clock $registers $macros $earliest $latest $insertion $skew $verdict]
  }
}
close $stream

if {$failed || ![llength $rows]} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: PASS"
