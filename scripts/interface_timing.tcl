source flow/settings.tcl
source flow/view_corners.tcl

set timing_corner $::env(TIMING_CORNER)
set timing_sdc $::env(TIMING_SDC)
set timing_table $::env(TIMING_TABLE)
set timing_model [expr {[info exists ::env(TIMING_MODEL)] ? $::env(TIMING_MODEL) : ""}]

# Port groups of the block's interfaces: direction and port patterns.
set port_groups {
  afe_adc_data   from {afe_adc_data*}
  afe_phase_code to   {afe_phase_code*}
  tx_copy        from {tx_copy*}
  rs             to   {rs_*}
  apb_in         from {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
  apb_out        to   {apb_prdata* apb_pready apb_pslverr}
  scan_in        from {scan_in*}
  scan_out       to   {scan_out*}
  resets         from {rst_dsp_n presetn}
}

# ONE CORNER
foreach lib [dict get $view_libs $timing_corner] {
  read_liberty $lib
}

# DESIGN
# The flat layout with this corner's parasitics, or the block's timing model alone under a top of
# one instance whose ports carry the block's names.
if {$timing_model eq ""} {
  read_db $::env(TIMING_LAYOUT)
  read_spef $::env(TIMING_SPEF)
  set design "flat layout"
} else {
  read_liberty $timing_model
  set cells [get_lib_cells */$top]
  if {[llength $cells] != 1} {
    error "interface timing: $timing_model holds no single cell $top"
  }
  set buses {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $direction]
    } else {
      dict lappend buses $name [list "" $direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set direction [lindex $bits 0 1]
    if {$direction ni {input output}} {
      error "interface timing: pin $name of the model is $direction"
    }
    if {[lindex $bits 0 0] eq ""} {
      lappend declarations "  $direction $name;"
    } else {
      set indices [lmap bit $bits { lindex $bit 0 }]
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  set top_netlist [file rootname $timing_table]_top.v
  set stream [open $top_netlist w]
  puts $stream "module ${top}_top ([join [dict keys $buses] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $top u_$top (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $top_netlist
  link_design ${top}_top
  set design "timing model $timing_model"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $timing_sdc
if {$timing_model eq ""} {
  read_spef $::env(TIMING_SPEF)
}
if {[info exists ::env(TIMING_CRPR)] && !$::env(TIMING_CRPR)} {
  set sta_crpr_enabled 0
}

# WORST SLACK OF EACH GROUP
proc worst_slack {direction ports side} {
  set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slacks {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack ne "" && [string is double -strict $slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} { return none }
  format %.4f [tcl::mathfunc::min {*}$slacks]
}

set rows {}
foreach {group direction patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "interface timing: no port matches $patterns"
  }
  lappend rows [list $group setup [worst_slack $direction $ports max]]
  lappend rows [list $group hold [worst_slack $direction $ports min]]
}

# CLOCK LATENCY
# Earliest and latest arrival at the register clock pins of each clock, rising edge, with derates.
# Behind the model's pins these are the clock tree delays that its library gives.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$timing_model eq ""} {
    with_output_to_variable text { report_clock_latency -clock $name -digits 4 }
  } else {
    with_output_to_variable text { report_clock_latency -clock $name -digits 4 -include_internal_latency }
  }
  set rise [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $text] 1]
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $rise -> early late]} {
    error "interface timing: no rising-edge latency of $name in\n$text"
  }
  lappend rows [list latency_$name early $early]
  lappend rows [list latency_$name late $late]
}

# TABLE
set stream [open $timing_table w]
puts $stream "# $design, $timing_corner, [file tail $timing_sdc]"
foreach row $rows {
  puts $stream [format "%-20s %-6s %s" {*}$row]
}
close $stream
puts "interface timing: [llength $rows] figures of the $design in $timing_table"
