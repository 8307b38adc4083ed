# LEVELS
# rxdsp is release 1.2's floorplan. rxdsp_compact lays the same RTL out in the compact outline, with
# spare cells, from a synthesis that prices switching power. rxdsp_compact_eco2 is ECO 2, a metal-only change of rxdsp_compact's
# routed layout for offset-binary ADC samples, from a patched copy of the RTL and testbench.
# rxdsp_sram2048 holds the capture buffer in one 2048x64 SRAM, from its own design file (its own
# capture unit and SRAM wrapper), synthesis, constraints on the two-cycle read and layout. Each
# level has its own layout settings, sign-off configuration and layout, sign-off, check and view
# folders, so that none overwrites another's results.
LEVELS      := rxdsp rxdsp_compact rxdsp_compact_eco2 rxdsp_sram2048
LEVEL       ?= rxdsp
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif

PNR_DIR_rxdsp                := build/pnr
SIGNOFF_OUT_rxdsp            := build/signoff/rxdsp
CHECK_DIR_rxdsp              := build/checks
VIEW_DIR_rxdsp               := build/views
LEVEL_SETTINGS_rxdsp         :=
PNR_DIR_rxdsp_compact        := build/pnr-compact
SIGNOFF_OUT_rxdsp_compact    := build/signoff/rxdsp_compact
CHECK_DIR_rxdsp_compact      := build/checks-compact
VIEW_DIR_rxdsp_compact       := build/views-compact
LEVEL_SETTINGS_rxdsp_compact := flow/rxdsp_compact.tcl flow/spares.tcl
PNR_DIR_rxdsp_compact_eco2        := build/pnr-eco2
SIGNOFF_OUT_rxdsp_compact_eco2    := build/signoff/rxdsp_compact_eco2
CHECK_DIR_rxdsp_compact_eco2      := build/checks-eco2
VIEW_DIR_rxdsp_compact_eco2       := build/views-eco2
LEVEL_SETTINGS_rxdsp_compact_eco2 := flow/rxdsp_compact.tcl
PNR_DIR_rxdsp_sram2048            := build/pnr-sram2048
SIGNOFF_OUT_rxdsp_sram2048        := build/signoff/rxdsp_sram2048
CHECK_DIR_rxdsp_sram2048          := build/checks-sram2048
VIEW_DIR_rxdsp_sram2048           := build/views-sram2048
LEVEL_SETTINGS_rxdsp_sram2048     := flow/rxdsp_sram2048.tcl flow/spares.tcl

# The one-SRAM level's macro, design file and constraints; the others keep release 1.2's.
SRAM2048          := $(filter rxdsp_sram2048,$(LEVEL))
export SRAM_MASTER := RM_IHPSG13_1P_$(if $(SRAM2048),2048x64,512x64)_c2_bm_bist
DESIGN_FILE       := design$(if $(SRAM2048),_sram2048).json

# A folder given on the command line wins. One in the environment does not, since a make of the
# other level may have exported it.
LEVEL_FOLDERS := PNR_DIR SIGNOFF_OUT CHECK_DIR VIEW_DIR
$(foreach folder,$(LEVEL_FOLDERS),$(if $(filter command line,$(origin $(folder))),,$(eval $(folder) := $($(folder)_$(LEVEL)))))
LEVEL_SETTINGS := $(LEVEL_SETTINGS_$(LEVEL))
export LAYOUT_LEVEL_SETTINGS := $(firstword $(LEVEL_SETTINGS))

# A make of another level, with that level's folders.
level_make = $(MAKE) --no-print-directory LEVEL=$(1) $(foreach folder,$(LEVEL_FOLDERS),$(folder)=$($(folder)_$(1)))

include tools/tools.mk
include tools/activity.mk
include tools/eco2.mk

