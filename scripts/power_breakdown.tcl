# Writes the power of every standard cell and macro in one activity window, with its group and nets.
foreach name {POWER_LIB_FILES POWER_NETLIST POWER_SDC POWER_VCD POWER_SCOPE BREAKDOWN_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BREAKDOWN ERROR: $name is not set"
    exit 1
  }
}

# DESIGN
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(POWER_DRIVER_LIB_FILES)]} {
  foreach lib $::env(POWER_DRIVER_LIB_FILES) {
    read_liberty $lib
  }
}
read_verilog $::env(POWER_NETLIST)
link_design balta_sau
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# GROUPS
# As the power report counts them: macros, then cells whose outputs all drive clock nets, then
# flip-flops, latches and clock gates of the kit, then the rest.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [get_full_name $net] 1
}
puts "BREAKDOWN POWER REPORT BEGIN"
report_power -digits 6
puts "BREAKDOWN POWER REPORT END"

# CELLS
# One line a cell: name, reference, group, internal, switching, leakage and total watts, output
# nets, input nets (each joined by spaces) and, for registers, the transitions per second at the
# clock, data and output pins, separated by tabs.
set scene [sta::cmd_scene]
set dump [open $::env(BREAKDOWN_DUMP) w]
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  set outputs {}
  set inputs {}
  array unset pins
  foreach pin [get_pins -of_objects $cell] {
    set pins([lindex [split [get_full_name $pin] /] end]) $pin
    # Unconnected pins, and adder pins that the library gives no direction, are left out
    if {[catch {get_full_name [get_nets -of_objects $pin]} net]} {
      continue
    }
    if {[catch {get_property $pin direction} direction]} {
      set direction input
    }
    if {$direction eq "output"} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  if {[string match fakeregfile* $ref]} {
    set group macro
  } else {
    set group clock
    foreach net $outputs {
      if {![dict exists $clock_nets $net]} {
        set group ""
        break
      }
    }
    if {$outputs eq ""} {
      set group ""
    }
    if {$group eq ""} {
      if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $ref]} {
        set group sequential
      } else {
        set group combinational
      }
    }
  }
  set activity {}
  if {$group eq "sequential"} {
    foreach pin_name {CLK D QN} {
      set density 0
      if {[info exists pins($pin_name)]} {
        catch {lindex [get_property $pins($pin_name) activity] 0} density
      }
      lappend activity $density
    }
  }
  set power [sta::instance_power $cell $scene]
  puts $dump [join [list [get_full_name $cell] $ref $group {*}$power [join $outputs " "] [join $inputs " "] \
    [join $activity " "]] "\t"]
}
close $dump
puts "BREAKDOWN DUMP WRITTEN"
