source flow/settings.tcl
source flow/view_corners.tcl

set layout $::env(HANDOFF_LAYOUT)
set handoff_mode $::env(HANDOFF_MODE)
set handoff_corner $::env(HANDOFF_CORNER)
set handoff_spef $::env(HANDOFF_SPEF)
set handoff_sdc $::env(HANDOFF_SDC)
set project_sdc [expr {$handoff_mode eq "func" ? $::env(FUNC_SDC) : "constraints/$handoff_mode.sdc"}]

# LAYOUT AND ONE CORNER
read_db $layout
foreach lib [dict get $view_libs $handoff_corner] {
  read_liberty $lib
}
read_spef $handoff_spef

# RECORDING
# Every constraint command is wrapped, so that it runs as usual and also leaves its words, file and
# line behind. Object queries leave their words too, so that the output can repeat them.
namespace eval handoff {
  variable commands {}
  variable queries {}
}

set constraint_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
  set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_mode
  set_wire_load_model
}
set query_commands {
  get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks all_registers
  current_design
}

# These need a written reason, like any exception in the project's constraints.
set exception_commands {
  set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_clock_sense set_logic_dc set_logic_one set_logic_zero
  create_generated_clock
}

foreach name $constraint_commands {
  if {[info commands ::$name] eq ""} continue
  rename ::$name ::handoff::run_$name
  proc ::$name {args} [string map [list NAME $name] {
    set frame [info frame -1]
    set result [::handoff::run_NAME {*}$args]
    if {[info level] == 1 && [dict get $frame type] eq "source"} {
      lappend ::handoff::commands [list NAME $args [dict get $frame file] [dict get $frame line]]
    } elseif {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
      error "handoff: NAME is called from a procedure, which this script cannot repeat"
    }
    return $result
  }]
}

foreach name $query_commands {
  rename ::$name ::handoff::run_$name
  proc ::$name {args} [string map [list NAME $name] {
    set result [::handoff::run_NAME {*}$args]
    if {$result ne "" && [info level] == 1} {
      dict set ::handoff::queries $result "\[[list NAME {*}$args]\]"
    }
    return $result
  }]
}

# CONSTRAINTS
# The loads are timed wrongly until the parasitics are read again after them.
set ::clock_tree_built 1
source $project_sdc
read_spef $handoff_spef

# OBJECTS AND WORDS
# An argument that holds objects is written as the query that found it, or else by full names.
proc object_words {value} {
  if {[dict exists $::handoff::queries $value]} {
    return [dict get $::handoff::queries $value]
  }
  set kinds {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
  set kind [lindex [regexp -inline {_p_(\w+)$} [lindex $value 0]] 1]
  if {![dict exists $kinds $kind]} {
    error "handoff: no query for objects of kind '$kind'"
  }
  set names [lsort -dictionary [lmap object $value { get_full_name $object }]]
  return "\[[list [dict get $kinds $kind] $names]\]"
}

proc is_object_list {value} {
  if {[catch {llength $value} count] || $count == 0} { return 0 }
  foreach word $value {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $word]} { return 0 }
  }
  return 1
}

proc command_line {name words} {
  set line [list $name]
  foreach word $words {
    if {[is_object_list $word]} {
      lappend line [object_words $word]
    } elseif {$word eq $::handoff_current_design} {
      lappend line {[current_design]}
    } else {
      lappend line [list $word]
    }
  }
  return [join $line " "]
}
set handoff_current_design [::handoff::run_current_design]

# COMMENTS
# The comment lines right above a command, or at the end of its line, split into section labels in
# capitals and sentences. The label of a command is the nearest one above it in its file.
array set file_lines {}
proc source_lines {file} {
  if {![info exists ::file_lines($file)]} {
    set stream [open $file]
    set ::file_lines($file) [split [read $stream] "\n"]
    close $stream
  }
  return $::file_lines($file)
}

proc is_label {text} {
  expr {[regexp {^[A-Z0-9][A-Z0-9 ,&/-]*$} $text] && [regexp {[A-Z]} $text]}
}

