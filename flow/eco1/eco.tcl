source flow/settings.tcl

set eco_results $::env(ECO_DIR)
set eco_reports $eco_results/reports
file mkdir $eco_reports

read_db $::env(ECO_START)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_log [open $eco_reports/eco1.rpt w]

proc report {text} {
  puts $::eco_log $text
  flush $::eco_log
  puts "eco: $text"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RELEASE STATE
# Every instance and the pins of every net, to tell new cells and changed nets at the end of each step.
# Fill cells are left out: they are taken away and put back around the change.
set release_insts [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  dict set release_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set release_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set release_nets [$net getName] [net_pins $net]
}

proc new_insts {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {![dict exists $::release_insts [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Nets that are new or whose pins differ from the release.
proc changed_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::release_nets $name] || [dict get $::release_nets $name] ne [net_pins $net]} {
      lappend found $net
    }
  }
  return $found
}

proc lock_release {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_insts [$inst getName]] && [$inst getPlacementStatus] ni {FIRM COVER}} {
      $inst setPlacementStatus $status
    }
  }
}

# Fillers leave first, so that new cells find free sites; they come back after routing.
remove_fillers
global_route -start_incremental

# NETLIST CHANGE
# The release netlist takes on the resynthesized one: cells that still serve stay, registers pair by
# name, and the new logic comes in with the cells it needs.
source $::env(ECO_NETLIST_HOOK)
set removed {}
dict for {name entry} $release_insts {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
report "netlist: [llength [new_insts]] cells added, [llength $removed] removed ([join $removed { }])"
write_db $eco_results/e1_netlist.odb

# PLACEMENT
# New registers and gates start beside the release cells they belong with: the monitor beside the
# ERR registers that feed it, each new slice or field beside its release siblings. Each group is
# spread over the free space nearest its siblings, found in bins of the release placement, at
# twice its own area. The logic between them then settles at the centre of its data neighbours,
# with clock, reset and scan pins left out, since those nets run across the block. The cells then
# take the nearest free sites. Every release cell is locked, so only new cells move.
set anchors {
  {u_mse.*}                         {u_dfe.errors*}
  {u_regs.u_dsp.status_hold_mse*}   {u_regs.u_dsp.g_status_hold*}
  {u_regs.u_dsp.u_mse_hold_gate*}   {u_regs.u_dsp.g_status_hold*}
  {u_regs.u_dsp.mse_window*}        {u_regs.u_dsp.echo_delay*}
  {u_regs.status_mse*}              {u_regs.g_status*}
  {u_regs.u_status_mse_gate*}       {u_regs.g_status*}
  {u_regs.config_mse_window*}       {u_regs.config_echo_delay*}
}

proc data_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK RESET SCAN}} {
    return NULL
  }
  if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} {
    return NULL
  }
  if {[$net getITermCount] + [$net getBTermCount] > 40} {
    return NULL
  }
  return $net
}

# FREE SPACE
# Release cells fill their bins by area; macros with their 20 um halo fill every bin they touch.
set bin [expr {int(25.2 * $dbu)}]
set eco_density 0.6 ;# of a bin, release cells and new cells together
set core [$block getCoreArea]
set bins_x [expr {([$core dx] + $bin - 1) / $bin}]
set bins_y [expr {([$core dy] + $bin - 1) / $bin}]
set used [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $release_insts [$inst getName]]} continue
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [expr {int(20.0 * $dbu)}]
    for {set i [expr {max(0, ([$box xMin] - $halo - [$core xMin]) / $bin)}]} \
        {$i <= min($bins_x - 1, ([$box xMax] + $halo - [$core xMin]) / $bin)} {incr i} {
      for {set j [expr {max(0, ([$box yMin] - $halo - [$core yMin]) / $bin)}]} \
          {$j <= min($bins_y - 1, ([$box yMax] + $halo - [$core yMin]) / $bin)} {incr j} {
        dict set used "$i $j" 1000000000000000
      }
    }
    continue
  }
  lassign [center $inst] x y
  set key "[expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]"
  dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc free_bins {x y area} {
  set i0 [expr {($x - [$::core xMin]) / $::bin}]
  set j0 [expr {($y - [$::core yMin]) / $::bin}]
  set candidates {}
  for {set i 0} {$i < $::bins_x} {incr i} {
    for {set j 0} {$j < $::bins_y} {incr j} {
      set taken [expr {[dict exists $::used "$i $j"] ? [dict get $::used "$i $j"] : 0}]
      set free [expr {$::eco_density * $::bin * $::bin - $taken}]
      if {$free <= 0} continue
      lappend candidates [list [expr {hypot($i - $i0, $j - $j0)}] $i $j $free]
    }
  }
  set chosen {}
  set total 0.0
  foreach candidate [lsort -real -index 0 $candidates] {
    lappend chosen $candidate
    set total [expr {$total + [lindex $candidate 3]}]
    if {$total >= $area} break
  }
  return $chosen
}

