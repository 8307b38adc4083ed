# LEVEL rxdsp_compact
# Release 1.2's netlist in the compact outline of the specification's section "Compact derivative".
# Read after flow/settings.tcl; whatever is not set here is release 1.2's.

# FLOORPLAN
# 1.3:1 east-west with release 1.2's core-to-die margins: a die of 1,547.52 x 1,190.70 um
# (1,842,632 um2). The netlist fills about 66% of the core at the floorplan.
set core_width 1528.32 ;# 3,184 sites
set core_height 1175.58 ;# 311 rows
set utilization_limit 0.70

# POWER GRID
# Release 1.2's layers, widths and rules, with TopMetal1 at 75.6 um a net. Release 1.2 alternates
# the nets every 37.8 um, which leaves the rail ends of one net up to 74 um from a strap of their
# own; its worst drop was at such an end. Here each VSS strap has its VDD strap 5 um to the east,
# and the 21 pairs are centred on the core, so that every rail end lies within 13.2 um of its net.
set tm1_offset 8.16
set tm1_spacing 2.80

# PLACEMENT
# The compact core is 70% full, and at the shared density of 0.62 global placement spread the units
# over it: on release 1.9's netlist the workload took 39.00 mW against the goal of 38.7 mW, 0.75 mW
# above rxdsp's layout of the same netlist, most of it in the switching of longer nets. Packed at
# 0.68 the same netlist took 38.58 mW, setup +0.47 ns and hold +0.08 ns by sign-off's checks; 0.66
# gave 38.85 and 0.70 gave 38.48 with 7 ps of hold (run record "Release 1.9").
set place_density 0.68

# CLOCK TREE
# Sign-off holds register clock pins to 150 ps at the typical corner. From the layout constraints'
# 0.22 ns the tree aims at 169 ps at the slow corner, which came to 104 ps at the typical one on the
# release 1.7 layout: the tree was sized for a slew that sign-off does not ask, and took 5.56 mW of
# the workload's 38.75 mW against the goal of 38.7 mW. The compact level aims its leaves at 200 ps
# at the slow corner (118 ps at the typical one, a fifth under the limit), which builds clk_dsp's
# tree with 641 buffers where 746 stood (run record "Release 1.7: the compact clock tree for power").
lappend cts_args -max_slew 0.20
# A leaf cluster is filled up to the fanout limit of 8 or to a span of 300 um. On the release 1.8
# layout the span held the leaves of clk_dsp to 6.1 sinks on average: 601 leaves and 707 tree
# buffers, 6.09 mW in the clock network and 39.05 mW in all. A span of 450 um fills them to 6.9
# (533 leaves, 637 buffers, 5.61 mW, 38.55 mW), with the slew aim, the skew bound and sign-off's
# clock checks met (run record "Release 1.8").
lappend cts_args -sink_clustering_max_diameter 450

# REPAIR ON THE ROUTED DATABASE
# Sign-off's slow corner takes 1.12 times the extraction rules' capacitance. On the first release
# 1.7 layout one capture register's output, routed from the lower pair's channel to the upper one,
# came to 300.6 fF there against its limit of 300 fF, which the router's own figures met. The routed
# nets are therefore repaired with 12% of each capacitance limit in hand (flow/5_repair.tcl).
set routed_design_args {-cap_margin 12}

# SPARE CELLS
# Groups on a grid over the standard-cell area, about 1% of the logic cells. Each group holds the
# gates below, inputs tied and outputs open, dont_touch and outside the chains, and two scan flops
# on clk_dsp behind a clock gate whose enable is scan_en and whose test enable is tied low; the
# flops are stitched into the chains like every other flop.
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
# Group centres: a grid of 8 columns by 6 rows over the core, keeping those that fall on rows
# outside the SRAM column and its halo.
set spare_grid_columns 8
set spare_grid_rows 6
