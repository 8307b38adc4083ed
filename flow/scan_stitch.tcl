set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set ::scan_clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Chains 0 to 6 shift on clk_dsp and chain 7 on pclk.
set scan_chain_groups {clk_dsp {0 1 2 3 4 5 6} pclk {7}}

# CLOCK ROOTS
# A clock net is followed back through buffers, inverters and clock gates to its input port.
proc scan_clock_root {net} {
  set start [$net getName]
  if {[dict exists $::scan_roots $start]} {
    return [dict get $::scan_roots $start]
  }
  set seen {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::scan_roots $start [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getName] in $seen} {
      error "scan stitch: clock net $start reaches no input port"
    }
    lappend seen [$net getName]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] in $::scan_clock_gates} {
      set next [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "scan stitch: clock of $start passes [$master getName] [$inst getName], which is no buffer or clock gate"
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      error "scan stitch: clock of $start ends on an open pin of [$inst getName]"
    }
  }
}

# A chain must not end on the first stage of a synchronizer. Its last flop must also have a reset,
# so scan_out is known once the block is reset, and its Q must not already drive a port.
proc scan_may_end {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {(^|[./])stage1(\$|$)} $name]} {
    return 0
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset ne "NULL"} {
    set driver [$reset getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  set q [[$inst findITerm Q] getNet]
  return [expr {$q eq "NULL" || [$q getBTermCount] == 0}]
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set ::scan_roots [dict create]
set scan_flops [dict create]
foreach group [dict keys $scan_chain_groups] {
  dict set scan_flops $group {}
}
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set root [scan_clock_root $clock_net]
  if {![dict exists $scan_chain_groups $root]} {
    error "scan stitch: [$inst getName] is clocked from $root, which has no chain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]
  dict lappend scan_flops $root [list $inst $x $y]
}

# ORDER
# A serpentine walk over horizontal bands, alternating direction, is cut into equal chains. The band
# height balances the jump between neighbours along a band against the jump across it.
set core [$scan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scan_dbu / $scan_dbu}]
set core_y0 [expr {double([$core yMin]) / $scan_dbu}]

set scan_chains [dict create]
dict for {clock chains} $scan_chain_groups {
  set flops [dict get $scan_flops $clock]
  set count [llength $flops]
  if {$count < [llength $chains]} {
    error "scan stitch: $count flops on $clock for [llength $chains] chains"
  }
  set band [expr {sqrt(3.0 * $core_area / $count)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($y - $core_y0) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set walk [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

  set first 0
  set index 0
  foreach chain $chains {
    set length [expr {$count / [llength $chains] + ($index < $count % [llength $chains] ? 1 : 0)}]
    set members [lrange $walk $first [expr {$first + $length - 1}]]
    set last [expr {$length - 1}]
    set position $last
    while {$position >= 0 && ![scan_may_end [lindex $members $position]]} {
      incr position -1
    }
    if {$position < 0} {
      error "scan stitch: chain $chain has no flop that may end it"
    }
    if {$position != $last} {
      set end [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $end
    }
    dict set scan_chains $chain [list $clock $members]
    incr first $length
    incr index
  }
}

# STITCH
set scan_wire 0.0
dict for {chain entry} $scan_chains {
  lassign $entry clock members
  set previous [scan_port_net $scan_block "scan_in\[$chain\]"]
  set previous_inst ""
  foreach inst $members {
    scan_connect [$inst findITerm SCD] $previous
    if {$previous_inst ne ""} {
      set a [$previous_inst getBBox]
      set b [$inst getBBox]
      set scan_wire [expr {$scan_wire + (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($scan_dbu)}]
    }
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan_block "[$inst getName]_scan_q"]
      $q connect $previous
    }
    set previous_inst $inst
  }

  # The RTL ties scan_out low. The tie cell goes with its net once nothing else reads it.
  set port [$scan_block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan stitch: the design has no port scan_out\[$chain\]"
  }
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    if {[$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
      set driver [$tie_net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tie_net
    } elseif {[$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous
}

# REPORT
set scan_report $results/scan_chains.txt
set stream [open $scan_report w]
puts $stream "chain\tposition\tinstance\tclock"
dict for {chain entry} $scan_chains {
  lassign $entry clock members
  set position 0
  foreach inst $members {
    puts $stream "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }
}
close $stream

dict for {chain entry} $scan_chains {
  lassign $entry clock members
  puts "scan stitch: chain $chain on $clock, [llength $members] flops"
}
puts [format "scan stitch: %.0f um of chain wire by placement, report in %s" $scan_wire $scan_report]
