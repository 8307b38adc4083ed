# LAYOUT CONSTRAINTS OF LEVEL rxdsp_sram2048
# The layout stages read these, not the functional mode's file, so the two-cycle read is sourced
# here too; without it repair would chase a path inside the macro.
source constraints/layout.sdc
source constraints/sram2048/read_path.sdc