proc comment_text {line} {
  string trim [regsub {^\s*#} $line ""]
}

proc attached_comment {file line} {
  set lines [source_lines $file]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [lindex $lines $index]
    if {![regexp {^\s*#} $text]} break
    set block [linsert $block 0 [comment_text $text]]
  }
  if {[regexp {;\s*#\s*(.*)$} [lindex $lines [expr {$line - 1}]] -> tail]} {
    lappend block [string trim $tail]
  }
  lmap text $block { if {[is_label $text]} continue; set text }
}

proc section_label {file line} {
  set lines [source_lines $file]
  for {set index [expr {$line - 1}]} {$index >= 0} {incr index -1} {
    set text [lindex $lines $index]
    if {[regexp {^\s*#} $text] && [is_label [comment_text $text]]} {
      return [comment_text $text]
    }
  }
  return ""
}

# CLOCK EDGES
# A reference register's arrival counts from its clock's rising edge.
set rise_edges {}
foreach command $handoff::commands {
  lassign $command name words
  if {$name ne "create_clock"} continue
  set clock_name ""
  set rise 0.0
  for {set index 0} {$index < [llength $words]} {incr index} {
    switch -- [lindex $words $index] {
      -name { set clock_name [lindex $words [incr index]] }
      -waveform { set rise [lindex $words [incr index] 0] }
      -period { incr index }
    }
  }
  dict set rise_edges $clock_name $rise
}

proc clock_name {value} {
  if {[is_object_list $value]} { return [get_name [lindex $value 0]] }
  return $value
}

# PORT DELAYS AGAINST A REFERENCE REGISTER
# A delay counted from a register's clock pin becomes one counted from the clock pin of the block.
# An input's late side adds the register's late arrival and its early side the early arrival. An
# output's required time moves the other way, so its late side subtracts the early arrival and its
# early side the late one.
set references {}
proc plain_delays {name words} {
  set flags {}
  set clock ""
  set reference ""
  set sides {}
  set edge rise
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [clock_name [lindex $words [incr index]]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -clock_fall { set edge fall; lappend flags $word }
      -network_latency_included - -source_latency_included {
        error "handoff: $name with $word and a reference pin is not converted"
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend rest $word
        }
      }
    }
  }
  if {[llength $rest] != 2} {
    error "handoff: $name expects a value and its ports, got '$rest'"
  }
  lassign $rest value ports
  if {![llength $sides]} { set sides {max min} }

  set lines {}
  foreach side $sides {
    set late [get_property $reference arrival_max_$edge]
    set early [get_property $reference arrival_min_$edge]
    if {$late eq "" || $early eq ""} {
      error "handoff: no clock arrival at [get_full_name $reference]"
    }
    set rise [dict get $::rise_edges $clock]
    set late [expr {$late - $rise}]
    set early [expr {$early - $rise}]
    dict set ::references $clock [list [get_full_name $reference] $early $late]
    if {$name eq "set_input_delay"} {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$value + $arrival}]
      set note [format "%s + %s %.4f" $value [expr {$side eq "max" ? "late" : "early"}] $arrival]
    } else {
      set arrival [expr {$side eq "max" ? $early : $late}]
      set delay [expr {$value - $arrival}]
      set note [format "%s - %s %.4f" $value [expr {$side eq "max" ? "early" : "late"}] $arrival]
    }
    set words [list -clock $clock -$side {*}$flags [format %.4f $delay] $ports]
    lappend lines "[command_line $name $words] ;# $note"
  }
  return $lines
}

# BODY
set body {}
set label ""
set last_comment ""
foreach command $handoff::commands {
  lassign $command name words file line
  set section [section_label $file $line]
  if {$section ne "" && $section ne $label} {
    lappend body "" "# $section"
    set label $section
  }

  set comment [attached_comment $file $line]
  set needs_reason [expr {$name in $exception_commands}]
  if {$name eq "create_clock"} {
    foreach word $words {
      if {[is_object_list $word] && [string match *_p_Pin [lindex $word 0]]} { set needs_reason 1 }
    }
  }
  if {$needs_reason && ![llength $comment]} {
    error "handoff: $name at $file:$line has no written reason"
  }
  if {[llength $comment] && $comment ne $last_comment} {
    foreach text $comment { lappend body "# $text" }
  }
  set last_comment $comment

  if {$name in {set_input_delay set_output_delay} && "-reference_pin" in $words} {
    lappend body {*}[plain_delays $name $words]
  } else {
    lappend body [command_line $name $words]
  }
}

# HEADER
set header [list \
  "# Generated by scripts/handoff_sdc.tcl from the routed layout. Edits are lost when it runs again." \
  "# Mode $handoff_mode, corner $handoff_corner." ]
if {[dict size $references]} {
  lappend header \
    "#" \
    "# Port budgets count from the mean clock arrival at the block's registers, which its own clock tree" \
    "# sets at this corner. The delays hold them against the block's clock pins, through the register" \
    "# nearest the mean (times in ns):" \
    [format "#   %-8s %8s %8s %8s" clock mean early late]
  dict for {clock times} $references {
    lassign $times pin early late
    lappend header [format "#   %-8s %8.4f %8.4f %8.4f" $clock [mean_clock_arrival $clock] $early $late]
  }
}

# CHECK AND WRITE
set text [join [concat $header $body] "\n"]
set forbidden {^\s*source\s|\.sdc\M|\.tcl\M|/opt/|at_mean_arrival|mean_clock_arrival|clock_tree_built|timing_view|-reference_pin|_p_[A-Z]\w+}
set checked [join [lrange [concat $header $body] 1 end] "\n"]
if {[regexp -line -- $forbidden $checked found]} {
  error "handoff: the written constraints still name '$found'"
}
set stream [open $handoff_sdc w]
puts $stream $text
close $stream
puts "handoff sdc: wrote $handoff_sdc, [llength $handoff::commands] commands, [dict size $references] clocks resolved"
