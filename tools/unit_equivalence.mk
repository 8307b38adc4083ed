# UNIT EQUIVALENCE
# Every unit of the working tree but the echo canceller, the register block and the timing loop is
# proved equal to its release 1.1 version. The register block's handshakes toward clk_dsp and the
# frozen timing loop changed in release 1.6 (specification, sections Configuration handshake and
# Timing recovery), so those two are judged by the testbench alone.
# Each unit is proved alone: the units it instantiates are black boxes on both sides, except the
# wrappers of the clock gate, the SRAM and the synchronizers, which are small and taken in whole.
# The top is proved with every unit boxed, which covers the echo canceller's connections.
# UNIT_EQ_RTL points the head side at another copy of rtl/. Any proof that ends without a pass,
# a time-out included, fails the target.
UNIT_EQ_DIR      ?= build/unit_equivalence
UNIT_EQ_RTL      ?= rtl
UNIT_EQ_THREADS  ?= 4
UNIT_EQ_WALL_S   ?= 300
UNIT_EQ_SKIPPED  := rxdsp_echo rxdsp_regs rxdsp_timing
UNIT_EQ_WRAPPERS := rxdsp_clock_gate rxdsp_sram rxdsp_sync rxdsp_reset_sync
UNIT_EQ_HEAD      = $(addprefix $(UNIT_EQ_RTL)/,$(notdir $(SOURCES)))

.PHONY: unit-equivalence
unit-equivalence: $(RELEASE_DIR)/rtl.done
	@mkdir -p $(UNIT_EQ_DIR)
	@start=$$(date +%s); \
	release="$(RELEASE_DIR)/rtl/rxdsp_pkg.sv $$(ls $(RELEASE_DIR)/rtl/*.sv | grep -v '/rxdsp_pkg.sv$$')"; \
	head="$(UNIT_EQ_HEAD)"; \
	names() { for file in $$*; do basename $$file .sv; done | grep -v '^rxdsp_pkg$$' | sort; }; \
	modules=$$( { names $$release; names $$head; } | sort -u); \
	if cmp -s $(UNIT_EQ_RTL)/rxdsp_pkg.sv $(RELEASE_DIR)/rtl/rxdsp_pkg.sv; then \
	  echo "unit equivalence: rxdsp_pkg is the text of release 1.1"; \
	else echo "unit equivalence: rxdsp_pkg differs from release 1.1, the units that import it judge it"; fi; \
	proved=0; failed=0; \
	for module in $$modules; do \
	  case " $(UNIT_EQ_SKIPPED) " in *" $$module "*) continue;; esac; \
	  if ! names $$release | grep -qx $$module; then \
	    echo "unit equivalence: $$module NOT PROVED, not in release 1.1"; failed=$$((failed+1)); continue; fi; \
	  if ! names $$head | grep -qx $$module; then \
	    echo "unit equivalence: $$module NOT PROVED, not in the working tree"; failed=$$((failed+1)); continue; fi; \
	  boxes=$$(echo "$$modules" | grep -v -x -e $$module $(addprefix -e ,$(UNIT_EQ_WRAPPERS)) | tr '\n' ' '); \
	  if UNIT_EQ_THREADS=$(UNIT_EQ_THREADS) UNIT_EQ_WALL_S=$(UNIT_EQ_WALL_S) tools/unit_equivalence.sh \
	    $$module $(UNIT_EQ_DIR)/$$module "$$head" "$$release" "$$boxes"; \
	  then proved=$$((proved+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "unit equivalence: $$proved proved, $$failed not proved ($$(( $$(date +%s) - start )) s)"; \
	test $$failed -eq 0
