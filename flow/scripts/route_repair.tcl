# REPAIR ON THE ROUTED DATABASE, IN PLACE
# The last setup, hold, slew and clock-pin slew misses are repaired on the detailed route itself, timed on its own
# extracted wires (run 041's extraction gave the sign-off's worst setup slack, -56.4 ps at SS). Every repair here
# changes only the threshold flavour of a cell in place: the R, L and SL views of a cell differ only in the implant
# layer of the outline, so no wire, place or pin moves and nothing is routed again. A repair that adds or moves
# cells needs the detailed router, and on this block its first round grew past the machine's 47 GB however few
# nets were left to route (run 042: the whole block, the whole block with only the changed nets' guides, and a
# copy with every other wire as an obstruction).
source $::env(SCRIPTS_DIR)/load.tcl
# ROUTE_REPAIR_ODB is the routed database: 5_3_fillcell.odb, or the slew repair's route for its second swap pass.
load_design $::env(ROUTE_REPAIR_ODB) 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] route_extract.tcl]
extract_route 5_4_route_repair

timing_summary REPAIR before

# SNAPSHOT
# Each cell's master, place and orientation before any change.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# FLAVOURS
# A cell's faster flavour: R to L to SL, the same cell otherwise.
proc faster_flavour {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master]} {
      set faster "[string range $master 0 end-[string length $from]]$to"
      if {[[ord::get_db] findMaster $faster] != "NULL"} {
        return $faster
      }
    }
  }
  return {}
}
proc db_inst {sta_inst} {
  set block [ord::get_db_block]
  set name [get_full_name $sta_inst]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst == "NULL"} {
    error "REPAIR: no cell $name in the database"
  }
  return $inst
}
proc swap_faster {sta_inst why} {
  set inst [db_inst $sta_inst]
  set faster [faster_flavour [[$inst getMaster] getName]]
  if {$faster == {}} {
    puts "REPAIR: [$inst getName] ([[$inst getMaster] getName]) has no faster flavour ($why)"
    return 0
  }
  puts "REPAIR: [$inst getName] [[$inst getMaster] getName] -> $faster ($why)"
  replace_cell [get_full_name $sta_inst] $faster
  return 1
}

# The global router watches every cell swap, and its watcher stopped the repair with a crash until its incremental
# state was started (run 043). That incremental route is never ended, so the router routes nothing again.
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

# CLOCK-PIN SLEW
# The buffers that route_clock_slew.tcl found at TT, each one flavour faster.
source $::env(RESULTS_DIR)/clock_slew.tcl

# SETUP
# Only the threshold swap moves of the repair are allowed.
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# SLEW AND LOAD
# The driver of each net that the extracted wires put over a limit is made one flavour faster, up to twice. The
# sign-off's extraction read up to 1.7 ps more than this step's on run 051's layout, where 3 scan-enable pins stood
# at 321.7 ps at FF that this step had read under the 320 ps limit, so the slew limit here is 97% of the
# libraries' (310.4 ps); the summary after the repair counts against it too.
set_max_transition 310.4 [current_design]
proc limit_violator_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin == ""} {
        error "REPAIR: no pin $name of the slew report"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "REPAIR: unread line of the slew report: $line"
    }
  }
  return [lsort -unique $drivers]
}
for {set round 1} {$round <= 2} {incr round} {
  set swapped 0
  foreach name [limit_violator_drivers] {
    incr swapped [swap_faster [get_cells $name] "slew, round $round"]
  }
  if {$swapped == 0} {
    break
  }
}

# HOLD
# A hold miss within 5 ps whose capture clock pin has a buffer of its own (the macros' clock buffers) gets that
# buffer one flavour faster, which clocks the capture earlier and launches nothing. The setup of the paths into
# that pin loses as much, which the summary below shows.
set hold_paths [find_timing_paths -path_delay min -slack_max 5 -group_path_count 50 -endpoint_path_count 1]
foreach path $hold_paths {
  set clock_pin [get_property $path endpoint_clock_pin]
  set clock_net [get_nets -of_objects $clock_pin]
  set buffer [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
  set loads [llength [get_pins -of_objects $clock_net -filter "direction == input"]]
  set why "hold at [get_full_name [get_property $path endpoint]], [get_property $path slack] ps"
  if {$loads != 1} {
    puts "REPAIR: [get_full_name $buffer] clocks $loads pins, left as it is ($why)"
    continue
  }
  swap_faster $buffer $why
}
timing_summary REPAIR "after repair"
report_check_types -max_slew -max_capacitance -violators

# SWAPS
# Every change must be a flavour swap in place. The global router's watcher in this session takes the wires off
# the nets of every swapped cell (2,325 nets in run 043), so the session writes no database: the swaps go to a
# list, and route_apply.py makes them on the routed database with the database alone, where a swap keeps every
# wire.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    error "REPAIR: $name is a new cell"
  }
  lassign [dict get $cells $name] master x y orient
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    regsub {_(R|L|SL)$} $master {} old_base
    regsub {_(R|L|SL)$} $now {} new_base
    if {$old_base ne $new_base} {
      error "REPAIR: $name changed from $master to $now, not a flavour"
    }
    lappend swaps [list $name $master $now]
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "REPAIR: $name moved"
  }
}
if {[dict size $cells] != [llength [$block getInsts]]} {
  error "REPAIR: cells were removed"
}
set list [open $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_SWAPS) w]
puts $list "# Generated by flow/scripts/route_repair.tcl: cell, flavour on the detailed route, flavour after the repair."
foreach swap [lsort -index 0 $swaps] {
  puts $list [join $swap " "]
}
close $list
puts "REPAIR: [llength $swaps] cells change flavour in place, no cell added, moved or removed"