set anchor_places [dict create]
foreach {pattern siblings} $anchors {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $siblings $name] && [dict exists $release_insts [$inst getName]]} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "eco placement: no release cell matches $siblings"
  }
  dict set anchor_places $pattern [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set anchored [dict create]
set groups [dict create]
set floating {}
foreach inst [new_insts] {
  set name [string map {\\ {}} [$inst getName]]
  set group ""
  foreach {pattern siblings} $anchors {
    if {[string match $pattern $name]} {
      set group $pattern
      break
    }
  }
  if {$group ne ""} {
    dict lappend groups $group $inst
    dict set anchored [$inst getName] 1
  } else {
    lappend floating $inst
  }
  $inst setPlacementStatus PLACED
}

# The monitor's logic rides with its registers, so its group asks for room for the logic too.
set logic_area 0.0
foreach inst $floating {
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
# Each group fills its free bins as one patch: a member stays in the bin of the one before it
# while that bin has room for it and its share of logic, and the group then moves to the free bin
# nearest the last one. Members go in name order, so the bits of a register sit together.
dict for {group members} $groups {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set share 1.0
  if {$group eq {u_mse.*}} {
    set share [expr {1.0 + $logic_area / $area}]
  }
  lassign [dict get $anchor_places $group] x y
  set room [dict create]
  foreach entry [free_bins $x $y [expr {2.0 * $share * $area}]] {
    lassign $entry distance i j free
    dict set room "$i $j" $free
  }
  lassign [lindex [free_bins $x $y 1] 0] distance i j free
  set current "$i $j"
  set named [lmap inst $members { list [$inst getName] $inst }]
  foreach inst [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }] {
    set master [$inst getMaster]
    set need [expr {2.0 * $share * [$master getWidth] * [$master getHeight]}]
    if {![dict exists $room $current] || [dict get $room $current] < $need} {
      lassign $current ci cj
      set best ""
      set best_distance 1e12
      dict for {key free} $room {
        if {$free < $need} continue
        lassign $key i j
        set gap [expr {hypot($i - $ci, $j - $cj)}]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best $key
        }
      }
      if {$best ne ""} {
        set current $best
      }
    }
    if {[dict exists $room $current]} {
      dict set room $current [expr {[dict get $room $current] - $need}]
    }
    lassign $current i j
    $inst setLocation [expr {[$core xMin] + $i * $bin + $bin / 2}] [expr {[$core yMin] + $j * $bin + $bin / 2}]
  }
}

for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $floating {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [data_net $iterm]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
        lassign [center [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}
lock_release LOCKED
detailed_placement
lock_release PLACED
check_placement
set moved 0
dict for {name entry} $release_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
    incr moved
  }
}
report "placement: [llength [new_insts]] new cells placed, [dict size $anchored] beside their anchors, $moved release cells moved"
write_db $eco_results/e2_place.odb

# CLOCK
source flow/eco1/clock.tcl
write_db $eco_results/e3_clock.odb

# SCAN
source flow/eco1/scan.tcl
write_db $eco_results/e4_scan.odb

# REPAIR
# Only new cells and the nets that changed may be repaired: everything else of the release is held
# with dont_touch while the repairs run, and locked, because the repairs otherwise make room for a
# new buffer by moving its neighbours.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set repair_nets [changed_nets]
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $release_insts [$inst getName]]} {
    lappend held_insts $inst
    $inst setDoNotTouch 1
  }
}
set held_nets {}
set open_nets [dict create]
foreach net $repair_nets {
  dict set open_nets [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set before [llength [new_insts]]
lock_release LOCKED
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
lock_release PLACED
check_placement
report "repair: [expr {[llength [new_insts]] - $before}] cells added on [llength $repair_nets] open nets"
write_db $eco_results/e5_repair.odb

# ROUTE
# Every net whose pins changed loses its old wires and is routed again, globally and then in detail.
set rerouted 0
foreach net [changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added [llength [new_insts]]
global_route -end_incremental -congestion_report_file $eco_reports/eco1_congestion.rpt
detailed_route -output_drc $eco_reports/eco1_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
write_db $eco_results/e6_route.odb

# ROUTED REPAIR
# The repairs before routing saw estimated wires, and the sign-off extraction reads the new paths
# up to 0.26 ns slower than that estimate. With the routed wires extracted, new cells and changed
# nets are repaired again to a setup margin of 0.35 ns, with the release held as before.
set eco_setup_margin 0.35
set open_nets [dict create]
foreach net [changed_nets] {
  dict set open_nets [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
lock_release LOCKED
set before [llength [new_insts]]
source $::env(ECO_ROUTED_REPAIR_HOOK)
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
lock_release PLACED
report [format "routed repair: %d cells added, worst setup %.3f ns and hold %.3f ns on extracted wires" [expr {[llength [new_insts]] - $before}] [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
set added [llength [new_insts]]
write_db $eco_results/e7_routed_repair.odb

filler_placement $filler_cells
global_connect
check_placement

# FIGURES
set resized 0
set moved 0
dict for {name entry} $release_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    incr resized
  }
  if {[$inst getLocation] ne [lindex $entry 1]} {
    incr moved
  }
}
report "route: $rerouted nets with changed pins routed again"
report "figures: cells added $added, release cells resized $resized, release cells moved $moved, nets routed again $rerouted"
close $eco_log
write_db $eco_results/5_route.odb
