set top $env(UNIT_TOP)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $env(UNIT_THREADS)

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# CELLS
# The cell choice of the block's own synthesis, so that the unit netlist is built the same way.
set_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach box $env(UNIT_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(UNIT_FILES)
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# No constraints are read: the netlist only has to carry the function into the proofs.
synthesize -effort low -stages $env(UNIT_STAGES)
write_netlist $env(UNIT_NETLIST)
