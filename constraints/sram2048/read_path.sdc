# TWO-CYCLE SRAM READ (level rxdsp_sram2048 alone)
# The 2048x64 macro reads in 9.0 ns at the slow corner (about 9.45 ns with the 5% derate), more than
# the 8.0 ns period. The level drops the macro's input stage: the macro reads at the edge after
# read_start, and the read-data register u_capture.read_word loads at the edge after that (its
# clock gate is enabled by read_valid2), so the word has two cycles from A_CLK through A_DOUT. The
# exception holds only while the macro is not accessed in the cycle after a read and the register
# loads exactly two edges after the read's edge. The capture unit's assertions
# a_no_access_after_read, a_load_two_edges_after_read and a_load_only_after_read state both in every
# simulation of the level's RTL; each was seen to fail on a copy that breaks it. Only paths through
# A_DOUT into the read-data register are covered; every other macro path keeps one cycle.
set_multicycle_path -setup 2 -through [get_pins u_capture.u_sram.u_ram/A_DOUT*] -to [get_cells u_capture.read_word*]
# Hold stays at the launch edge, as on a one-cycle path: -setup 2 alone would move it one edge
# later. The word that the macro starts at its read edge must not reach the register's capture at
# that same edge.
set_multicycle_path -hold 1 -through [get_pins u_capture.u_sram.u_ram/A_DOUT*] -to [get_cells u_capture.read_word*]
