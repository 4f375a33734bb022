set platform $::env(FLOW_HOME)/platforms/asap7
set port_limit_ps 30.0
set ::clock_tree_built 1

# PENDING
# A port-register miss stays open, not failed, while the pending list names it under clock_port_skew. The list is
# signoff/pending unless CLOCK_PENDING names another file; a list that cannot be read fails the check.
set pending_file [expr {[info exists ::env(CLOCK_PENDING)] ? $::env(CLOCK_PENDING) \
  : [file join [file dirname [file normalize [info script]]] .. signoff pending]}]
if {[catch {open $pending_file r} handle]} {
  puts "clock: FAIL, cannot read the pending list $pending_file"
  exit 1
}
set pending_keys {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend pending_keys [lindex [regexp -inline {\S+} $line] 0]
  }
}
close $handle
set port_open [expr {"clock_port_skew" in $pending_keys}]

# CORNERS
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
read_db $::env(CLOCK_ODB)
if {$::env(CLOCK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  puts "clock: no SPEF, placement estimates only"
  source $platform/setRC.tcl

  # Clock wires at M5's resistance, as the flow builds the tree. On run 012's routed layout this estimate followed
  # the extracted arrivals at the registers within 16.7 ps rms, and the platform's clock default within 19.6 ps
  # with a 20 ps offset in the mean.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# Each arrival is the rising edge's latency at the pin, midway between its early and late values.
set register_arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set macro_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[string match fakeregfile* [get_property $inst ref_name]]} {
    foreach name {rclk wclk} {
      lappend macro_pins [get_pins [get_full_name $inst]/$name]
    }
  }
}

# PORT REGISTERS
# Flops within eight cells of a port, through combinational cells only. Every port is registered after
# its buffer, so the search ends well inside that depth.
proc cone {net direction depth} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} {
          continue
        }
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]]} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {($direction eq "forward" && [$other isOutputSignal]) || ($direction ne "forward" && [$other isInputSignal])} {
            lappend next $other_net
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict keys $found]
}

set register_names {}
dict for {pin corners} $register_arrivals {
  dict set register_names [string map {\\ ""} [get_full_name [$pin instance]]] $pin
}
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in {clk scan_en} || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach owner [cone [$bterm getNet] $direction 8] {
    set owner [string map {\\ ""} $owner]
    if {[dict exists $register_names $owner]} {
      dict set port_registers $owner [dict get $register_names $owner]
    }
  }
}

# REPORT
set failed 0
set opened 0
set mode $::env(CLOCK_MODE)
puts "clock: mode $mode, [dict size $register_arrivals] registers, [llength $macro_pins] macro clock pins, [dict size $port_registers] port registers"
foreach corner {slow fast} {
  set values {}
  dict for {pin corners} $register_arrivals {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  set macro_values {}
  foreach pin $macro_pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk $corner]} {
      puts "FAIL  $mode $corner: [get_full_name $pin] has no clock"
      incr failed
      continue
    }
    lappend macro_values [expr {[dict get $arrival clk $corner] * 1e12}]
  }

  set worst 0.0
  set worst_name ""
  set outside 0
  dict for {name pin} $port_registers {
    set offset [expr {[dict get $register_arrivals $pin $corner] * 1e12 - $mean}]
    if {abs($offset) > $port_limit_ps} {
      incr outside
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }

  puts [format "INFO  %s %s: registers insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $mode $corner $low $high $mean [expr {$high - $low}]]
  if {[llength $macro_values]} {
    set macro_low [tcl::mathfunc::min {*}$macro_values]
    set macro_high [tcl::mathfunc::max {*}$macro_values]
    puts [format "INFO  %s %s: macro clock pins %.1f to %.1f ps, %+.1f to %+.1f ps from the register mean" \
      $mode $corner $macro_low $macro_high [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
  }
  set verdict [expr {$outside == 0 ? "PASS" : ($port_open ? "OPEN" : "FAIL")}]
  set note [expr {$verdict eq "OPEN" ? " (pending as clock_port_skew)" : ""}]
  if {$verdict eq "FAIL"} {
    incr failed
  } elseif {$verdict eq "OPEN"} {
    incr opened
  }
  puts [format "%s  %s %s: %d of %d port registers over %.0f ps from the mean, worst %+.1f ps at %s%s" \
    $verdict $mode $corner $outside [dict size $port_registers] $port_limit_ps $worst $worst_name $note]
}

# The constraints set no clock slew limit, so slew is left to the sign-off check.
if {$failed} {
  puts "clock: FAIL"
  exit 1
}
if {$opened} {
  puts "clock: OPEN (open: port registers, pending as clock_port_skew)"
} else {
  puts "clock: PASS"
}
