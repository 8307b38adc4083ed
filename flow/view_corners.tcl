# Liberty of each hand-off corner. The SRAM has no -40 C view, so the fast corner takes its -55 C one.
set view_libs [dict create \
  slow_1p08V_125C [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ_1p20V_25C   [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
