# ECHO UNIT BENCH
# The echo canceller of the working tree runs beside release 1.1's, renamed, on the same stimulus,
# and every output is compared in every cycle. ECHO_UNIT_RTL selects another file for the unit under
# test. The release copy takes its package and clock gate wrapper from the release as well.
ECHO_UNIT_DIR      := build/echo_unit
ECHO_UNIT_RTL      ?= rtl/rxdsp_echo.sv
ECHO_UNIT_SEED     ?= 1
ECHO_UNIT_CYCLES   ?= 300000
ECHO_UNIT_RELEASE  := $(ECHO_UNIT_DIR)/rxdsp_echo_release.sv
ECHO_UNIT_RENAME   := -e 's/\<rxdsp_echo\>/rxdsp_echo_release/g' -e 's/\<rxdsp_pkg\>/rxdsp_pkg_release/g' \
                      -e 's/\<rxdsp_clock_gate\>/rxdsp_clock_gate_release/g'
ECHO_UNIT_CELLS     = $(filter %/sg13g2_stdcell.v %/sg13g2_udp.v,$(CELL_MODELS))

$(ECHO_UNIT_RELEASE): tests/echo_unit/echo_unit.mk
	@mkdir -p $(ECHO_UNIT_DIR)
	@for file in rxdsp_pkg rxdsp_clock_gate rxdsp_echo; do \
	  git show $(RELEASE_COMMIT):rtl/$$file.sv | sed $(ECHO_UNIT_RENAME) || exit 1; \
	done > $@.new && mv $@.new $@

echo-unit: $(ECHO_UNIT_RELEASE)
	$(call sim_check,echo_unit,$(SIM_CHECK) --top echo_unit_tb $(ECHO_UNIT_RELEASE) rtl/rxdsp_pkg.sv \
	  rtl/rxdsp_clock_gate.sv $(ECHO_UNIT_RTL) tests/echo_unit/echo_unit_tb.sv $(ECHO_UNIT_CELLS) \
	  +seed=$(ECHO_UNIT_SEED) +cycles=$(ECHO_UNIT_CYCLES),echo unit)

.PHONY: echo-unit