TOP         := rxdsp
SYNTH_DIR   ?= build/synth$(if $(filter rxdsp_compact,$(LEVEL)),-compact)$(if $(filter rxdsp_compact_eco2,$(LEVEL)),-eco2)$(if $(SRAM2048),-sram2048)
STAMP_DIR    = $(PNR_DIR)/stamps
LOG_DIR      = $(PNR_DIR)/logs
SYNTH_SDC   := constraints/$(if $(SRAM2048),sram2048/)func.sdc
export FUNC_SDC := $(SYNTH_SDC)
MODE_SDC    := $(SYNTH_SDC) constraints/shift.sdc constraints/$(if $(SRAM2048),sram2048/)layout.sdc
SDC_FILES    = $(wildcard constraints/*.sdc $(if $(SRAM2048),constraints/sram2048/*.sdc))

# The design's sources and resets come from design.json, else every file in rtl/. ECO 2 takes the
# same files from its patched copy under build/.
ECO_COPY    := build/eco2
LEVEL_COPY  := $(if $(filter rxdsp_compact_eco2,$(LEVEL)),$(ECO_COPY)/design.json)
SOURCES     ?= $(addprefix $(if $(filter rxdsp_compact_eco2,$(LEVEL)),$(ECO_COPY)/),\
               $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null || ls rtl/*.sv))
RESETS      ?= rst_dsp_n presetn

export PNR_DIR
export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth floorplan place cts groute route final picture ci-flow clean-pnr FORCE
all: final

# A stage reruns when the content of its inputs changes, not their dates: the sum file is rewritten
# only when the hash of the listed files differs from the one it holds.
define content_sum
@mkdir -p $(dir $@)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_INPUTS = $(SOURCES) $(SYNTH_SDC) $(SDC_FILES) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/synth.sum: $(if $(filter rxdsp_compact_eco2,$(LEVEL)),$(ECO_COPY)/design.json) FORCE
	$(call content_sum,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(SYNTH_SDC)"
	@start=$$(date +%s); \
	  SYNTH_TOP=$(TOP) SYNTH_FILES="$(SOURCES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_RESETS="$(RESETS)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_POWER=$(SYNTH_POWER) SYNTH_SRAM=$(SRAM_MASTER) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/times.txt
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# ECO 2 SOURCES
# rtl/ and tb/ stay two's complement. ECO 2's patches are applied to a copy of both under build/, with a
# design file that names the copy.
$(ECO_COPY)/copy.sum: FORCE
	$(call content_sum,$(sort $(wildcard rtl/*.sv tb/*.sv)) design.json eco/eco2/rtl.patch eco/eco2/tb.patch \
	  scripts/eco_design.py)

$(ECO_COPY)/design.json: $(ECO_COPY)/copy.sum
	@rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $@
	@mkdir -p $(ECO_COPY)
	@cp -r rtl tb $(ECO_COPY)/
	@cd $(ECO_COPY) && for patch in rtl tb; do \
	  GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply $(CURDIR)/eco/eco2/$$patch.patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_COPY)

eco-copy: $(ECO_COPY)/design.json

$(ECO_COPY)/rtl/%.sv $(ECO_COPY)/tb/%.sv: $(ECO_COPY)/design.json
	@test -f $@

.PHONY: eco-copy

# LAYOUT
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/tracks.tcl flow/reports.tcl $(SDC_FILES) tools/tools.mk \
              $(LEVEL_SETTINGS)

# stage name, script, previous result, hook script, result
define stage
$(STAMP_DIR)/$(1).sum: $(3) FORCE
	$$(call content_sum,$(3) $(2) $$(FLOW_COMMON) $(4))

$(PNR_DIR)/$(5): $(STAMP_DIR)/$(1).sum
	@mkdir -p $(LOG_DIR)
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	  $$(PNR_RUN) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt

$(1): $(PNR_DIR)/$(5)
endef

# ECO 2 has no stage of its own from floorplan to route: it starts from rxdsp_compact's routed layout.
ifneq ($(LEVEL),rxdsp_compact_eco2)
$(eval $(call stage,floorplan,flow/1_floorplan.tcl,$(SYNTH_NETLIST),flow/scan_swap.tcl,1_floorplan.odb))
$(eval $(call stage,place,flow/2_place.tcl,$(PNR_DIR)/1_floorplan.odb,flow/scan_stitch.tcl $(POWER_TEST_VCD) $(POWER_TEST_HOOK),2_place.odb))
$(eval $(call stage,cts,flow/3_cts.tcl,$(PNR_DIR)/2_place.odb,$(POWER_TEST_VCD) $(POWER_TEST_HOOK),3_cts.odb))
$(eval $(call stage,groute,flow/4_groute.tcl,$(PNR_DIR)/3_cts.odb,$(POWER_TEST_VCD) $(POWER_TEST_HOOK) $(POWER_TEST_OFF_HOOK),4_groute.odb))

# The stages that repair price power with the workload's activity.
$(STAMP_DIR)/place.sum $(STAMP_DIR)/cts.sum $(STAMP_DIR)/groute.sum: $(POWER_TEST_VCD)
$(eval $(call stage,route,flow/5_route.tcl,$(PNR_DIR)/4_groute.odb,,5_route.odb))
endif

# ELECTRICAL REPAIR ON THE ROUTED DATABASE
# The compact level repairs its routed nets against the router's own extraction before the final
# stage (flow/5_repair.tcl, with the options of flow/rxdsp_compact.tcl); the other levels go from
# the routed database straight to the final stage.
ROUTED_REPAIR := $(filter rxdsp_compact,$(LEVEL))
FINAL_INPUT   := $(if $(ROUTED_REPAIR),5_repair,5_route)
ifneq ($(ROUTED_REPAIR),)
$(eval $(call stage,repair,flow/5_repair.tcl,$(PNR_DIR)/5_route.odb,,5_repair.odb))
endif

# ECO
# Repairs what the last sign-off run left on the routed database, with that run's parasitics, and
# routes only the changed nets. It writes 5_eco.odb beside the routed database; the final stage is
# then run from it with FINAL_FROM=5_eco.
eco: $(PNR_DIR)/5_route.odb
	ECO_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(PNR_RUN) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || (tail -30 $(LOG_DIR)/eco.log; exit 1)
	cat $(PNR_DIR)/reports/eco.rpt

# FINAL DATABASE AND GDS
KIT_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM    = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS    = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
              $(PLATFORM)/lef/$(SRAM_MASTER).lef
GDS_CELLS   = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MASTER).gds
GDS_MAP     = $(PLATFORM)/sg13g2.map

ifeq ($(LEVEL),rxdsp_compact_eco2)
# ECO 2
# The compact layout is built first and held to its digest. The ECO session holds every other net
# as special wiring, reconnects six spare inverters and routes only the nets it touched. Their
# wiring is spliced into the compact final DEF, which the final stage reads as its routed database.
# The scan chains are the compact level's.
ECO_BASE_DIR := $(PNR_DIR_rxdsp_compact)

eco-base:
	@$(call level_make,rxdsp_compact) final final-digest

$(STAMP_DIR)/final.sum: eco-base FORCE
	$(call content_sum,$(ECO_BASE_DIR)/6_final.def $(ECO_BASE_DIR)/scan_chains.txt flow/eco2.tcl tools/eco2.mk \
	  scripts/eco_splice.py flow/eco2_load.tcl flow/6_final.tcl flow/gds.py $(FLOW_COMMON))

$(PNR_DIR)/5_eco2.odb: $(STAMP_DIR)/final.sum
	@mkdir -p $(LOG_DIR) $(PNR_DIR)/reports
	@echo "eco2: flow/eco2.tcl, scripts/eco_splice.py, flow/eco2_load.tcl"
	@cp $(ECO_BASE_DIR)/scan_chains.txt $(PNR_DIR)/scan_chains.txt
	@start=$$(date +%s); \
	  ECO_BASE_DEF=$(ECO_BASE_DIR)/6_final.def $(PNR_RUN) flow/eco2.tcl > $(LOG_DIR)/eco2.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/eco2.log; exit 1; }; \
	  python3 scripts/eco_splice.py $(ECO_BASE_DIR)/6_final.def $(PNR_DIR)/eco2_3_routed.def $(PNR_DIR)/5_eco2.def \
	    --nets $(PNR_DIR)/reports/eco2.rpt --lef $(firstword $(GDS_LEFS)) > $(PNR_DIR)/reports/eco2_splice.rpt \
	    || { cat $(PNR_DIR)/reports/eco2_splice.rpt; exit 1; }; \
	  $(PNR_RUN) flow/eco2_load.tcl > $(LOG_DIR)/eco2_load.log 2>&1 || { tail -30 $(LOG_DIR)/eco2_load.log; exit 1; }; \
	  echo "eco2 $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt
	@head -n 1 $(PNR_DIR)/reports/eco2_splice.rpt

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/5_eco2.odb
	@echo "final: flow/6_final.tcl from 5_eco2, flow/gds.py"
	@start=$$(date +%s); \
	  FINAL_FROM=5_eco2 $(PNR_RUN) flow/6_final.tcl > $(LOG_DIR)/final.log 2>&1 || { tail -30 $(LOG_DIR)/final.log; exit 1; }; \
	  echo "final $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt
	@$(MAKE) --no-print-directory eco2-ndr-check
	$(KLAYOUT_RUN) -r flow/gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd gds_file=$@ -rd map_file=$(GDS_MAP) \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(LOG_DIR)/gds.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/gds.log; exit 1)

# New wires must keep the spacing of the clock tree's non-default rule, which the sign-off checks do
# not judge.
eco2-ndr-check:
	@test -f $(LOG_DIR)/final.log || { echo "eco2: FAIL, no final log"; exit 1; }
	@if grep -q "$(PNR_NDR_WARNING)" $(LOG_DIR)/final.log; then \
	  echo "eco2: FAIL, new wires lie inside the spacing of a non-default rule ($(LOG_DIR)/final.log)"; exit 1; \
	  else echo "eco2: no wire inside the spacing of a non-default rule"; fi

.PHONY: eco-base eco2-ndr-check
else
$(STAMP_DIR)/final.sum: $(PNR_DIR)/$(FINAL_INPUT).odb FORCE
	$(call content_sum,$(PNR_DIR)/$(FINAL_INPUT).odb flow/6_final.tcl flow/gds.py $(FLOW_COMMON))

$(PNR_DIR)/6_final.gds: $(STAMP_DIR)/final.sum
	@echo "final: flow/6_final.tcl from $(FINAL_INPUT), flow/gds.py"
	@start=$$(date +%s); \
	  FINAL_FROM=$(FINAL_INPUT) $(PNR_RUN) flow/6_final.tcl > $(LOG_DIR)/final.log 2>&1 || { tail -30 $(LOG_DIR)/final.log; exit 1; }; \
	  echo "final $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt
	$(KLAYOUT_RUN) -r flow/gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd gds_file=$@ -rd map_file=$(GDS_MAP) \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(LOG_DIR)/gds.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/gds.log; exit 1)

endif

final: $(PNR_DIR)/6_final.gds

# PICTURE
picture: $(PNR_DIR)/6_final.gds
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(PNR_DIR)/6_final.png PICTURE_WIDTH=1200 \
	  $(VIEWER_RUN) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -10 $(LOG_DIR)/picture.log; exit 1)

$(PNR_DIR)/6_final.def: $(PNR_DIR)/6_final.gds
	@test -f $@

# LONG MONITOR RUNS
# The long runs do not fit the sign-off bench, whose runs must stay under 40 s together: mse_long
# replayed pin for pin, mse_sizes (a window at each W from 3 to 7), mse_wrap (257 windows at W = 0)
# and the four presetn-alone cases whose firmware writes CTRL 1 to 2 ms after the walker, two of
# them soon after a start-up with no wait between its steps. Each
# runs on the RTL, the synthesized netlist and the final netlist, all side by side. A run passes
# only when the simulator exits 0 and the bench's last line is BENCH PASS.
LONG_DIR        := $(CHECK_DIR)/long
LONG_CASES_DIR  := build/cases-long
LONG_BENCH       = $(addprefix $(if $(filter rxdsp_compact_eco2,$(LEVEL)),$(ECO_COPY)/),tb/rxdsp_model.sv tb/rxdsp_tb.sv)
LONG_CASES      := mse_long preset_hold_fast preset_hold_slow quick_preset_fast quick_preset_slow
LONG_RUNS       := $(foreach case,$(LONG_CASES),$(case):+test=cases,+case=$(case),+cases_dir=$(LONG_CASES_DIR)/) \
                   mse_sizes:+test=mse_sizes mse_wrap:+test=mse_wrap

# The RTL of rxdsp_compact is rxdsp's, so that level runs only its own netlists, synthesized and final.
# ECO 2 runs its patched RTL and its own netlists with the patched testbench.
LONG_DESIGNS    := $(if $(filter rxdsp_compact,$(LEVEL)),synth final,rtl synth final)

long-runs: $(LONG_CASES:%=$(LONG_CASES_DIR)/%/length.hex) $(PNR_DIR)/6_final.v $(SYNTH_NETLIST) $(LEVEL_COPY) $(LONG_BENCH)
	@mkdir -p $(LONG_DIR)
	@for run in $(LONG_RUNS); do for design in $(LONG_DESIGNS); do \
	  case $$design in \
	    rtl) sources="$(SOURCES)";; \
	    synth) sources="$(SYNTH_NETLIST)";; \
	    final) sources="$(PNR_DIR)/6_final.v";; \
	  esac; \
	  name=$${run%%:*}; arguments=$$(echo $${run#*:} | tr , ' '); \
	  $(SIM_CHECK) --top rxdsp_tb $(LONG_BENCH) $$sources $(CELL_MODELS) $$arguments +period_ns=8 \
	    > $(LONG_DIR)/$${name}_$$design.log 2>&1 & \
	done; done; wait
	@failed=0; for run in $(LONG_RUNS); do for design in $(LONG_DESIGNS); do \
	  name=$${run%%:*}; log=$(LONG_DIR)/$${name}_$$design.log; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "long run: $$name on $$design passed"; \
	  else echo "long run: $$name on $$design FAILED ($$log)"; tail -n 3 $$log; failed=1; fi; \
	done; done; exit $$failed

.PHONY: long-runs

# The README's picture shows the floorplan without routing: the SRAM column, each unit's cells in
# its own colour, the pins by group and the clock root, drawn from the final DEF.
LAYOUT_PICTURE := doc/layout$(if $(filter rxdsp_compact,$(LEVEL)),_compact)$(if $(SRAM2048),_sram2048).png

$(LAYOUT_PICTURE): $(PNR_DIR)/6_final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $(PNR_DIR)/6_final.def --lef $(GDS_LEFS) --out $@

layout-picture: $(LAYOUT_PICTURE)

.PHONY: layout-picture

# STORED CASES
# The replay run of the testbench reads these. cases-check regenerates them under build/ and fails
# when any committed file differs from what the generator writes now.
CASES_DIR       := tests/cases
CASES_CHECK_DIR := build/cases-check

cases:
	python3 model/channel.py --out $(CASES_DIR)

# The committed cases only. mse_long (2.06 million cycles, 67 MB, about 15 minutes to write) and the
# four long presetn cases (150,000 to 300,000 cycles each) are written under build/ for the long runs.
cases-check:
	@rm -rf $(CASES_CHECK_DIR)
	@python3 model/channel.py --out $(CASES_CHECK_DIR) $(notdir $(wildcard $(CASES_DIR)/*))
	@if diff -rq $(CASES_DIR) $(CASES_CHECK_DIR); then echo "cases: committed cases match the generator"; \
	  else echo "cases: committed cases differ from the generator (make cases rewrites them)"; exit 1; fi

# The slicer-error monitor of the model against the channel's own noise, and the stored cases' reads.
# mse-check leaves out mse_long and says so; mse-check-long includes it.
mse-check:
	python3 model/mse_check.py

mse-check-long: $(LONG_CASES_DIR)/mse_long/length.hex
	python3 model/mse_check.py --long-case $(LONG_CASES_DIR)

# The long cases are written under build/ when the model or the generator changes.
$(LONG_CASES_DIR)/cases.sum: FORCE
	$(call content_sum,$(wildcard model/*.py))

$(LONG_CASES_DIR)/%/length.hex: $(LONG_CASES_DIR)/cases.sum
	@mkdir -p $(LONG_CASES_DIR)
	python3 model/channel.py --out $(LONG_CASES_DIR) $* > $(LONG_CASES_DIR)/$*.log 2>&1 \
	  || { tail -5 $(LONG_CASES_DIR)/$*.log; exit 1; }
	@tail -1 $(LONG_CASES_DIR)/$*.log

.PHONY: cases cases-check mse-check mse-check-long

# RELEASE 1.1 INTERFACE
# The frozen check of sign-off compares the final layout's ports, pins, pin order and outline with
# release 1.1's. The committed start file keeps only the outline, rows, pins and macros of the final
# DEF that commit ecb4db6 builds (make eco1 there, build/eco1/pnr/6_final.def); this target writes
# it again from such a DEF.
RELEASE_11_DEF ?=

release-1.1-interface:
	@test -f "$(RELEASE_11_DEF)" || { echo "release-1.1-interface: set RELEASE_11_DEF to the final DEF of ecb4db6"; exit 1; }
	python3 scripts/interface_def.py $(RELEASE_11_DEF) signoff/release_1_1_interface.def \
	  --note "Interface of release 1.1 (commit ecb4db6): written by scripts/interface_def.py from that commit's final DEF of ECO 1; do not edit."

# The one-SRAM level keeps release 1.1's ports and pin order, but its design has none of the four
# 512x64 macros that the start file holds, so its own start file has its one macro in their place.
SRAM2048_INTERFACE_DEF := signoff/release_1_1_interface_sram2048.def

release-1.1-interface-sram2048:
	python3 scripts/interface_def.py signoff/release_1_1_interface.def $(SRAM2048_INTERFACE_DEF) \
	  --macro 'u_capture.u_sram.u_ram' RM_IHPSG13_1P_2048x64_c2_bm_bist 701120 514860 N \
	  --note "Interface of release 1.1 with the one-SRAM level's macro: written by scripts/interface_def.py from signoff/release_1_1_interface.def (make release-1.1-interface-sram2048); do not edit."

.PHONY: release-1.1-interface release-1.1-interface-sram2048

# CI
# Synthesis through global placement, then the placed design is checked in every mode: no
# unconstrained endpoint, no constraint that matches nothing, legal macros and connected supplies.
UNMATCHED := STA-0(349|350|351|352|355|363|366|367|471)

# Every endpoint must be timed in some sign-off mode, as sign-off asks, and the flow's own
# constraints, which leave the scan enable free, must time every endpoint.
ci-flow: $(PNR_DIR)/2_place.odb
	@status=0; for sdc in $(MODE_SDC); do \
	  mode=$$(basename $$sdc .sdc); log=$(LOG_DIR)/check_$$mode.log; \
	  CHECK_SDC=$$sdc CHECK_UNCONSTRAINED=$(LOG_DIR)/unconstrained_$$mode.txt \
	    $(PNR_RUN) flow/check_placed.tcl > $$log 2>&1 || status=1; \
	  grep -h "^check:" $$log; \
	  if grep -E "$(UNMATCHED)" $$log; then echo "check: FAIL $$sdc names objects that do not exist"; status=1; fi; \
	  grep -q "^check: $$sdc passed" $$log || status=1; \
	done; \
	untimed=$$(comm -12 $(LOG_DIR)/unconstrained_func.txt $(LOG_DIR)/unconstrained_shift.txt | wc -l); \
	if [ "$$untimed" -ne 0 ]; then echo "check: FAIL $$untimed endpoints are timed in neither mode"; \
	  comm -12 $(LOG_DIR)/unconstrained_func.txt $(LOG_DIR)/unconstrained_shift.txt | head -5; status=1; fi; \
	if [ -s $(LOG_DIR)/unconstrained_layout.txt ]; then \
	  echo "check: FAIL the flow's constraints leave endpoints unconstrained"; status=1; fi; \
	exit $$status

# PINS AGAINST RELEASE 1.2
# Every signal pin keeps its name, layer, edge, offset from the southwest die corner and shape of
# release 1.2 (whose pins are release 1.1's), so that the chip top's wiring carries over to either
# level. The supply straps are counted with their pitch.
INTERFACE_DEF ?= signoff/release_1_1_interface.def

pin-compare: $(PNR_DIR)/6_final.def
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/pin_compare.py $(INTERFACE_DEF) $(PNR_DIR)/6_final.def --table $(CHECK_DIR)/pin_compare.tsv \
	  > $(CHECK_DIR)/pin_compare.txt 2>&1; status=$$?; cat $(CHECK_DIR)/pin_compare.txt; exit $$status

# CONGESTION MAP
# The gcells that the global route's last pass left above the adjusted capacity, on the outline.
congestion-map: $(PNR_DIR)/2_place.def
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/congestion_map.py $(PNR_DIR)/reports/4_groute_congestion_final.rpt $(PNR_DIR)/2_place.def \
	  --out $(CHECK_DIR)/congestion_map.png --title "$(LEVEL) global route" > $(CHECK_DIR)/congestion_map.txt 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/congestion_map.txt; exit $$status

# LAYOUT FIGURES
# Outline, utilization, local density outside the SRAM column and its halo, and spare cells.
layout-figures: $(PNR_DIR)/6_final.def
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/layout_figures.py $(PNR_DIR)/6_final.def > $(CHECK_DIR)/layout_figures.txt; status=$$?; \
	  cat $(CHECK_DIR)/layout_figures.txt; exit $$status

.PHONY: pin-compare congestion-map layout-figures

# GLOBAL ROUTE BY LAYER
# The first global route of the clock-tree database again, with each layer's demand and congestion.
groute-layers: $(PNR_DIR)/3_cts.odb
	@mkdir -p $(CHECK_DIR)
	$(PNR_RUN) scripts/groute_layers.tcl > $(CHECK_DIR)/groute_layers.log 2>&1 || { tail -5 $(CHECK_DIR)/groute_layers.log; exit 1; }
	@echo "groute-layers: $(CHECK_DIR)/groute_layers.log"

.PHONY: groute-layers

# PLACED DATABASE VIEWS
# The placement stage writes its DEF, netlist and chain report beside the database. ECO 2 places
# nothing, and its stage copies the compact level's chain report.
ifeq ($(LEVEL),rxdsp_compact_eco2)
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/5_eco2.odb
	@test -f $@
else
$(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/2_place.odb
	@test -f $@
endif

include tools/checks.mk
include tools/equivalence.mk
include tests/sram2048/sram2048.mk
include tests/reset_pulse/reset_pulse.mk

# ECO 2's unknown-output check reads its patched copy.
control-x-rtl: $(LEVEL_COPY)

# RELEASE 1.1
# Release 1.1 is commit ecb4db6 with ECO 1's RTL patch applied. The power revision keeps its
# function, so the echo unit bench and the unit equivalence proofs compare against it.
RELEASE_COMMIT  := ecb4db6
RELEASE_DIR     := build/release-1.1

$(RELEASE_DIR)/rtl.done: Makefile
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) rtl eco/eco1/rtl.patch | tar -x -C $(RELEASE_DIR)
	cd $(RELEASE_DIR) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply eco/eco1/rtl.patch
	@test -f $(RELEASE_DIR)/rtl/rxdsp_mse.sv
	@touch $@

include tests/echo_unit/echo_unit.mk
include tools/unit_equivalence.mk

# PLACED DESIGN
# ECO 2 places nothing: its placement is the compact level's, which sign-off's frozen check
# holds it to, so the check reads that level's placed design and chains.
FLOORPLAN_DIR   := $(if $(filter rxdsp_compact_eco2,$(LEVEL)),$(PNR_DIR_rxdsp_compact),$(PNR_DIR))
FLOORPLAN_LEVEL := $(if $(filter rxdsp_compact_eco2,$(LEVEL)),rxdsp_compact,$(LEVEL))

floorplan-check: $(FLOORPLAN_DIR)/2_place.def $(FLOORPLAN_DIR)/scan_chains.txt
	python3 scripts/check_floorplan.py $(FLOORPLAN_DIR)/2_place.def --chains $(FLOORPLAN_DIR)/scan_chains.txt \
	  --level $(FLOORPLAN_LEVEL) --settings flow/settings.tcl $(firstword $(LEVEL_SETTINGS))

# CLOCK TREE AND DECISION LOOP
# Both read the final layout at the slow corner, with the sign-off run's slow-corner parasitics when
# they exist and the layout's own extraction otherwise.
LAYOUT_DIR   ?= $(PNR_DIR)
FINAL_DB     ?= $(LAYOUT_DIR)/6_final.odb
SIGNOFF_SPEF ?= $(wildcard $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)

clock-report: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	@CLOCK_LAYOUT=$(FINAL_DB) CLOCK_SPEF=$(SIGNOFF_SPEF) CLOCK_REPORT=$(CHECK_DIR)/clock_report.txt \
	  $(PNR_RUN) scripts/clock_report.tcl > $(CHECK_DIR)/clock_report.log 2>&1; status=$$?; \
	  grep -h -A3 '^clock report: slow' $(CHECK_DIR)/clock_report.log; tail -n 1 $(CHECK_DIR)/clock_report.log; \
	  exit $$status

decision-loop: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	@LOOP_LAYOUT=$(FINAL_DB) LOOP_SPEF=$(SIGNOFF_SPEF) LOOP_REPORT=$(CHECK_DIR)/decision_loop.rpt \
	  $(PNR_RUN) scripts/decision_loop_report.tcl > $(CHECK_DIR)/decision_loop.log 2>&1; status=$$?; \
	  grep -h '^decision loop' $(CHECK_DIR)/decision_loop.log | tail -n 5; exit $$status

# TWO-CYCLE READ
# rxdsp_sram2048's read from the macro through A_DOUT into the read-data register: setup at the slow
# corner and hold at the fast one, each in a session of its own with the sign-off run's parasitics.
# It fails on negative slack, on a path through A_DOUT that ends elsewhere, and on any A_DOUT path
# among the block's 20 worst.
READ_PATH_CORNERS := slow_1p08V_125C fast_1p32V_m40C

read-path: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	@status=0; for corner in $(READ_PATH_CORNERS); do \
	  READ_LAYOUT=$(FINAL_DB) READ_CORNER=$$corner READ_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    READ_REPORT=$(CHECK_DIR)/read_path_$$corner.rpt $(PNR_RUN) scripts/read_path_report.tcl \
	    > $(CHECK_DIR)/read_path_$$corner.log 2>&1 || status=1; \
	  grep -h '^read path' $(CHECK_DIR)/read_path_$$corner.log || { tail -5 $(CHECK_DIR)/read_path_$$corner.log; status=1; }; \
	done; exit $$status

.PHONY: read-path

# ADC INPUTS
# Setup and hold of every afe_adc_data input against its 3.2 ns budget from the clock pin, on the
# final layout with the sign-off run's parasitics. ECO 2 also times the compact layout
# with that level's sign-off parasitics, for the figures before the change.
ADC_SLACK_RUN = ADC_LAYOUT=$(1) ADC_REPORT=$(2) ADC_SPEF_DIR=$(3) $(PNR_RUN) scripts/adc_input_slack.tcl

adc-input-slack: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	@$(call ADC_SLACK_RUN,$(FINAL_DB),$(CHECK_DIR)/adc_input_slack.txt,$(SIGNOFF_OUT)/parasitics) \
	  > $(CHECK_DIR)/adc_input_slack.log 2>&1; status=$$?; grep -h '^adc inputs' $(CHECK_DIR)/adc_input_slack.log; \
	  if [ -n "$(filter rxdsp_compact_eco2,$(LEVEL))" ]; then \
	    $(call ADC_SLACK_RUN,$(PNR_DIR_rxdsp_compact)/6_final.odb,$(CHECK_DIR)/adc_input_slack_compact.txt,$(SIGNOFF_OUT_rxdsp_compact)/parasitics) \
	      > $(CHECK_DIR)/adc_input_slack_compact.log 2>&1 || status=1; \
	    grep -h '^adc inputs' $(CHECK_DIR)/adc_input_slack_compact.log | sed 's/^/compact: /'; \
	  fi; exit $$status

.PHONY: adc-input-slack

# MASK LIST
# The layers on which ECO 2's GDS differs from the compact GDS are the masks to make
# again. Any base layer that differs fails the check. Both GDS files must exist already.
MASK_BASE ?= $(PNR_DIR_rxdsp_compact)/6_final.gds
MASK_NEW  ?= $(PNR_DIR_rxdsp_compact_eco2)/6_final.gds
MASK_DIR  ?= $(CHECK_DIR_rxdsp_compact_eco2)

mask-list:
	@mkdir -p $(MASK_DIR)
	@$(KLAYOUT_RUN) -r scripts/mask_list.py -rd base=$(MASK_BASE) -rd new=$(MASK_NEW) -rd top=$(TOP) \
	  -rd threads=4 -rd table=$(MASK_DIR)/mask_list.tsv > $(MASK_DIR)/mask_list.log 2>&1; status=$$?; \
	  grep -h '^mask list' $(MASK_DIR)/mask_list.log; exit $$status

.PHONY: mask-list

# ECO 2 PICTURE
# The wire that ECO 2 added, coloured by layer, and the wire it removed, in grey, over the cell
# outlines of the window that holds the ADC pins, spare groups 10 and 11 and the adc_q flops.
ECO_PICTURE := runs/excerpts/eco2_wires.png

eco-picture:
	$(KLAYOUT_RUN) -r scripts/eco_picture.py -rd base=$(MASK_BASE) -rd new=$(MASK_NEW) -rd out=$(ECO_PICTURE)

.PHONY: eco-picture

# POWER AND CLOCK TREE FIGURES
# power-table sums the sign-off run's per-instance power by class and, for registers, by unit.
# clock-tree counts the tree's buffers by level and the sinks of each leaf. power-estimate prices a
# layout before routing with the activity of the last sign-off run, to rank layouts against each
# other; sign-off's own power check is the figure.
ESTIMATE_LAYOUT   ?= $(PNR_DIR)/3_cts.odb
ESTIMATE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

power-table:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/power_table.py $(SIGNOFF_OUT)/power/instances.tsv --json $(CHECK_DIR)/power_table.json \
	  --label $(notdir $(SIGNOFF_OUT)) | tee $(CHECK_DIR)/power_table.txt

clock-tree: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	@TREE_LAYOUT=$(FINAL_DB) TREE_REPORT=$(CHECK_DIR)/clock_tree.txt \
	  $(PNR_RUN) scripts/clock_tree_stats.tcl > $(CHECK_DIR)/clock_tree.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/clock_tree.txt; tail -n 1 $(CHECK_DIR)/clock_tree.log; exit $$status

power-estimate: $(ESTIMATE_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@ESTIMATE_LAYOUT=$(ESTIMATE_LAYOUT) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_TABLE=$(CHECK_DIR)/estimate.tsv \
	  $(PNR_RUN) scripts/power_estimate.tcl > $(CHECK_DIR)/estimate.log 2>&1 || { tail -5 $(CHECK_DIR)/estimate.log; exit 1; }
	python3 scripts/power_table.py $(CHECK_DIR)/estimate.tsv --label "estimate of $(ESTIMATE_LAYOUT)"

.PHONY: power-table clock-tree power-estimate

# HAND-OFF VIEWS
# One session a corner, so that each Liberty view carries its own corner's delays. The constraints
# of each mode and corner follow, with the port budgets resolved against that corner's clock tree.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift

views: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(LAYOUT_DIR)/6_final.v $(VIEW_DIR)/$(TOP).v
	@for corner in $(VIEW_CORNERS); do \
	  PNR_DIR=$(LAYOUT_DIR) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    log=$(VIEW_DIR)/$${mode}_$$corner.log; \
	    HANDOFF_LAYOUT=$(LAYOUT_DIR)/6_final.odb HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef HANDOFF_SDC=$(VIEW_DIR)/$(TOP)_$${mode}_$$corner.sdc \
	      $(PNR_RUN) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h '^handoff sdc:' $$log; \
	  done; \
	done
	@ls $(VIEW_DIR)

# HAND-OFF CHECKS
# sdc-check times the final layout with the project's constraints and with the hand-off ones, each
# in a fresh session, at every corner and in both modes. Without CRPR the worst slack of every port
# group must agree to rounding. With CRPR the hand-off constraints may only be tighter, because an
# output counted from a register inside the block earns credit for the clock path it shares with
# the launching register. view-check puts each corner's timing model under a top of one instance
# and compares it with the flat layout under the same constraints, then checks the abstract's pins.
# The tolerances are derived in the integration notes.
HANDOFF_CHECK_DIR   := $(CHECK_DIR)/handoff
SDC_TOLERANCE       := 0.0005
VIEW_TOLERANCE      := 0.025
VIEW_LATENCY_SHARE  := 0.05
VIEW_CHECK_MODE     := func
TIMING_RUN           = $(PNR_RUN) scripts/interface_timing.tcl

# table and log name without suffix, corner, constraints, further variables
define interface_timing
rm -f $(1).txt; env TIMING_TABLE=$(1).txt TIMING_CORNER=$(2) TIMING_SDC=$(3) $(4) \
  $(TIMING_RUN) > $(1).log 2>&1 || tail -5 $(1).log
endef

sdc-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do for crpr in 0 1; do \
	  flat="TIMING_LAYOUT=$(FINAL_DB) TIMING_SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef TIMING_CRPR=$$crpr"; \
	  project=$(HANDOFF_CHECK_DIR)/project_$${mode}_$${corner}_crpr$$crpr; \
	  handoff=$(HANDOFF_CHECK_DIR)/handoff_$${mode}_$${corner}_crpr$$crpr; \
	  case $$mode in func) sdc=$(FUNC_SDC);; *) sdc=constraints/$$mode.sdc;; esac; \
	  $(call interface_timing,$$project,$$corner,$$sdc,$$flat); \
	  $(call interface_timing,$$handoff,$$corner,$(VIEW_DIR)/$(TOP)_$${mode}_$$corner.sdc,$$flat); \
	  if [ $$crpr = 0 ]; then rule=""; else rule=--not-above; fi; \
	  python3 scripts/compare_timing.py $$project.txt $$handoff.txt $$rule --tolerance $(SDC_TOLERANCE) \
	    --empty resets:hold --label "sdc check $$mode $$corner crpr $$crpr" \
	    > $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$${corner}_crpr$$crpr.txt || status=1; \
	  grep -h -E '^sdc check|FAIL' $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$${corner}_crpr$$crpr.txt | grep -v ' against '; \
	done; done; done; exit $$status

view-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  sdc=$(VIEW_DIR)/$(TOP)_$(VIEW_CHECK_MODE)_$$corner.sdc; \
	  flat=$(HANDOFF_CHECK_DIR)/flat_$$corner; \
	  model=$(HANDOFF_CHECK_DIR)/model_$$corner; \
	  $(call interface_timing,$$flat,$$corner,$$sdc,TIMING_LAYOUT=$(FINAL_DB) TIMING_SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef); \
	  $(call interface_timing,$$model,$$corner,$$sdc,TIMING_MODEL=$(VIEW_DIR)/$(TOP)_$$corner.lib); \
	  python3 scripts/compare_timing.py $$flat.txt $$model.txt --tolerance $(VIEW_TOLERANCE) \
	    --latency-share $(VIEW_LATENCY_SHARE) --skip resets --label "view check $$corner" \
	    > $(HANDOFF_CHECK_DIR)/view_$$corner.txt || status=1; \
	  grep -h -E '^view check|FAIL' $(HANDOFF_CHECK_DIR)/view_$$corner.txt | grep -v ' against '; \
	done; \
	python3 scripts/check_lef.py $(VIEW_DIR)/$(TOP).lef || status=1; \
	exit $$status

handoff-check:
	@passed=0; failed=0; for step in sdc-check view-check; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "check: $$step passed"; \
	  else failed=$$((failed+1)); echo "check: $$step FAILED"; fi; \
	done; echo "hand-off checks: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: sdc-check view-check handoff-check

# SIGN-OFF
# The sign-off command judges the whole level. The project's own checks cover what it leaves out:
# scan shift through every chain, unknown control outputs after reset, clock insertion and skew
# against the specification's limits, and the decision-loop report.
# A release run leaves nothing open and holds the figures to runs/signoff.csv. After a change that
# moves them, SIGNOFF_ARGS=--record renews that file.
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_ARGS   ?= --release

# The release: each level in turn (one whole sign-off at a time) with its sign-off, the own checks,
# the power table and the clock tree's figures, the power of the operating configuration, the long
# monitor runs, the hand-off views with their checks, and the final DEF's digest.
signoff:
	$(call level_make,rxdsp) signoff-level
	$(call level_make,rxdsp_compact) signoff-level
	$(call level_make,rxdsp_compact_eco2) signoff-level
	$(call level_make,rxdsp_sram2048) signoff-level

# Sign-off reads the level's design file and synthesized netlist, which the layout of ECO 2 does not
# need, so they are made here.
signoff-level: final $(LEVEL_COPY) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory power-table
	$(MAKE) --no-print-directory clock-tree
	$(MAKE) --no-print-directory opconfig-power
	$(MAKE) --no-print-directory long-runs
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory handoff-check
ifeq ($(LEVEL),rxdsp)
	$(MAKE) --no-print-directory mse-check-long
endif
ifeq ($(LEVEL),rxdsp_compact_eco2)
	$(MAKE) --no-print-directory lef-compare
endif
	$(MAKE) --no-print-directory final-digest

# FINAL DIGESTS
# Release 1.9 changed the timing loop that every level shares, so no level keeps an earlier release's
# layout. Each level's final DEF from a clean build must equal, byte for byte, the one of its
# working-copy sign-off in run 33. ECO 2 starts from the compact level's, so its digest is checked
# first there.
FINAL_DEF_SHA256_rxdsp              := 68b3b3622e829bac90e4b8899d43cf7f7ff5970ba0e68c96dc9fc2ee16670fc4
FINAL_DEF_SHA256_rxdsp_compact      := 242348f89ebad23d322a502d79c0f6cfa4593731b657b328aac74eba8005dc1e
FINAL_DEF_SHA256_rxdsp_compact_eco2 := caa8849aff62d1bb64698d7de2c603e121c27b05b12a5ec2fe0378d722222fb0
FINAL_DEF_SHA256_rxdsp_sram2048     := 88af4e38c364bbd873c470fbc57a8bd4adcb8f62aa57c06cd37ccb649ab9fd07
DIGEST_DEF ?= $(PNR_DIR)/6_final.def

final-digest:
	@test -f $(DIGEST_DEF) || { echo "final digest: $(DIGEST_DEF) is missing"; exit 1; }
	@sum=$$(sha256sum $(DIGEST_DEF) | cut -d' ' -f1); \
	  if [ "$$sum" = "$(FINAL_DEF_SHA256_$(LEVEL))" ]; then echo "final digest: $(DIGEST_DEF) equals its sign-off run's"; \
	  else echo "final digest: FAIL, $(DIGEST_DEF) has $$sum, its sign-off run had $(FINAL_DEF_SHA256_$(LEVEL))"; exit 1; fi

# ECO 2 ABSTRACT
# A metal-only change keeps the block's abstract: ECO 2's LEF must equal rxdsp_compact's pin for pin,
# with the same size and obstructions. The database that the ECO reads back from DEF lists the
# supply pins first, so the pins may come in another order.
LEF_BASE ?= $(VIEW_DIR_rxdsp_compact)/$(TOP).lef

lef-compare:
	@python3 scripts/lef_compare.py $(LEF_BASE) $(VIEW_DIR)/$(TOP).lef

.PHONY: signoff signoff-level final-digest lef-compare

# THE KIT'S EXTRA DRC RULES
# A release run of over 10,000 cells leaves them out of drc. Each level has a variant configuration
# with extra_rules = true, run once on its final GDS with drc alone, in a folder of its own.
EXTRA_RULES_OUT ?= build/signoff/$(LEVEL)-extra-rules

extra-rules: final $(LEVEL_COPY) $(SYNTH_NETLIST)
	signoff run signoff/$(LEVEL)_extra_rules.toml --only drc -j $(SIGNOFF_JOBS) --out $(EXTRA_RULES_OUT)

.PHONY: extra-rules

# OPERATING CONFIGURATION
# Sign-off's power check alone, on the stored case steady from CTRL[4:0] = 0x07 on, in a folder of
# its own. No limit applies; the figure is recorded beside the workload's.
OPCONFIG_CONFIG := signoff/$(LEVEL)_opconfig.toml
OPCONFIG_OUT    ?= build/signoff/$(LEVEL)-opconfig

opconfig-power: final $(LEVEL_COPY) $(SYNTH_NETLIST)
	signoff run $(OPCONFIG_CONFIG) --only power -j $(SIGNOFF_JOBS) --out $(OPCONFIG_OUT)
	python3 scripts/power_table.py $(OPCONFIG_OUT)/power/instances.tsv --label operating-configuration \
	  --json $(OPCONFIG_OUT)/power_table.json

.PHONY: opconfig-power

OWN_CHECKS := floorplan-check pin-compare scan-shift control-x clock-report decision-loop \
              $(if $(filter-out rxdsp_compact,$(LEVEL)),reset-pulse-sim-full) \
              $(if $(filter rxdsp,$(LEVEL)),four-sram-read-sim-dsp-reset) \
              $(if $(SRAM2048),layout-figures sram2048-read-sim sram2048-read-sim-dsp-reset read-path) \
              $(if $(filter rxdsp_compact_eco2,$(LEVEL)),adc-input-slack mask-list)

own-checks:
	@passed=0; failed=0; for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "check: $$step passed"; \
	  else failed=$$((failed+1)); echo "check: $$step FAILED"; fi; \
	done; echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# CI
# Sign-off's function checks, the flow through global placement with its constraint checks, the
# early sign-off on the placed design, the floorplan and scan targets, equivalence of the placed
# netlist with the RTL, scan shift on it, unknown control outputs, and the echo canceller and every
# other unit against release 1.1.
CI_OUT := build/signoff/ci$(if $(filter rxdsp_compact,$(LEVEL)),-compact)$(if $(filter rxdsp_compact_eco2,$(LEVEL)),-eco2)$(if $(SRAM2048),-sram2048)

# Each level with RTL of its own runs its lock, design, bench, coverage and mutants in CI. ECO 2 and
# the one-SRAM level run the early sign-off on their synthesized netlists. The one-SRAM level also
# runs its placement for the floorplan check and its short simulations of the two-cycle read.
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_EARLY    := $(if $(filter rxdsp_compact_eco2 rxdsp_sram2048,$(LEVEL)),$(SYNTH_NETLIST),$(PNR_DIR)/2_place.def)

ci-function: $(if $(filter rxdsp_compact_eco2,$(LEVEL)),$(ECO_COPY)/design.json)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)

ci-early: $(CI_EARLY)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_EARLY) -j $(SIGNOFF_JOBS) --out $(CI_OUT)-early

ci-scan: $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PNR_DIR)/2_place.v

# The steps run in five chains side by side, each in its own folders, so that CI keeps within its
# time. The chain of rxdsp builds the activity and the placement that the compact level's steps
# reuse, so the compact steps follow it. Each chain's output goes to its log under build/ci, which
# is printed when all have ended.
CI_CHAIN_models   := cases-check mse-check echo-unit unit-equivalence reset-pulse-sim four-sram-read-sim-dsp-reset
CI_CHAIN_function := ci-function
CI_CHAIN_rxdsp    := ci-flow ci-early floorplan-check equivalence ci-scan control-x compact-ci-flow compact-ci-early \
                     compact-floorplan-check compact-ci-scan
CI_CHAIN_eco2     := eco2-ci-function eco2-ci-early eco2-reset-pulse-sim
CI_CHAIN_sram2048 := sram2048-ci-function sram2048-ci-early sram2048-floorplan-check sram2048-read-sim \
                     sram2048-read-sim-dsp-reset sram2048-reset-pulse-sim
CI_CHAINS         := models function rxdsp eco2 sram2048
CI_STEPS          := $(foreach chain,$(CI_CHAINS),$(CI_CHAIN_$(chain)))
CI_LOG_DIR        := build/ci
CI_SIGNOFF_JOBS   := 4

# A step of the compact level, of ECO 2 or of the one-SRAM level.
compact-%:
	$(call level_make,rxdsp_compact) $*

eco2-%:
	$(call level_make,rxdsp_compact_eco2) $*

sram2048-%:
	$(call level_make,rxdsp_sram2048) $*

ci-chain-%:
	@mkdir -p $(CI_LOG_DIR)
	@passed=0; failed=0; for step in $(CI_CHAIN_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) $$step >> $(CI_LOG_DIR)/$*.log 2>&1; \
	  then passed=$$((passed+1)); result=passed; else failed=$$((failed+1)); result=FAILED; fi; \
	  echo "ci: $$step $$result ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_LOG_DIR)/$*.log; \
	done; echo "$$passed passed, $$failed failed" > $(CI_LOG_DIR)/$*.result

ci:
	@rm -rf $(CI_LOG_DIR)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(words $(CI_CHAINS)) $(addprefix ci-chain-,$(CI_CHAINS)); \
	  for chain in $(CI_CHAINS); do echo "== chain $$chain"; cat $(CI_LOG_DIR)/$$chain.log; done; \
	  passed=0; failed=0; for chain in $(CI_CHAINS); do \
	    test -f $(CI_LOG_DIR)/$$chain.result || { echo "ci: chain $$chain left no result"; failed=$$((failed+1)); continue; }; \
	    read p _ f _ < $(CI_LOG_DIR)/$$chain.result; passed=$$((passed+p)); failed=$$((failed+f)); \
	  done; \
	  echo "$$passed passed, $$failed failed, of $(words $(CI_STEPS)) steps, in $$(( $$(date +%s) - start )) s"; \
	  test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

.PHONY: floorplan-check clock-report decision-loop views signoff own-checks ci ci-function ci-early ci-scan

clean-pnr:
	rm -rf $(PNR_DIR)

FORCE:
