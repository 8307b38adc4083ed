# SPARE CELLS
# Sourced by the placement stage after the first global placement and before the scan stitch, at a
# level whose settings list spare cells. Each group sits at a grid point over the standard-cell
# area, on two rows: the gates with the group's two tie cells on the lower row, and the clock gate
# with its flops on the upper one. Every spare is placed on legal sites and fixed (FIRM), so that the
# placement around it moves and it does not.
#   gates: every input on the group's tie-low net, outputs open, dont_touch.
#   flops: scan flops with D low and RESET_B high, clocked by the group's clock gate and with SCE on
#          scan_en; SCD loops back to Q until the stitch puts them into a chain. Not dont_touch.
#   clock gate: CLK on clk_dsp, GATE on scan_en, SCE low, so it passes the clock only in shift. The
#   timer takes a gate whose GATE is tied low as stopped whatever SCE does, which would leave the
#   flops untimed in shift.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} { error "spares: the library has no $name" }
  return $master
}

proc spare_port_net {name} {
  set bterm [$::spare_block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: no net on port $name" }
  return [$bterm getNet]
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# Row segments by their lower edge: the macros cut some rows in two.
set spare_rows [dict create]
foreach row [$spare_block getRows] {
  lassign [$row getOrigin] x y
  dict lappend spare_rows $y [list $row [$row getOrient] $x [expr {$x + [[$row getBBox] dx]}]]
}
proc spare_segment {x y} {
  if {![dict exists $::spare_rows $y]} { return {} }
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment row orient x0 x1
    if {$x >= $x0 && $x < $x1} { return $segment }
  }
  return {}
}

# Macro keep-outs: a group must not touch a macro or its halo.
set spare_keepouts {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A level may also keep the rows under a macro's pin edge free for the registers that drive it.
set spare_pin_rows [expr {[info exists ::spare_macro_pin_rows] ? $::spare_macro_pin_rows : 0.0}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - round($spare_pin_rows * $spare_dbu)}]
    lappend spare_keepouts [list [$box xMin] $y0 [$box xMax] [$box yMax]]
  }
}
proc spare_free {x0 y0 x1 y1} {
  foreach box $::spare_keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

# Places a list of instances left to right on the row at y from x, one site apart.
proc spare_place_row {insts x y} {
  set segment [spare_segment $x $y]
  if {![llength $segment]} { error "spares: no row at ($x, $y)" }
  lassign $segment row orient row_x0 row_x1
  set site [[$row getSite] getWidth]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
    if {$x > $row_x1} { error "spares: [$inst getName] runs past the end of its row" }
  }
  return $x
}

set core [$spare_block getCoreArea]
set site_width [expr {round($::site_width * $spare_dbu)}]
set row_step [expr {round($::row_height * $spare_dbu)}]
set clock_net [spare_port_net clk_dsp]
set scan_enable [spare_port_net scan_en]
set spare_groups 0
set spare_count [dict create]
for {set j 0} {$j < $spare_grid_rows} {incr j} {
  for {set i 0} {$i < $spare_grid_columns} {incr i} {
    # The group's centre, on a site and a row boundary.
    set cx [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $spare_grid_columns}]
    set cy [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $spare_grid_rows}]
    set y [expr {[$core yMin] + $row_step * round(($cy - [$core yMin]) / $row_step - 1)}]
    set x [expr {[$core xMin] + $site_width * round(($cx - [$core xMin] - 24.0 * $spare_dbu) / $site_width)}]
    set width [expr {round(60.0 * $spare_dbu)}]
    set fits 1
    foreach row_y [list $y [expr {$y + $row_step}]] {
      set segment [spare_segment $x $row_y]
      if {![llength $segment] || [lindex $segment 3] < $x + $width} { set fits 0 }
    }
    if {!$fits} continue
    if {![spare_free [expr {$x - 10 * $site_width}] [expr {$y - $row_step}] \
            [expr {$x + $width}] [expr {$y + 3 * $row_step}]]} continue

    set group [format "spare_%02d" $spare_groups]
    set tie_low [odb::dbInst_create $spare_block [spare_master $spare_tie_low] ${group}_tie_lo]
    set tie_high [odb::dbInst_create $spare_block [spare_master $spare_tie_high] ${group}_tie_hi]
    set low [odb::dbNet_create $spare_block ${group}_lo]
    set high [odb::dbNet_create $spare_block ${group}_hi]
    spare_connect $tie_low L_LO $low
    spare_connect $tie_high L_HI $high

    set lower [list $tie_low $tie_high]
    foreach {kind master_name} $spare_cells {
      set inst [odb::dbInst_create $spare_block [spare_master $master_name] ${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend lower $inst
      dict incr spare_count $master_name
    }

    set gate [odb::dbInst_create $spare_block [spare_master $spare_clock_gate] ${group}_clock_gate]
    set gated [odb::dbNet_create $spare_block ${group}_clock]
    spare_connect $gate CLK $clock_net
    spare_connect $gate GATE $scan_enable
    spare_connect $gate SCE $low
    spare_connect $gate GCLK $gated
    dict incr spare_count $spare_clock_gate
    set upper [list $gate]
    for {set k 0} {$k < $spare_flops_per_group} {incr k} {
      set flop [odb::dbInst_create $spare_block [spare_master $spare_flop] ${group}_flop$k]
      set q [odb::dbNet_create $spare_block ${group}_flop${k}_scan_q]
      spare_connect $flop CLK $gated
      spare_connect $flop D $low
      spare_connect $flop RESET_B $high
      spare_connect $flop SCE $scan_enable
      spare_connect $flop Q $q
      spare_connect $flop SCD $q
      lappend upper $flop
      dict incr spare_count $spare_flop
    }

    spare_place_row $lower $x $y
    spare_place_row $upper $x [expr {$y + $row_step}]
    foreach inst $lower { $inst setDoNotTouch 1 }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr spare_groups
  }
}
if {$spare_groups == 0} { error "spares: no grid point left for a group" }
global_connect
set spare_report [open $::reports/spares.rpt w]
puts $spare_report "spare groups $spare_groups"
dict for {master count} $spare_count { puts $spare_report "$master $count" }
puts $spare_report "sg13g2_tielo $spare_groups (spare ties)"
puts $spare_report "sg13g2_tiehi $spare_groups (spare ties)"
close $spare_report
puts "spares: $spare_groups groups, [expr {$spare_groups * ([dict size $spare_cells] + $spare_flops_per_group + 3)}] cells"
