# WORKLOAD ACTIVITY
# Placement and repair price power with the port activity of the sign-off workload. The simulator
# runs the workload on the RTL and dumps the testbench and the block's ports; one window of it,
# inside training with every loop adapting, is kept for the layout stages. The router's
# set_power_test reads it through tools/power_test.tcl, and tools/power_test_off.tcl sets it aside
# for the setup repair of global route.
# The one-SRAM level runs its own RTL, in a folder of its own.
ACTIVITY_DIR     := build/activity$(if $(filter rxdsp_sram2048,$(LEVEL)),-sram2048)
ACTIVITY_FROM_NS := 40000
ACTIVITY_TO_NS   := 56400
export POWER_TEST_VCD  := $(ACTIVITY_DIR)/workload_window.vcd
export POWER_TEST_HOOK := tools/power_test.tcl
export POWER_TEST_OFF_HOOK := tools/power_test_off.tcl

$(ACTIVITY_DIR)/activity.sum: FORCE
	$(call content_sum,$(SOURCES) tb/rxdsp_tb.sv tb/rxdsp_model.sv tools/activity.mk scripts/vcd_window.py)

$(POWER_TEST_VCD): $(ACTIVITY_DIR)/activity.sum
	@mkdir -p $(ACTIVITY_DIR)
	@$(SIM_RUN) -nospecify --seed 1 --top rxdsp_tb tb/rxdsp_model.sv tb/rxdsp_tb.sv $(SOURCES) $(CELL_MODELS) \
	  +test=workload +period_ns=8 -vcd $(ACTIVITY_DIR)/workload.vcd --public-depth 2 \
	  > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -5 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@test "$$(tail -n 1 $(ACTIVITY_DIR)/workload.log)" = "BENCH PASS" || { echo "activity: workload run failed"; exit 1; }
	python3 scripts/vcd_window.py $(ACTIVITY_DIR)/workload.vcd $@ --from-ns $(ACTIVITY_FROM_NS) --to-ns $(ACTIVITY_TO_NS)
	@rm -f $(ACTIVITY_DIR)/workload.vcd

activity: $(POWER_TEST_VCD)

.PHONY: activity
