# NEW CLOCK GATES
# Each new gate drives one strong buffer, as the release's gates do, and that buffer drives leaf
# buffers of at most eight flops each. The gate hangs on a branch
# of the release tree that has a spare load. The gate and its leaves are first timed where the
# netlist change hung them, which gives their own delay. The branch is then the one whose arrival
# plus that delay comes nearest the median arrival at the release's flops of the same clock, with
# a charge for the wire to a distant branch, so the new sinks land among the release's.
set leaf_buffer sg13g2_buf_4
set trunk_buffer sg13g2_buf_16
set leaf_fanout 8
set gate_master sg13g2_slgcp_1
set arrival_per_um 0.0005 ;# ns of arrival mismatch traded for each um of branch wire

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {inst pin} {
  set sta_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"]
  return [get_property $sta_pin arrival_max_rise]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# The leaf buffers below a new gate's trunk buffer, and the arrivals at their flops.
proc gate_leaves {gate} {
  set trunk [[lindex [sinks [[$gate findITerm GCLK] getNet]] 0] getInst]
  return [sinks [[$trunk findITerm X] getNet]]
}

proc gate_sink_arrivals {gate} {
  set arrivals {}
  foreach leaf [gate_leaves $gate] {
    foreach sink [sinks [[[$leaf getInst] findITerm X] getNet]] {
      lappend arrivals [pin_arrival [$sink getInst] CLK]
    }
  }
  return $arrivals
}

proc is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc clock_of_net {net} {
  set seen 0
  while {$seen < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::gate_master} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        return ""
      }
      set net [$input getNet]
    }
    incr seen
  }
  return ""
}

# Groups of at most the leaf fanout, by halving along the longer side of their spread.
proc split_sinks {items} {
  if {[llength $items] <= $::leaf_fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# REFERENCE ARRIVAL
# The median arrival at the clock pins of the release's flops, by clock.
set references [dict create]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![dict exists $release_insts [$inst getName]] || ![is_flop $inst]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  dict set references [get_name $clock] [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# BRANCHES WITH A SPARE LOAD
# Buffered nets of the release tree whose driver is a clock buffer, with their load count and the
# arrival at their loads.
set branches {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} continue
  set loads [sinks $net]
  if {[llength $loads] >= $leaf_fanout} continue
  set load [lindex $loads 0]
  set arrival [pin_arrival [$load getInst] [[$load getMTerm] getName]]
  lassign [center [$driver getInst]] x y
  lappend branches [list $net [clock_of_net $net] [llength $loads] $arrival $x $y]
}

set gate_report {}
set buffer_count 0
set new_gates {}
foreach gate [new_insts] {
  if {[[$gate getMaster] getName] ne $gate_master} continue
  set gclk [[$gate findITerm GCLK] getNet]
  set clock [clock_of_net [[$gate findITerm CLK] getNet]]

  # LEAF BUFFERS
  set items {}
  foreach iterm [sinks $gclk] {
    set flop [$iterm getInst]
    if {![is_flop $flop]} {
      error "eco clock: [$gate getName] drives [$flop getName], which is no flop"
    }
    lassign [center $flop] x y
    lappend items [list $iterm $x $y]
  }
  set groups [split_sinks $items]
  set gate_name [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  set trunk [odb::dbInst_create $block [$db findMaster $trunk_buffer] "eco1_clkbuf_${gate_name}_trunk"]
  set trunk_net [odb::dbNet_create $block "eco1_clkbuf_${gate_name}_trunk_net"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $gclk
  [$trunk findITerm X] connect $trunk_net
  set gate_x 0
  set gate_y 0
  set index 0
  foreach group $groups {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name "eco1_clkbuf_${gate_name}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm X] connect $leaf_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set gate_x [expr {$gate_x + $x}]
    set gate_y [expr {$gate_y + $y}]
    incr index
    incr buffer_count
  }
  set gate_x [expr {int($gate_x / [llength $groups])}]
  set gate_y [expr {int($gate_y / [llength $groups])}]
  $gate setLocation $gate_x $gate_y
  $trunk setLocation $gate_x $gate_y
  $trunk setPlacementStatus PLACED
  incr buffer_count

  lappend new_gates $gate
}

# BRANCHES
estimate_parasitics -placement
foreach gate $new_gates {
  set clock [clock_of_net [[$gate findITerm CLK] getNet]]
  set reference [dict get $references $clock]
  lassign [center $gate] gate_x gate_y
  set sink_arrivals [gate_sink_arrivals $gate]
  set own_delay [expr {[tcl::mathop::+ {*}$sink_arrivals] / [llength $sink_arrivals] - [pin_arrival $gate CLK]}]
  set target [expr {$reference - $own_delay}]

  set best ""
  set best_cost 1e9
  set position 0
  foreach branch $branches {
    lassign $branch net branch_clock loads arrival x y
    if {$branch_clock eq $clock && $loads < $leaf_fanout} {
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + $arrival_per_um * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $position
      }
    }
    incr position
  }
  if {$best eq ""} {
    error "eco clock: no branch of $clock has a spare load for [$gate getName]"
  }
  lassign [lindex $branches $best] net branch_clock loads arrival x y
  set clk [$gate findITerm CLK]
  $clk disconnect
  $clk connect $net
  lset branches $best 2 [expr {$loads + 1}]
  lappend gate_report [format "%s: %d flops, %d leaf buffers below one trunk buffer, own delay %.3f ns, on %s (%d loads before, arrival %.3f ns for %.3f ns)" \
    [$gate getName] [llength $sink_arrivals] [llength [gate_leaves $gate]] $own_delay \
    [$net getName] $loads $arrival $target]
}

# FANOUT
# New flops on release gates join their leaf nets; no clock net may then exceed the leaf fanout.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set count [llength [sinks $net]]
  if {$count > $leaf_fanout} {
    error "eco clock: [$net getName] has $count loads, above the leaf fanout of $leaf_fanout"
  }
}

lock_release LOCKED
detailed_placement
lock_release PLACED
check_placement
estimate_parasitics -placement
foreach line $gate_report {
  report "clock: $line"
}
foreach gate $new_gates {
  set arrivals [gate_sink_arrivals $gate]
  set clock [clock_of_net [[$gate findITerm CLK] getNet]]
  report [format "clock: %s sinks arrive %.3f to %.3f ns, release median %.3f ns (placement estimate)" \
    [$gate getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [dict get $references $clock]]
}
report "clock: $buffer_count clock buffers added, trunks and leaves"
