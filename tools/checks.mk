# SIMULATION CHECKS
# Gate-level runs use the kit's cell models without timing. A check passes only when the simulator
# exits 0 and the bench has printed its PASS line.
CHECK_DIR    ?= build/checks
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS  := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CHECK    := $(SIM_RUN) -nospecify --seed 1

SCAN_NETLIST ?= $(PNR_DIR)/6_final.v
SCAN_CHAINS  ?= $(PNR_DIR)/scan_chains.txt
X_NETLIST    ?= $(SYNTH_NETLIST)
X_SOURCES    ?= $(SOURCES)

# name, command, prefix of the bench's messages
define sim_check
	@mkdir -p $(CHECK_DIR)
	@echo "$(2)" > $(CHECK_DIR)/$(1).cmd
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -h -E '^$(3)|ERROR|FATAL|[Ee]rror:' $(CHECK_DIR)/$(1).log | tail -n 24; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3): PASS' $(CHECK_DIR)/$(1).log; then \
	    echo "$(1): FAIL (exit $$status, log $(CHECK_DIR)/$(1).log)"; exit 1; fi
endef

.PHONY: scan-shift control-x control-x-rtl control-x-netlist

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call sim_check,scan_shift,$(SIM_CHECK) --top scan_shift_tb tests/scan/scan_shift_tb.sv \
	  $(SCAN_NETLIST) $(CELL_MODELS) +chains=$(SCAN_CHAINS),scan shift)

control-x: control-x-rtl control-x-netlist

control-x-rtl:
	$(call sim_check,control_x_rtl,$(SIM_CHECK) --top control_x_tb tests/xcheck/control_x_tb.sv \
	  $(X_SOURCES) $(CELL_MODELS),control x)

control-x-netlist: $(X_NETLIST)
	$(call sim_check,control_x_netlist,$(SIM_CHECK) --top control_x_tb tests/xcheck/control_x_tb.sv \
	  $(X_NETLIST) $(CELL_MODELS),control x)
