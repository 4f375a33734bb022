# SYNTHESIS
# Own script, for the clock gate pass ahead of flop mapping and for mapping to RVT alone.
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl

# The stock full-adder map gives slow ripple chains at the slow corner.
export ADDER_MAP_FILE =

# One ABC pass, after flop mapping, instead of two. ABC's speed script is kept (run 002).
export SYNTH_ARGS = -noabc

# Below 8 flops an ICG saves less than its own area and clock load.
export SLU_CLOCK_GATE_MIN_FLOPS = 8
