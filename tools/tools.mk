# SYNTHESIS
SYNTH         := gatesyn
SYNTH_THREADS := 8
# rxdsp, the compact level and ECO 2, whose utilization bounds have the least margin, take the
# higher effort, which gives the smaller netlist (tools/README.rst).
SYNTH_EFFORT  := $(if $(filter rxdsp rxdsp_compact rxdsp_compact_eco2,$(LEVEL)),high,medium)
# Set to 1 to price switching and leakage (tools/README.rst); no level does since release 1.7.
SYNTH_POWER   :=
SYNTH_RUN      = $(SYNTH) tools/synth.tcl

# LAYOUT
PNR_THREADS   := 8
PNR_RUN        = laypnr -threads $(PNR_THREADS) -no_splash -exit
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
KLAYOUT_RUN    = klayout -zz

# SIMULATION AND EQUIVALENCE
SIM_RUN        = poppy sim
EQUIV_RUN      = eqcheck --config

# The router's tree builder trades skew for slack unless it is bounded; the bound includes its
# reserve for routing.
export PNR_CTS_ARGS := -max_skew 0.4
