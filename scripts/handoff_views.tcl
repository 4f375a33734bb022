set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner is extracted with the same model and the files differ
# only in name.
if {$view eq "parasitics"} {
  read_db $::env(HANDOFF_ODB)
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/biak_slu_$corner.spef
  file delete biak_slu.totCap
  exit
}

# LIBRARIES
# One corner per run: with several corners loaded, the fast model would be written with the slow delays.
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}

# DESIGN
read_db $::env(HANDOFF_ODB)
read_spef $out/biak_slu_$corner.spef
set mode $::env(HANDOFF_MODE)
if {$view eq "model"} {
  # The timing model is written without the input driving cells: write_timing_model counts the clock port's
  # driver into every arc, which made a top read hold 23 ps better than flat timing did.
  set source [open flow/constraints/$mode.sdc]
  set text [read $source]
  close $source
  set filtered [open $out/model_$mode.sdc w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $filtered $line
    }
  }
  close $filtered
  read_sdc $out/model_$mode.sdc
} else {
  read_sdc flow/constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# VIEWS
# The timing model is of the functional mode. Shift is timed flat with the netlist and the shift constraints.
if {$view eq "model"} {
  write_timing_model -library_name biak_slu_$corner -cell_name biak_slu $out/biak_slu_$corner.lib
} else {
  write_sdc -no_timestamp $out/biak_slu_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/biak_slu.lef
  }
}
