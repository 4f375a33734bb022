# SYNTHESIS
# Own script, for the clock gate pass ahead of flop mapping and for mapping to RVT alone.
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
# The stock full-adder map gives slow ripple chains at the slow corner.
export ADDER_MAP_FILE =
# One ABC pass, after flop mapping, instead of two.
export SYNTH_ARGS = -noabc
export SLU_CLOCK_GATE_MIN_FLOPS = 8
