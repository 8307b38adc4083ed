source flow/settings.tcl
read_db $::env(TREE_LAYOUT)

# TREE WALK
# From each clock port, through buffers and clock gates. A leaf is a buffer or gate output that
# drives register or macro clock pins; its level counts the buffers above it.
set block [ord::get_db_block]
set out [open $::env(TREE_REPORT) w]
set failed 0

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match "*lgcp*" [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

foreach clock {clk_dsp pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    puts "tree: FAIL no port $clock"
    incr failed
    continue
  }
  set buffers_by_level [dict create]
  set leaves 0
  set leaf_sinks [dict create]
  set sinks_total 0
  set gates 0
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { continue }
      set inst [$term getInst]
      if {[is_buffer $inst]} {
        dict incr buffers_by_level [expr {$level + 1}]
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend queue [list $next [expr {$level + 1}]] }
      } elseif {[is_gate $inst] && [[$term getMTerm] getName] eq "CLK"} {
        incr gates
        incr sinks
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend queue [list $next $level] }
      } elseif {[[$term getMTerm] getSigType] eq "CLOCK" || [$term isClocked]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      incr leaves
      incr sinks_total $sinks
      dict incr leaf_sinks $sinks
    }
  }
  set buffers 0
  dict for {level count} $buffers_by_level { incr buffers $count }
  puts $out "clock $clock: $buffers buffers, $gates clock gates, $leaves leaf nets, $sinks_total sinks (gates included)"
  foreach level [lsort -integer [dict keys $buffers_by_level]] {
    puts $out "  level $level: [dict get $buffers_by_level $level] buffers"
  }
  foreach count [lsort -integer [dict keys $leaf_sinks]] {
    puts $out "  leaves with $count sinks: [dict get $leaf_sinks $count]"
  }
  if {$leaves > 0} {
    puts $out [format "  mean sinks per leaf: %.2f" [expr {double($sinks_total) / $leaves}]]
  }
  if {$leaves == 0} {
    puts "tree: FAIL clock $clock reaches no sink"
    incr failed
  }
}

# CELLS BY MASTER
set masters [dict create]
foreach inst [$block getInsts] {
  if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
puts $out "tree builder cells by master: $masters"
close $out

set report [open $::env(TREE_REPORT)]
puts [read $report]
close $report
if {$failed > 0} {
  exit 1
}
puts "tree: done"
