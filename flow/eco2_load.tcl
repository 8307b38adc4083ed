source flow/settings.tcl

# The spliced DEF becomes the database that the final stage reads.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results/5_eco2.def

# DONT_TOUCH
# DEF carries no dont_touch. The spare gates (the inverters taken included), their ties and the tie
# nets get it again, as the spare stage gave it, so that a later repair leaves them alone.
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(.*)$} [$inst getName] -> kind] && ![regexp {^(clock_gate|flop\d+)$} $kind]} {
    $inst setDoNotTouch 1
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr nets
  }
}
set report [open $reports/eco2_load.rpt w]
puts $report "dont_touch: $cells spare cells, $nets tie nets"
close $report
write_db $results/5_eco2.odb
