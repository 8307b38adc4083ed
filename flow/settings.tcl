# PATHS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(PNR_DIR)
set reports $::env(PNR_DIR)/reports
set netlist $::env(SYNTH_NETLIST)
set top rxdsp
set sdc constraints/layout.sdc
file mkdir $reports

# KIT
# The layout takes the flow platform's LEF views, which sign-off reads the DEF with (their via rules
# and TopMetal1 pitch differ from the kit's). Timing takes the kit's Liberty, whose SRAM view has a
# usable capacitance limit on A_DOUT.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set corners {slow fast}
set corner_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules

# Repair may use buffers, inverters, delay cells and logic, never latches, clock gates, bus holders,
# three-state drivers or new scan flops.
set dont_use_cells {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}

# FLOORPLAN
# The outline was fixed at RTL freeze: 54% of the frozen scan netlist at 1.3:1.
set core_width 1674.72 ;# 3,489 sites
set core_height 1288.98 ;# 341 rows
set core_margin_x 9.60 ;# 20 sites
set core_margin_y 7.56 ;# 2 rows
set utilization_limit 0.58
set site CoreSite
set site_width 0.48
set row_height 3.78
set scan_area_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# SRAM COLUMN
set sram_channel 60.0 ;# pin side to pin side within a pair
set sram_pair_gap 40.0 ;# two outer halos between the pairs
set sram_halo_outer 20.0
set sram_halo_pin 2.0

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_size_vertical {0.30 1.00}
set pin_size_horizontal {1.00 0.30}
set pin_pitch 4.80 ;# 10 tracks of Metal2
set pin_pitch_east 4.20 ;# 10 tracks of Metal3

# POWER GRID
set rail_width 0.44
set tm1_width 2.20
set tm1_pitch 75.60
set tm1_offset 13.60
set tm1_spacing {} ;# VDD and VSS alternate
set m5_width 2.00
set m5_pitch 151.20 ;# 40 rows
set m5_offset 32.13 ;# VSS strap midway between the rails of rows 8 and 9
set m5_spacing 69.82 ;# VDD strap midway between the rails of rows 27 and 28
set m5_sram_width 2.00
set m5_sram_pitch 20.00
set m5_sram_offset 4.00

# PLACEMENT
set place_density 0.62
set tie_separation 5.0

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Leaves take up to 8 sinks, the fanout limit. A cluster diameter of 300 um lets them fill, where
# 60 um left about four sinks a leaf.
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 300 \
  {*}$::env(PNR_CTS_ARGS)]

# REPAIR
set setup_margin 0.0
set hold_margin 0.10 ;# address and data hold into the SRAMs

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SPARE CELLS
# None at this level; a level that has them lists its groups' cells and grid in its own settings.
set spare_cells {}

# LEVEL
# A derivative level sets its own outline, pins, grid, placement and spare cells in a file of its
# own, read last.
if {[info exists ::env(LAYOUT_LEVEL_SETTINGS)] && $::env(LAYOUT_LEVEL_SETTINGS) ne ""} {
  source $::env(LAYOUT_LEVEL_SETTINGS)
}
