# Run as CLOCK_TIMER scripts/clock_report.tcl, where CLOCK_TIMER is the router's or OpenSTA's command line
# (sta -no_init -exit). CLOCK_NETLIST and CLOCK_SPEF name the routed netlist and its extracted parasitics,
# and SDC_FILE its functional constraints (constraints/func.sdc unless given).
set script [file normalize [info script]]
set script_dir [file dirname $script]
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "vclk"}]
set corners {SS TT FF}
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 380.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 60.0}]

# EACH CORNER IN A SESSION OF ITS OWN
if {![info exists ::env(CLOCK_CORNER)]} {
  if {![info exists ::env(CLOCK_TIMER)] || [llength $::env(CLOCK_TIMER)] == 0} {
    puts "clock_report: FAIL, CLOCK_TIMER names no timer"
    exit 1
  }
  set failed 0
  puts [format "%-6s %9s %8s %8s %8s %8s %11s" corner registers min_ps mean_ps max_ps skew_ps macros_ps]
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec {*}$::env(CLOCK_TIMER) $script 2>@1} output]} {
      puts "clock_report: FAIL, the $corner session stopped"
      puts [join [lrange [split $output \n] end-10 end] \n]
      exit 1
    }
    if {![regexp -line {^result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $output -> count earliest mean latest skew macro_range]} {
      puts "clock_report: FAIL, no result from the $corner session"
      exit 1
    }
    puts [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f %11s" $corner $count $earliest $mean $latest $skew $macro_range]
    regexp -line {^earliest (\S+)$} $output -> earliest_pin
    regexp -line {^latest (\S+)$} $output -> latest_pin
    puts "       earliest $earliest_pin"
    puts "       latest   $latest_pin"
    if {$latest > $insertion_limit} {
      puts [format "clock_report: %s insertion delay %.1f ps over %.1f ps" $corner $latest $insertion_limit]
      set failed 1
    }
    if {$skew > $skew_limit} {
      puts [format "clock_report: %s skew %.1f ps over %.1f ps" $corner $skew $skew_limit]
      set failed 1
    }
  }
  if {$failed} {
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: PASS (insertion at most $insertion_limit ps, skew at most $skew_limit ps)"
  exit 0
}

# DESIGN
source $script_dir/../flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set netlist $::env(CLOCK_NETLIST)
set spef $::env(CLOCK_SPEF)
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$script_dir/../constraints/func.sdc"}]
foreach path [list $netlist $spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_top
# Port budgets play no part here, so the constraints are read as before the tree, which spares
# their mean-arrival search, and the clocks are propagated afterwards
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Insertion delay is judged without the on-chip variation derates of the constraints
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}

# REGISTER CLOCK PINS
# Rising-edge registers of the clock, behind the clock gates. In functional mode the clock mux passes
# hclk alone, so its registers count for hclk and not for vclk. The RAMs hang on the tree through
# buffers of their own and are shown apart.
set register_pins {}
set macro_pins {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  if {$clock_name ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    continue
  }
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "no register is clocked by $clock_name"
}

# ARRIVALS
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [list $time [get_full_name $pin]]
  }
  return [lsort -real -index 0 $times]
}

set times [arrivals $register_pins]
set earliest [lindex $times 0 0]
set latest [lindex $times end 0]
set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
set macro_times [arrivals $macro_pins]
set macro_range [expr {[llength $macro_times] ? [format "%.0f-%.0f" [lindex $macro_times 0 0] [lindex $macro_times end 0]] : "-"}]
puts [format "result %d %.1f %.1f %.1f %.1f %s" [llength $times] $earliest $mean $latest [expr {$latest - $earliest}] $macro_range]
puts "earliest [lindex $times 0 1]"
puts "latest [lindex $times end 1]"
