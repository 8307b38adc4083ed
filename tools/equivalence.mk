# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its working folder, so the job
# runs in the resolved folder with run-time copies of its inputs in in/. Only exit 0 passes.
# - control_rule is off because the two clocks are unrelated. Pulses and crossings are left to the
#   crossing check of sign-off.
# - scan_en is held at 0, so the scan muxes are compared in functional mode. scan_mode stays free,
#   since the RTL has the same reset bypass.
# - scan_out is taken off the reference and off a copy of the netlist, because stitching rewires it.
# - Both designs start from reset, because the crossing hold registers have none.
EQUIV_DIR      ?= build/equivalence
EQUIV_NETLIST  ?= $(PNR_DIR)/2_place.v
EQUIV_STAGES   ?= $(SYNTH_DIR)/stages
EQUIV_WALL_S   ?= 900
EQUIV_THREADS  ?= 4
EQUIV_GOLDEN_X ?= free
EQUIV_LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# The module header and the output declaration lose scan_out, which becomes a plain wire.
EQUIV_STRIP = perl -0pe 's{(module\s+$(TOP)\s*\()(.*?)\);}{my ($$a,$$h)=($$1,$$2); $$h =~ s/\s*,\s*scan_out\b//; $$h =~ s/\bscan_out\s*,\s*//; "$$a$$h);"}se; s{^(\s*)output\s*\[7:0\]\s*scan_out\s*;}{$$1wire [7:0] scan_out;}m'

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(word 1,$(EQUIV_LIBS)) $(EQUIV_DIR)/in/cells.lib
	cp $(word 2,$(EQUIV_LIBS)) $(EQUIV_DIR)/in/sram.lib
	if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages; \
	  else echo "equivalence: no synthesis stages in $(EQUIV_STAGES), the search runs without hints"; fi
	$(SYNTH) ref --top $(TOP) --lib $(EQUIV_DIR)/in/cells.lib --lib $(EQUIV_DIR)/in/sram.lib \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v \
	  $(SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(EQUIV_STRIP) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@if grep -q -E '^\s*output\b.*\bscan_out\b' $(EQUIV_DIR)/in/net.v; then \
	  echo "equivalence: FAIL, scan_out is still an output of the netlist copy"; exit 1; fi
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@GOLDEN_X@/$(EQUIV_GOLDEN_X)/' -e 's/@THREADS@/$(EQUIV_THREADS)/' \
	  -e 's/@WALL_S@/$(EQUIV_WALL_S)/' tools/equivalence.yaml.in > $(EQUIV_DIR)/job.yaml
	test -d $(EQUIV_DIR)/in/stages || sed -i '/^hints:/d' $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h -E 'Verdict|Found difference|diagnosis' eqcheck.out | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi; \
	  echo "equivalence: PASS"
