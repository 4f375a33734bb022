# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift mode, with scan_en high. The port itself is left free, because it also drives the test enable of
# every clock gate, and OpenSTA passes no clock edge through an ICG whose test enable is held at 1. Its value is
# held instead at the pins that it switches into shift: the scan flops' SE and the register files' enables.

# The scan flops replace the plain flops at the floorplan, so the synthesized netlist has no SE pin to hold.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
  # scan_en high selects SI at every scan flop, so the chains shift.
  set_case_analysis 1 $scan_enables
}

# scan_en high holds the register files' read and write enables low, so shift neither reads nor writes them.
set_case_analysis 0 [get_pins {*.u_macro/wen_in *.u_macro/ren_in}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# The tester drives and samples every port at half the shift period.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files come with a typical view only, so their own arcs take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
