# NEW SCAN FLOPS
# Each clock's new flops are cut into one run for each of its chains, in a serpentine walk over
# their places, and each run goes into the link of its chain where it adds the least wire. The
# run takes over the link's driver, hold buffers included, and the link's far flop takes the
# run's last Q.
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
  set count [llength $flops]
  set band 37.8 ;# ten rows
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {int($y / $dbu / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set runs {}
  set first 0
  set index 0
  foreach chain $chain_list {
    set length [expr {$count / [llength $chain_list] + ($index < $count % [llength $chain_list] ? 1 : 0)}]
    if {$length > 0} {
      lappend runs [lrange $walk $first [expr {$first + $length - 1}]]
    }
    incr first $length
    incr index
  }

  # LINKS
  # Each run takes the cheapest link among the chains still free, the runs with the dearest best
  # links first.
  set free $chain_list
  foreach run $runs {
    set head [lindex $run 0]
    set tail [lindex $run end]
    set best ""
    set best_cost 1e12
    foreach chain $free {
      set members [dict get $chains $chain]
      for {set position 1} {$position < [llength $members]} {incr position} {
        set before [$block findInst [lindex $members [expr {$position - 1}]]]
        set after [$block findInst [lindex $members $position]]
        set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $chain $position]
        }
      }
    }
    lassign $best chain position
    set free [lsearch -all -inline -not -exact $free $chain]
    set members [dict get $chains $chain]
    set after [$block findInst [lindex $members $position]]

    set link [[$after findITerm SCD] getNet]
    foreach inst $run {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $link
      set link [[$inst findITerm Q] getNet]
    }
    set scd [$after findITerm SCD]
    $scd disconnect
    $scd connect $link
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
