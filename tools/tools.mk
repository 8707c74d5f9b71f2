# Tools of the flow, with their own options

SYNTHESIS_VERSION := $(shell gatesyn --version | head -n 1)
LAYOUT_VERSION := $(shell laypnr -version | tail -n 1)
EQUIVALENCE_VERSION := $(shell eqcheck --version | head -n 1)

# Synthesis from tools/synth.tcl, with its effort
export SYNTH_EFFORT := medium
SYNTHESIZE := gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# Floorplan, placement and later layout stages from flow/, threads pinned
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of the placed netlist with the RTL
EQUIVALENCE := tools/eqcheck.sh

# Stage log check for constraints that match nothing
CHECK_LAYOUT_LOG := tools/check_layout_log.sh

# Timer settings for the block views
export VIEW_TIMER_HOOK := tools/views_timer.tcl

# Netlist of the two-copy assembly, with the block as a cell of its view
SYNTHESIZE_PAIR = gatesyn --run-record $(PAIR_SYNTH_DIR)/run.json --top rsmp_pair --threads $(THREADS) \
  $(addprefix --lib ,$(PAIR_SYNTH_LIBS)) -o $(PAIR_SYNTH_DIR)/rsmp_pair.v
