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
# New cells start at the centre of the release pins they connect to, then take the nearest free
# sites. Every release cell is locked, so only new cells move.
set core [$block getCoreArea]
foreach inst [new_insts] {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $release_insts [$peer getName]]} continue
      lassign [center $peer] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  } else {
    lassign [center $inst] x y
  }
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
# New cells without release neighbours (the monitor's inner logic) follow their new neighbours.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [new_insts] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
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
report "placement: [llength [new_insts]] new cells placed, $moved release cells moved"
write_db $eco_results/e2_place.odb

# CLOCK
source flow/eco1/clock.tcl
write_db $eco_results/e3_clock.odb

# SCAN
source flow/eco1/scan.tcl
write_db $eco_results/e4_scan.odb

# REPAIR
# Only new cells and the nets that changed may be repaired: everything else of the release is held
# with dont_touch while the repairs run.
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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
lock_release LOCKED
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
filler_placement $filler_cells
global_connect
check_placement

# FIGURES
set resized 0
dict for {name entry} $release_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 0]} {
    incr resized
  }
}
report "route: $rerouted nets with changed pins routed again"
report "figures: cells added $added, cells resized $resized, nets routed again $rerouted"
close $eco_log
write_db $eco_results/5_route.odb
