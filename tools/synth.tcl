set top $env(SYNTH_TOP)
set sources $env(SYNTH_FILES)
set constraints $env(SYNTH_SDC)
set netlist $env(SYNTH_NETLIST)
set reports [file dirname $netlist]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The level's SRAM master; release 1.2's 512x64 unless the level names another.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists env(SYNTH_SRAM)] && $env(SYNTH_SRAM) ne ""} {
  set sram $env(SYNTH_SRAM)
}

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The SRAM view comes last because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Wire estimates from the kit's layers, in place of the library's wire-load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# CELLS
# Flops with a QN output have no scan twin of the same footprint, latches and three-state drivers
# have no place in this design, and the clock gates come only from the RTL wrappers. Hold padding is
# left to layout.
set_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Layout keeps every buffer that synthesis builds.
set_layout_estimate -figures {hand_over 0}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so the sign-off RTL check and the
# equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_slang -top $top {*}$sources
set_reset_inputs $env(SYNTH_RESETS)
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
# A level's own constraints in a subfolder source the shared ones beside them.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $constraints

# SYNTH_POWER prices switching and leakage beside area and timing.
set power_price {}
if {[info exists env(SYNTH_POWER)] && $env(SYNTH_POWER) ne ""} {
  set power_price [list -power $env(SYNTH_POWER)]
}
synthesize -effort $env(SYNTH_EFFORT) {*}$power_price

report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
write_register_record $reports/registers.tsv
write_netlist $netlist
