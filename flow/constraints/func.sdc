# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
if {![info exists ::env(SLU_SCAN_EN_FREE)]} {
  # Functional mode runs with scan shift off. The flow sets SLU_SCAN_EN_FREE to leave scan_en switching, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CLOCK, RESET AND SCAN
set_input_delay {*}$outside -max 590 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ISSUE
set issue_inputs [get_ports iss_* -filter "direction == input"]
set_input_delay {*}$outside -max 590 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 590 [get_ports iss_ready]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]

# COMPLETION
set_output_delay {*}$outside -max 590 [get_ports cmp_*]
set_output_delay {*}$outside -min 0 [get_ports cmp_*]

# L1D REQUEST
set request_outputs [get_ports l1d_req_* -filter "direction == output"]
set_output_delay {*}$outside -max 530 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs
set_input_delay {*}$outside -max 590 [get_ports l1d_req_ready]
set_input_delay {*}$outside -min 0 [get_ports l1d_req_ready]

# L1D RESPONSE
set_input_delay {*}$outside -max 530 [get_ports l1d_rsp_*]
set_input_delay {*}$outside -min 0 [get_ports l1d_rsp_*]

# REGISTER FILE WRITE
set write_outputs [get_ports rf_wr_* -filter "direction == output"]
set_output_delay {*}$outside -max 470 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max 590 [get_ports rf_wr_ready]
set_input_delay {*}$outside -min 0 [get_ports rf_wr_ready]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files come with a typical view only, so their own arcs take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
