# LEVEL rxdsp_sram2048
# The one-SRAM derivative of the specification's section "One-SRAM derivative": its own netlist
# with the capture buffer in one 2048x64 macro, in an outline about 1.3:1 with the compact level's
# core-to-die margins. Read after flow/settings.tcl; whatever is not set here is release 1.2's.

# SRAM
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set sram_count 1
set sram_lef $platform/lef/$sram_master.lef
set corner_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# The layout constraints add the two-cycle read.
set sdc constraints/sram2048/layout.sdc

# FLOORPLAN
# Core 1,476.00 x 1,134.00 um, die 1,495.20 x 1,149.12 um (1,718,164 um2, under the 1,720,000 um2
# goal by three site columns). The macro sits flush with the north and east core edges with its
# pins on the south edge: a 20 um halo on its west side and 2 um on its pin side.
set core_width 1476.00 ;# 3,075 sites
set core_height 1134.00 ;# 300 rows
set utilization_limit 0.70

# PIN-EDGE ROWS
# The capture registers that drive the macro's inputs and load its read data, and their clock
# gates, sit in the six rows under the pin edge, so the paths to the pins are a short select and a
# short wire.
set sram_pin_rows 6
set sram_pin_row_cells {
  u_capture.stage2_word* u_capture.stage2_address* u_capture.stage2_valid* u_capture.read_word*
  u_capture.u_stage2_gate.* u_capture.u_read_gate.*
}

# POWER GRID
# The compact level's grid. Twenty TopMetal1 VSS-VDD pairs at 75.6 um, centred on the narrower core.
set tm1_offset 17.50
set tm1_spacing 2.80

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# The compact level's groups and grid. The rows within 40 um of the macro's pin edge are kept for
# the capture registers that drive it.
set spare_cells {
  nand2_a sg13g2_nand2_1 nand2_b sg13g2_nand2_1 nor2_a sg13g2_nor2_1 nor2_b sg13g2_nor2_1
  inv1_a sg13g2_inv_1 inv1_b sg13g2_inv_1 inv4 sg13g2_inv_4 mux2 sg13g2_mux2_1 ao21 sg13g2_a21o_1
  buf2 sg13g2_buf_2 buf8 sg13g2_buf_8
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flops_per_group 2
set spare_clock_gate sg13g2_slgcp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_grid_columns 8
set spare_grid_rows 6
set spare_macro_pin_rows 40.0
