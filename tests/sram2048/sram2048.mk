# ONE-SRAM READ SIMULATION
# The cases nearest the two-cycle read's exception, on the level's own RTL with its assertions on.
# SRAM2048_CAPTURE and SRAM2048_REGS swap the capture unit or the register block for a copy, which
# is how the failing copies are run.
SRAM2048_CAPTURE ?= rtl/sram2048/rxdsp_capture.sv
SRAM2048_REGS    ?= rtl/rxdsp_regs.sv
SRAM2048_READ    ?= sram2048_read
SRAM2048_SOURCES  = $(patsubst rtl/rxdsp_regs.sv,$(SRAM2048_REGS),$(patsubst rtl/sram2048/rxdsp_capture.sv,$(SRAM2048_CAPTURE),\
                    $(shell python3 -c 'import json; print(" ".join(json.load(open("design_sram2048.json"))["files"]))')))

# The cell models hold the 2048x64 SRAM only at this level, so another level's make hands over.
ifeq ($(LEVEL),rxdsp_sram2048)
sram2048-read-sim:
	$(call sim_check,$(SRAM2048_READ),$(SIM_CHECK) --top sram2048_read_tb tests/sram2048/read_tb.sv \
	  $(SRAM2048_SOURCES) $(CELL_MODELS),sram2048 read)

sram2048-read-sim-dsp-reset:
	$(call sim_check,sram2048_read_dsp_reset,$(SIM_CHECK) --top sram2048_read_tb tests/sram2048/read_tb.sv \
	  $(SRAM2048_SOURCES) $(CELL_MODELS) +case=dsp_reset,sram2048 read)
else
sram2048-read-sim sram2048-read-sim-dsp-reset:
	@$(call level_make,rxdsp_sram2048) $@
endif

# SHORT RST_DSP_N PULSES WITH FOUR SRAMS
# The same case on the four-SRAM RTL, whose 512x64 macros are only in the cells of level rxdsp. The
# SRAM-pin checks name the one-SRAM level's macro and are left out there.
ifeq ($(LEVEL),rxdsp)
four-sram-read-sim-dsp-reset:
	$(call sim_check,four_sram_read_dsp_reset,$(SIM_CHECK) +define+WITHOUT_SRAM_PINS \
	  --top sram2048_read_tb tests/sram2048/read_tb.sv $(SOURCES) $(CELL_MODELS) +case=dsp_reset,sram2048 read)
else
four-sram-read-sim-dsp-reset:
	@$(call level_make,rxdsp) $@
endif

sram2048-mutants:
	tests/sram2048/mutant_copies.sh

.PHONY: sram2048-read-sim sram2048-read-sim-dsp-reset four-sram-read-sim-dsp-reset sram2048-mutants
