source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# LIBRARIES
define_corners ss ff
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)

# SCAN SHIFT HOLD
# The shift constraints time scan_in and the reset pins against vclk, which the functional ones
# leave without hold checks. The repairs here see both modes.
set_mode shift
define_scene shift_ss -mode shift -liberty $::env(LIB_FILES)
define_scene shift_ff -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
set_mode func
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_input.spef
foreach corner {ss ff shift_ss shift_ff} {
  read_spef -corner $corner $out_dir/eco_input.spef
}

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set before [format "setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
  $setup_slack $hold_slack $slew_violations $capacitance_violations]
puts "eco: before $before"
set report [open $report_dir/eco_summary.rpt w]
puts $report "before: $before"

# A net is routed again when its pins change, or when a cell on it is new, resized or moved
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK PINS OVER THE SLEW TARGET
# The tree builder fills a leaf cluster by count and not by span, so a leaf can reach registers far from
# its buffer: on layout 4, two flops of bank 14's port sat 41 um from theirs and read 86 ps of clock slew
# at TT against sign-off's 60. Repair leaves clock nets alone, so such pins get a leaf buffer of their own
# here. The target is sign-off's TT limit applied at SS, where every clock pin's slew is the higher.
set clock_slew_target 60.0
set clock_leaf_buffer BUFx4_ASAP7_75t_L            ;# the smallest of the tree's buffers
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew_target} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far_sinks [[$iterm getNet] getName] $pin
    puts [format "eco: clock pin %s at %.1f ps" [get_full_name $pin] $slew]
  }
}
set clock_pins_over [llength [concat {*}[dict values $far_sinks]]]
puts $report "clock pins over $clock_slew_target ps at SS: $clock_pins_over"

set repair_needed [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0 || $capacitance_violations > 0 \
  || $clock_pins_over > 0}]
if {$repair_needed} {
  # CONNECTIVITY BEFORE REPAIR
  set net_state [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_state [$net getName] [net_pins $net]
    }
  }
  set inst_states [dict create]
  foreach inst [$block getInsts] {
    dict set inst_states [$inst getName] [inst_state $inst]
  }

  # REPAIR
  # Unchanged cells are locked so that legalisation moves only the new and resized ones
  global_route -start_incremental

  # Each leaf's far pins move to a copy of its buffer, placed at their centre and driven from the same
  # net, so that they keep the arrival of the leaf's other registers. A buffer behind the leaf's own
  # would add its delay to theirs and widen the skew at SS.
  set dbu [$block getDbUnitsPerMicron]
  dict for {leaf pins} $far_sinks {
    set leaf_buffer [[[$block findNet $leaf] getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [$leaf_buffer getName]_eco]
    set net [odb::dbNet_create $block ${leaf}_eco]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s drives %d clock pins of %s from (%.2f, %.2f) um" \
      [$buffer getName] [llength $pins] $leaf [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Only what fails is repaired. Hold repair with no miss to mend still pads every narrow endpoint,
  # which would spend area and power on a layout that meets hold.
  if {$slew_violations > 0 || $capacitance_violations > 0} {
    repair_design
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
  }
  set hold_after_clock [worst_slack -min]
  puts [format "eco: hold %.1f ps with the clock edits in" $hold_after_clock]
  if {$hold_after_clock < 0} {
    repair_timing -hold -hold_margin 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_states $name] \
        && [dict get $inst_states $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every touched net are destroyed and routed again
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]} {
      dict set touched $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $inst_states $inst_name] || [dict get $inst_states $inst_name] ne [inst_state $inst]} {
        dict set touched $name $net
        break
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  global_connect
}

write_db $out_dir/eco.odb
write_def $out_dir/eco.def

# EXTRACTED TIMING AFTER REPAIR
if {$repair_needed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/eco.spef
  foreach corner {ss ff shift_ss shift_ff} {
    read_spef -corner $corner $out_dir/eco.spef
  }
  set clock_pins_after 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_slew_target} {
      incr clock_pins_after
      puts [format "eco: clock pin %s still at %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set after [format "setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, clock pins over target %d, %d nets routed again" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] $clock_pins_after [dict size $touched]]
} else {
  set after "unchanged, nothing to repair"
}
puts $report "after: $after"
close $report
puts "eco: after $after"
