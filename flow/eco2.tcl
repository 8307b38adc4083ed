source flow/settings.tcl

# The compact layout, read from its final DEF. The held-net method below needs a session
# that starts from DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# CHANGES
# Each lane's MSB, from its port buffer, through a spare inverter, to the loads the buffer drove.
set eco_changes {
  7  spare_10_inv4
  15 spare_10_inv1_b
  31 spare_10_inv1_a
  23 spare_11_inv1_b
  39 spare_11_inv1_a
  47 spare_11_inv4
}

# NETS OF THE CHANGE
set report [open $reports/eco2.rpt w]
puts $report [format "%-6s %-20s %-16s %-16s %-18s %s" bit port_buffer inverter buffer_net inverter_net loads]
set touched [dict create]
foreach {bit spare} $eco_changes {
  set port_net [[$block findBTerm "afe_adc_data\[$bit\]"] getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1} { error "eco2: afe_adc_data\[$bit\] drives [llength $port_loads] cells, not one port buffer" }
  set buffer [[lindex $port_loads 0] getInst]
  set buffer_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set buffer_net [$iterm getNet] }
  }
  if {$buffer_net eq "" || $buffer_net eq "NULL"} { error "eco2: port buffer [$buffer getName] drives no net" }
  set inverter [$block findInst $spare]
  if {$inverter eq "NULL"} { error "eco2: no spare $spare" }
  set tie_net [[$inverter findITerm A] getNet]
  if {$tie_net eq "NULL" || ![string match spare_*_lo [$tie_net getName]]} { error "eco2: $spare is not a free spare" }
  if {[[$inverter findITerm Y] getNet] ne "NULL"} { error "eco2: the output of $spare is in use" }
  dict set touched [$buffer_net getName] $buffer_net
  dict set touched [$tie_net getName] $tie_net
  lappend changes [list $bit $buffer $buffer_net $inverter]
}

# CLEAR THE SPARES
# A signal net whose Metal1 or Metal2 wiring crosses a reconnected spare can shut in its pins once
# held, so such a net is routed again with the touched ones. Clock nets keep their wiring.
set clear_layers {Metal1 Metal2}
set clear_margin [expr {[$block micronsToDbu 0.48]}]
set spare_boxes {}
foreach change $changes {
  set box [[lindex $change 3] getBBox]
  lappend spare_boxes [list [expr {[$box xMin] - $clear_margin}] [expr {[$box yMin] - $clear_margin}] \
    [expr {[$box xMax] + $clear_margin}] [expr {[$box yMax] + $clear_margin}]]
}
set clear_shapes [odb::dbWireShapeItr]
set clear_shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $clear_shapes begin $wire
  set crossing 0
  while {!$crossing && [$clear_shapes next $clear_shape]} {
    if {[$clear_shape isVia]} continue
    if {[lsearch -exact $clear_layers [[$clear_shape getTechLayer] getName]] < 0} continue
    foreach box $spare_boxes {
      lassign $box x0 y0 x1 y1
      if {[$clear_shape xMax] > $x0 && [$clear_shape xMin] < $x1 && [$clear_shape yMax] > $y0 && [$clear_shape yMin] < $y1} {
        set crossing 1
        break
      }
    }
  }
  if {$crossing} {
    dict set touched [$net getName] $net
    puts "eco2: [$net getName] crosses a reconnected spare and is routed again"
  }
}

# HOLD EVERY NET
# The router moves wires of routed nets to make way, fixed or not. Each routed net becomes special,
# with its shapes as special wires, so that only the nets that the change touches are routed.
# Special wiring carries no non-default rule, so the held shapes of a clock net grow by its rule's
# spacing less the layer's own, which keeps new wires at the rule's spacing from the tree.
proc hold_box {swire layer x0 y0 x1 y1 grow} {
  set x0 [expr {$x0 - $grow}]
  set y0 [expr {$y0 - $grow}]
  set x1 [expr {$x1 + $grow}]
  set y1 [expr {$y1 + $grow}]
  # A DEF special wire needs one even side. A patch with two odd sides is widened by one
  # manufacturing grid step, in this session only, since held wiring is never written back.
  if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} { incr x1 5 }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set grown 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set grow [dict create]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      dict set grow [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    incr grown
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $grow [$layer getName]]} continue
        set extra [dict get $grow [$layer getName]]
        if {$extra == 0} continue
        hold_box $swire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $extra
      }
    } else {
      set layer [$shape getTechLayer]
      set extra 0
      if {[dict exists $grow [$layer getName]]} { set extra [dict get $grow [$layer getName]] }
      hold_box $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $extra
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: $held nets held as special wiring, $grown of them under a non-default rule"
write_def $results/eco2_1_held.def

# FIRST GLOBAL ROUTE
# Only the touched nets are ordinary, so only they are routed; the incremental session below needs
# their routes to start from.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
global_route -start_incremental

# RECONNECT
foreach change $changes {
  lassign $change bit buffer buffer_net inverter
  set loads {}
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
  }
  set inverter_net [odb::dbNet_create $block eco2_msb_$bit]
  $inverter_net setSigType SIGNAL
  set input [$inverter findITerm A]
  $input disconnect
  $input connect $buffer_net
  [$inverter findITerm Y] connect $inverter_net
  set names {}
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inverter_net
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set touched [$inverter_net getName] $inverter_net
  puts $report [format "%-6s %-20s %-16s %-16s %-18s %s" $bit [$buffer getName] [$inverter getName] \
    [$buffer_net getName] [$inverter_net getName] [join $names " "]]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
write_def $results/eco2_2_connected.def

# SPARES LEFT
# A spare gate is free while its output is open. Ties, clock gates and flops are counted apart.
set free [dict create]
set used [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(.*)$} [$inst getName] -> kind]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(tie_lo|tie_hi|clock_gate|flop\d+)$} $kind]} {
    dict incr free "$master (not a gate)"
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
  }
  if {$open} { dict incr free $master } else { dict incr used $master }
}
foreach {label counts} [list "spares used" $used "spares left" $free] {
  foreach master [lsort [dict keys $counts]] {
    puts $report "$label: $master [dict get $counts $master]"
  }
}

# ROUTE THE TOUCHED NETS
# An antenna is cured in metal only, since a diode or repeater would add a cell.
detailed_route {*}$::env(PNR_ECO_ROUTE_ARGS) -output_drc $reports/eco2_drc.rpt -verbose 1
set ordinary {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend ordinary [$net getName] }
}
puts $report "routed: [join [lsort $ordinary] { }]"
puts $report "touched: [join [lsort [dict keys $touched]] { }]"
close $report
write_def $results/eco2_3_routed.def
