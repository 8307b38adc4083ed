source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
source flow/libraries.tcl
read_verilog $netlist
link_design $top
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
# The outline is fixed, so the netlist is held to it. Each flop counts at the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_area_twins $name]} {
    set master [$db findMaster [dict get $scan_area_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set floorplan_report [open $reports/1_floorplan.rpt w]
puts $floorplan_report [format "cells (scan) %.0f um2\nmacros %.0f um2\ncore %.2f x %.2f um\nutilization %.1f %%, limit %.1f %%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}] [expr {100.0 * $utilization_limit}]]
close $floorplan_report
if {$utilization > $utilization_limit} {
  error [format "floorplan: the netlist fills %.1f %% of the fixed core, above the limit of %.1f %%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_limit}]]
}

# The SRAM column must fit under the north edge with a halo to spare at its foot. A level with one
# macro sets sram_count to 1 in its own settings.
if {![info exists sram_count]} { set sram_count 4 }
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
if {$sram_count == 1} {
  set column_height [expr {$sram_height + $sram_halo_pin}]
} else {
  set column_height [expr {4 * $sram_height + 2 * $sram_channel + $sram_pair_gap + $sram_halo_outer}]
}
if {$core_height < $column_height} {
  error "floorplan: the SRAM column of $column_height um does not fit the core height of $core_height um"
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAM COLUMN
# Two facing pairs in the northeast corner, flush with the north and east core edges. The upper
# macro of each pair keeps its pins on its south edge and the lower one is mirrored (MX), so both
# face the pair's channel. Banks go from north to south in name order.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != $sram_count} {
  error "floorplan: expected $sram_count instances of $sram_master, found [llength $srams]"
}

set column_x [expr {$core_x1 - $sram_width}]
set top [expr {$core_y1}]
set column {}
if {$sram_count == 1} {
  # One macro, flush with the north and east core edges, its pins facing south.
  set y [expr {$top - $sram_height}]
  lappend column [list [lindex $srams 0] $y R0]
  set top [expr {$y - $sram_pair_gap}]
} else {
  foreach {upper lower} $srams {
    set upper_y [expr {$top - $sram_height}]
    set lower_y [expr {$upper_y - $sram_channel - $sram_height}]
    lappend column [list $upper $upper_y R0] [list $lower $lower_y MX]
    set top [expr {$lower_y - $sram_pair_gap}]
  }
}
foreach entry $column {
  lassign $entry inst y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($column_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set column_y0 [expr {$top + $sram_pair_gap}]

# Rows stop at the macros with the pin-side halo. The outer sides get a wider hard blockage, and
# the gap between the pairs is closed.
cut_rows -halo_width_x $sram_halo_pin -halo_width_y $sram_halo_pin
foreach entry $column {
  lassign $entry inst y orient
  set y0 [expr {$y - ($orient eq "MX" ? $sram_halo_outer : $sram_halo_pin)}]
  set y1 [expr {$y + $sram_height + ($orient eq "MX" ? $sram_halo_pin : $sram_halo_outer)}]
  create_blockage -region [list [expr {$column_x - $sram_halo_outer}] [expr {max($y0, $core_y0)}] \
                                $core_x1 [expr {min($y1, $core_y1)}]]
}

# SCAN SWAP
source flow/scan_swap.tcl

# PIN-EDGE ROWS
# A level may keep the registers that drive and load a macro in the rows just under its pin edge:
# a region of sram_pin_rows rows below the pin-side halo, across the macro's width, holds the
# instances named in sram_pin_row_cells. Other cells may still use it. It is made after the scan
# swap, which replaces the flops.
if {[info exists sram_pin_rows] && $sram_pin_rows > 0} {
  set pin_edge [expr {$column_y0 - $sram_halo_pin}]
  set rows_y1 [expr {$core_y0 + $row_height * floor(($pin_edge - $core_y0) / $row_height + 1e-6)}]
  set rows_y0 [expr {$rows_y1 - $sram_pin_rows * $row_height}]
  set region [odb::dbRegion_create $block sram_pin_rows]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($column_x * $dbu)}] [expr {round($rows_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($rows_y1 * $dbu)}]
  set group [odb::dbGroup_create $region sram_pin_rows]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $sram_pin_row_cells {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} { error "floorplan: no instance matches the pin-edge rows' patterns" }
  puts [format "floorplan: %d instances in the %d rows under the SRAM pin edge (y %.2f to %.2f um)" \
    $members $sram_pin_rows $rows_y0 $rows_y1]
}

# PINS
# Bits of a bus are placed in index order, so lane 0 comes first along each edge.
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> bit index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {![llength $found]} { error "pins: no port matches $pattern" }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc place_pin_row {edge position pitch patterns} {
  global die_width die_height
  global pin_layer_vertical pin_layer_horizontal pin_size_vertical pin_size_horizontal
  foreach pattern $patterns {
    foreach name [port_bits $pattern] {
      switch $edge {
        south { set layer $pin_layer_vertical; set size $pin_size_vertical; set at [list $position 0] }
        north { set layer $pin_layer_vertical; set size $pin_size_vertical; set at [list $position $die_height] }
        east  { set layer $pin_layer_horizontal; set size $pin_size_horizontal; set at [list $die_width $position] }
      }
      place_pin -pin_name $name -layer $layer -location $at -pin_size $size -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
  }
  return $position
}

set south_start [expr {$core_x0 + 2 * $pin_pitch}]
place_pin_row south $south_start $pin_pitch {clk_dsp}
set next [place_pin_row south [expr {$south_start + 8 * $pin_pitch}] $pin_pitch {afe_adc_data}]
set south_end [place_pin_row south [expr {$next + 4 * $pin_pitch}] $pin_pitch {afe_phase_code}]

# The north row must end west of the SRAM column, so its pitch shrinks to fit a small core.
set north_groups {
  {tx_copy}
  {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr}
  {pclk presetn rst_dsp_n}
  {scan_en scan_mode scan_in scan_out}
}
set north_count 0
foreach group $north_groups {
  foreach pattern $group { incr north_count [llength [port_bits $pattern]] }
}
set north_start [expr {$core_x0 + 4 * $site_width}]
set north_span [expr {$column_x - $sram_halo_outer - $north_start}]
set north_pitch [expr {min($pin_pitch, $site_width * floor($north_span / ($north_count + 12) / $site_width))}]
set next $north_start
foreach group $north_groups {
  set next [expr {[place_pin_row north $next $north_pitch $group] + 3 * $north_pitch}]
}
set north_end $next

set east_end [place_pin_row east [expr {$core_y0 + 10 * $pin_pitch_east}] $pin_pitch_east \
  {rs_symbol rs_valid rs_frame_start}]

if {$north_end > $column_x - $sram_halo_outer || $south_end > $die_width / 2 || $east_end > $column_y0} {
  error "pins: a row runs past its half of the edge"
}

# POWER GRID
# Metal1 rails climb to the TopMetal1 straps, which are the block's supply pins. Metal5 straps join
# the TopMetal1 straps of each net across the core, each centred on a rail of its own net so that
# no via stack of the other net lies under it. Over the SRAMs, denser Metal5 straps cross the
# macros' Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  {*}[expr {$tm1_spacing eq "" ? {} : [list -spacing $tm1_spacing]}] -extend_to_boundary
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing $m5_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_width -pitch $m5_sram_pitch \
  -offset $m5_sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

report_design_area

write_db $results/1_floorplan.odb
