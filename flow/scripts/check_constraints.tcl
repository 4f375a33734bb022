source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# OBJECT QUERIES
# Each query of the constraints must find something. The wrappers count the empty ones while the file is read.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
# Sign-off reads the file with scan_en held by the mode.
unset -nocomplain ::env(SLU_SCAN_EN_FREE)
read_sdc $::env(CHECK_SDC)
foreach query $::empty_queries {
  utl::warn FLW 921 "$::env(CHECK_SDC) matches nothing with: $query"
}

# ENDPOINTS
# Scan inputs stay open until the chains are stitched after placement. Those are counted apart, every other
# unconstrained endpoint, unclocked register, loop or bad generated clock fails, in both modes.
set findings 0
set open_count 0
set open_scan_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
  }
}
set report $::env(REPORTS_DIR)/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set section ""
foreach line [split [exec cat $report] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $section] && [dict exists $open_scan_inputs $item]} {
    incr open_count
    continue
  }
  utl::warn FLW 922 "$section $item"
  incr findings
}

# check_setup finds a register's clock by the clock network alone, so it misses a register behind a clock gate that
# case analysis shuts. Every register clock pin must also see an edge of the clock.
set clocked_pins {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set clocked_pins $pin 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked_pins $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
set unclocked_report $::env(REPORTS_DIR)/unclocked_[file rootname [file tail $::env(CHECK_SDC)]].txt
set unclocked_file [open $unclocked_report w]
puts $unclocked_file [join $unclocked "\n"]
close $unclocked_file
if {[llength $unclocked]} {
  utl::warn FLW 925 "[llength $unclocked] register clock pins have no clock arrival ([file tail $unclocked_report]), first [lindex $unclocked 0]."
  incr findings [llength $unclocked]
}

# OpenSTA does not count a port without a delay as an unconstrained endpoint, so every port that drives or is
# driven by logic must show a finite slack. Scan inputs that drive nothing yet and outputs tied to a constant
# are left out.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] == 0 || [lsearch -glob $cells TIE*] >= 0} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[get_property $port slack_max] eq "INF" || [get_property $port slack_min] eq "INF"} {
    utl::warn FLW 924 "Port [$bterm getName] has no timed path."
    incr findings
  }
}

utl::report "Constraints [file tail $::env(CHECK_SDC)]: [llength $::empty_queries] empty queries, $findings timing check findings, $open_count open scan inputs."
if {[llength $::empty_queries] > 0 || $findings > 0} {
  utl::error FLW 923 "The constraints of [file tail $::env(CHECK_SDC)] do not hold on [file tail $::env(CHECK_ODB)]."
}
