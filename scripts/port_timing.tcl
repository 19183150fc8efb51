# LAYOUT AT ONE CORNER
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_SPEF)

# VIEW CONDITIONS
# The timing view leaves clock uncertainty to the top, and relates each port to one clock.
set_clock_uncertainty 0 [all_clocks]
set groups {}
foreach clock [all_clocks] {
  lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set out [open $::env(VIEW_PORT_TIMING) w]

# INPUT CHECKS
# A port's setup is the clock period less its slack with the port at the clock edge, and its hold is
# the negative of its hold slack there. Both keep the layout's derates.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      set slack [get_property $port slack_max_$edge]
      if {[finite $slack]} {
        puts $out [join [list [get_full_name $port] $clock_name setup $edge [expr {$period - $slack}]] \t]
      }
      set slack [get_property $port slack_min_$edge]
      if {[finite $slack]} {
        puts $out [join [list [get_full_name $port] $clock_name hold $edge [expr {-$slack}]] \t]
      }
    }
  }
}

# CLOCK TO OUTPUT
# The view's delay arcs are nominal and take the top's derates like any other cell, so the outputs
# are timed without derates. The load is the port net's own capacitance plus the SDC's set_load.
unset_timing_derate
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    set load [get_property [get_nets -of_objects $port] capacitance]
    foreach edge {rise fall} {
      set slack [get_property $port slack_max_$edge]
      if {[finite $slack]} {
        puts $out [join [list [get_full_name $port] $clock_name late $edge [expr {$period - $slack}] $load] \t]
      }
      set slack [get_property $port slack_min_$edge]
      if {[finite $slack]} {
        puts $out [join [list [get_full_name $port] $clock_name early $edge $slack $load] \t]
      }
    }
  }
}
close $out
