# FUNCTIONAL MODE OF LEVEL rxdsp_sram2048
# Release 1.3's functional constraints and the level's two-cycle read.
source constraints/func.sdc
source constraints/sram2048/read_path.sdc
