source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# LIBRARIES
# Mapping sees the primary threshold alone. LVT and SLVT enter later, by repair.
set map_libs [lsearch -all -inline -not -regexp $::env(LIB_FILES) {_S?LVT_}]
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -flatten {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# Each enable shared by enough flops becomes one ICG. Its test enable is tied low here and moved to scan_en with the scan flops.
# The request port's output register keeps its enable as a mux, because a gate's enable would take
# l1d_req_ready, which arrives 590 ps after the clock, to a gate clocked ahead of its registers (run 012).
dffunmap -ce-only c:u_sequencer.l1d_req_*
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SLU_CLOCK_GATE_MIN_FLOPS)

# FLOPS
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr -D $period
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
