# SHORT RST_DSP_N PULSES IN CONFIGURATION TRANSFERS
# Runs on the level's own sources. RESET_PULSE_REGS swaps the register block for another copy, which
# is how an older one is run, and RESET_PULSE_STEP = 1 sweeps every offset at every width.
RESET_PULSE_REGS    ?=
RESET_PULSE_STEP    ?= 6
RESET_PULSE_NAME    ?= reset_pulse
RESET_PULSE_TIMEOUT ?= 900
RESET_PULSE_SOURCES  = $(if $(RESET_PULSE_REGS),$(patsubst %rtl/rxdsp_regs.sv,$(RESET_PULSE_REGS),$(SOURCES)),$(SOURCES))

# The wall-clock limit catches a run that stalls without advancing simulated time.
reset-pulse-sim: $(LEVEL_COPY)
	$(call sim_check,$(RESET_PULSE_NAME),timeout $(RESET_PULSE_TIMEOUT) $(SIM_CHECK) --top config_pulse_tb \
	  tests/reset_pulse/config_pulse_tb.sv $(RESET_PULSE_SOURCES) $(CELL_MODELS) +step=$(RESET_PULSE_STEP),reset pulse)

# Every offset at every width, for the own checks.
reset-pulse-sim-full:
	@$(MAKE) --no-print-directory reset-pulse-sim RESET_PULSE_STEP=1 RESET_PULSE_NAME=reset_pulse_full

.PHONY: reset-pulse-sim reset-pulse-sim-full
