# NEW SCAN FLOPS
# Each clock's new flops are cut into one run for each of its chains, in a serpentine walk over
# their places. A run takes over the driver of a link of its chain, hold buffers included, and the
# link's far flop takes the run's last Q.
set scan_groups {clk_dsp {0 1 2 3 4 5 6} pclk {7}}

set chains [dict create]
set chain_clock [dict create]
set stream [open $::env(ECO_RELEASE_CHAINS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $stream

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

set new_flops [dict create]
foreach inst [new_insts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_of_net [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_groups $clock]} {
    error "eco scan: [$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend new_flops $clock $inst
}

set scan_wire 0.0
dict for {clock chain_list} $scan_groups {
  if {![dict exists $new_flops $clock]} continue
  set flops [dict get $new_flops $clock]

  # RUNS
  # Each chain's run is sized so that the clock's chains end within one flop of each other, the
  # longest release chains taking the longer targets. Runs are cut from the walk in the order in
  # which their chains come nearest to it.
  set count [llength $flops]
  set band 37.8 ;# ten rows
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {int($y / $dbu / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  set total $count
  set by_length {}
  foreach chain $chain_list {
    set length [llength [dict get $chains $chain]]
    incr total $length
    lappend by_length [list $chain $length]
  }
  set base [expr {$total / [llength $chain_list]}]
  set longer [expr {$total % [llength $chain_list]}]
  set sizes [dict create]
  set index 0
  foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $by_length]] {
    lassign $entry chain length
    set target [expr {$base + ($index < $longer ? 1 : 0)}]
    if {$target < $length} {
      error "eco scan: chain $chain already holds $length flops, more than its target of $target"
    }
    dict set sizes $chain [expr {$target - $length}]
    incr index
  }

  set anchors {}
  foreach chain $chain_list {
    set best_index 0
    set best_distance 1e12
    foreach name [dict get $chains $chain] {
      set member [$block findInst $name]
      set position 0
      foreach inst $walk {
        set gap [distance $member $inst]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best_index $position
        }
        incr position
      }
    }
    lappend anchors [list $chain $best_index]
  }
  set runs {}
  set run_chains {}
  set first 0
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $anchors]] {
    set chain [lindex $entry 0]
    set size [dict get $sizes $chain]
    if {$size > 0} {
      lappend runs [lrange $walk $first [expr {$first + $size - 1}]]
      lappend run_chains $chain
    }
    incr first $size
  }

  # LINKS
  # Each run goes into the link of its own chain where it adds the least wire.
  foreach run $runs chain $run_chains {
    set head [lindex $run 0]
    set tail [lindex $run end]
    set members [dict get $chains $chain]
    set position 0
    set best_cost 1e12
    for {set link 1} {$link < [llength $members]} {incr link} {
      set before [$block findInst [lindex $members [expr {$link - 1}]]]
      set after [$block findInst [lindex $members $link]]
      set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set position $link
      }
    }
    set after [$block findInst [lindex $members $position]]

    set link_net [[$after findITerm SCD] getNet]
    foreach inst $run {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $link_net
      set link_net [[$inst findITerm Q] getNet]
    }
    set scd [$after findITerm SCD]
    $scd disconnect
    $scd connect $link_net
    set scan_wire [expr {$scan_wire + $best_cost}]
    set names [lmap inst $run { $inst getName }]
    dict set chains $chain [linsert $members $position {*}$names]
    report [format "scan: %d new flops of %s into chain %d before position %d, %.0f um more chain wire" \
      [llength $run] $clock $chain $position $best_cost]
  }
}

# CHAIN REPORT
set stream [open $eco_results/scan_chains.txt w]
puts $stream "chain\tposition\tinstance\tclock"
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $stream "$chain\t$position\t$name\t[dict get $chain_clock $chain]"
    incr position
  }
}
close $stream
dict for {chain members} $chains {
  report "scan: chain $chain, [llength $members] flops"
}
