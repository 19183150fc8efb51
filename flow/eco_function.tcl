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
set dbu [$block getDbUnitsPerMicron]
set scenes {ss ff shift_ss shift_ff}

proc net_pins {net} {
  return [lsort [concat \
    [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Worst slack at a pin or port in the given scenes, or "" where nothing is timed
proc endpoint_slack {name delay scenes} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return ""
  }
  sta::redirect_string_begin
  catch {report_checks -to $object -path_delay $delay -scenes $scenes -format end}
  set text [sta::redirect_string_end]
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> value]} {
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

# RELEASED STATE
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [inst_state $inst]
}
set net_state [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_state [$net getName] [net_pins $net]
  }
}

# Left only placed, 38 released cells moved by a few sites in repair and routing in a trial, so every
# released cell is locked until the layout is written.
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}

# PATCH
set patch {}
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [read $patch_file] \n] {
  if {[string trim $line] ne ""} {
    lappend patch $line
  }
}
close $patch_file
set renames [dict create]
foreach line $patch {
  if {[lindex $line 0] eq "rename"} {
    dict set renames [lindex $line 2] [lindex $line 1]
  }
}

# TIMING BEFORE
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_function_input.spef
foreach corner $scenes {
  read_spef -corner $corner $out_dir/eco_function_input.spef
}
set timed_endpoints {}
foreach line $patch {
  switch [lindex $line 0] {
    endpoint {
      if {[lindex $line 1] eq "pin"} {
        set name [lindex $line 2]
        set released_name [expr {[dict exists $renames $name] ? [dict get $renames $name] : $name}]
        lappend timed_endpoints [list [string map {\\ {}} $name/[lindex $line 3]] [string map {\\ {}} $released_name/[lindex $line 3]]]
      } else {
        lappend timed_endpoints [list [lindex $line 2] [lindex $line 2]]
      }
    }
    flop {
      lappend timed_endpoints [list [string map {\\ {}} [lindex $line 1]/D] ""]
    }
  }
}
set slack_before [dict create]
foreach endpoint $timed_endpoints {
  lassign $endpoint name released_name
  if {$released_name ne ""} {
    dict set slack_before $name [list [endpoint_slack $released_name max {ss shift_ss}] \
      [endpoint_slack $released_name min {ff shift_ff}]]
  }
}
set worst_before [format "setup %.1f ps, hold %.1f ps, slew %d, load %d" [worst_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "eco_function: released layout $worst_before"

# EDITS
# The incremental router follows every edit from here on
global_route -start_incremental
dict for {new_name old_name} $renames {
  [$block findInst $old_name] rename $new_name
}

# The flow keeps some cells and nets don't-touch (scan enable tree, port buffers), which the database
# then refuses to connect or disconnect. The flags are lifted for the edit alone.
proc with_flags_lifted {objects script} {
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc attach {iterm net} {
  with_flags_lifted [list $net [$iterm getInst]] {$iterm connect $net}
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    with_flags_lifted [list $net [$iterm getInst]] {$iterm disconnect}
  }
}

proc patch_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
    }
    pin {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} {
        error "eco_function: no instance [lindex $reference 1]"
      }
      set iterm [$inst findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[lindex $reference 1]_[lindex $reference 2]"]
        attach $iterm $net
      }
    }
    port {
      # Inputs reach the logic through the flow's port buffer: the copied logic taps its output, so
      # that the port keeps its one buffered load.
      set bterm [$block findBTerm [lindex $reference 1]]
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach candidate [$net getITerms] {
          set buffer [$candidate getInst]
          if {[$candidate isInputSignal] && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm Y] getNet]
            break
          }
        }
      }
    }
  }
  return $net
}

# Pins of a patch line: a pin name, then "new NET", "port PORT" or "pin INSTANCE PIN"
proc connect_pins {inst words} {
  for {set index 0} {$index < [llength $words]} {} {
    set pin [lindex $words $index]
    set count [expr {[lindex $words $index+1] eq "pin" ? 3 : 2}]
    set reference [lrange $words $index+1 $index+$count]
    incr index [expr {$count + 1}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_function: [[$inst getMaster] getName] has no pin $pin"
    }
    set net [patch_net $reference]
    if {[$iterm getNet] ne $net} {
      attach $iterm $net
    }
  }
}

# New flops go in as the synthesized cell and take their scan twin as the flow's swap gives it
set db [ord::get_db]
set new_insts {}
set new_flops {}
set clock_neighbours [dict create]
foreach line $patch {
  set kind [lindex $line 0]
  if {$kind ni {flop cell}} {
    continue
  }
  set name [lindex $line 1]
  set master [$db findMaster [lindex $line 2]]
  if {$master eq "NULL"} {
    error "eco_function: no cell [lindex $line 2]"
  }
  odb::dbInst_create $block $master $name
  lappend new_insts $name
  if {$kind eq "flop"} {
    lappend new_flops $name
    dict set clock_neighbours $name [lindex $line 3]
  }
}
foreach line $patch {
  switch [lindex $line 0] {
    flop {
      connect_pins [$block findInst [lindex $line 1]] [lrange $line 4 end]
    }
    cell {
      connect_pins [$block findInst [lindex $line 1]] [lrange $line 3 end]
    }
  }
}
source [file dirname [info script]]/scan_swap.tcl
foreach name $new_flops {
  set flop [$block findInst $name]
  set neighbour [$block findInst [dict get $clock_neighbours $name]]
  attach [$flop findITerm CLK] [[$neighbour findITerm CLK] getNet]
  attach [$flop findITerm SE] [[$neighbour findITerm SE] getNet]
}

# NEW DRIVERS
# A cut net keeps its name, loads and wires, and only its driver changes: the copied driver moves onto it,
# and the released driver is left on a net of its own without loads, for the sweep
set dead_nets {}
foreach line $patch {
  if {[lindex $line 0] ne "driver"} {
    continue
  }
  set old_driver [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
  set net [$old_driver getNet]
  set copied_net [patch_net [lrange $line 3 end]]
  detach $old_driver
  lappend dead_nets [odb::dbNet_create $block "[lindex $line 1]_[lindex $line 2]_dead"]
  attach $old_driver [lindex $dead_nets end]
  foreach iterm [$copied_net getITerms] {
    detach $iterm
    attach $iterm $net
  }
  odb::dbNet_destroy $copied_net
}

# ENDPOINTS
# A port is fed through its own port buffer, which keeps its place; one is added where the port has none
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach line $patch {
  if {[lindex $line 0] ne "endpoint"} {
    continue
  }
  if {[lindex $line 1] eq "pin"} {
    set iterm [[$block findInst [lindex $line 2]] findITerm [lindex $line 3]]
    set reference [lrange $line 4 end]
  } else {
    set port_net [[$block findBTerm [lindex $line 2]] getNet]
    set reference [lrange $line 3 end]
    set driver NULL
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$driver_inst ne "NULL" && [regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]] \
        && [llength [$port_net getITerms]] == 1} {
      set iterm [$driver_inst findITerm A]
    } else {
      set name "port_buffer_[string map {[ _ ] {}} [lindex $line 2]]_eco"
      set buffer [odb::dbInst_create $block $port_buffer_master $name]
      lappend new_insts $name
      if {$driver ne "NULL"} {
        detach $driver
        lappend dead_nets [odb::dbNet_create $block ${name}_dead]
        attach $driver [lindex $dead_nets end]
      }
      attach [$buffer findITerm Y] $port_net
      $buffer setDoNotTouch 1
      set iterm [$buffer findITerm A]
    }
  }
  set old_net [$iterm getNet]
  detach $iterm
  attach $iterm [patch_net $reference]
  if {$old_net ne "NULL"} {
    lappend dead_nets $old_net
  }
}

# The data inputs of registers to remove are let go first, so that the sweep takes their logic too
set removed_registers [lmap line $patch {
  if {[lindex $line 0] ne "remove"} continue
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "eco_function: no register [lindex $line 1] to remove"
  }
  set inst
}]
foreach inst $removed_registers {
  set data [$inst findITerm D]
  set data_net [$data getNet]
  detach $data
  if {$data_net ne "NULL"} {
    lappend dead_nets $data_net
  }
}

# SWEEP
# Gates whose every output lost its last load go, and then their drivers in turn. Don't-touch cells,
# flops and macros stay.
set removed {}
set dead_nets [lmap net $dead_nets {$net getName}]
while {[llength $dead_nets] > 0} {
  set net_name [lindex $dead_nets end]
  set net [$block findNet $net_name]
  set dead_nets [lrange $dead_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    set inputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$pin_net getITerms] {
          if {![$other isOutputSignal]} {
            set busy 1
          }
        }
        if {[llength [$pin_net getBTerms]] > 0} {
          set busy 1
        }
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if {$busy} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend dead_nets {*}$inputs
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# REMOVED REGISTERS
# A released register that the patched netlist no longer has goes once the sweep has taken the logic it
# fed and the logic that fed it alone. Its output may then feed only the scan chain, through buffers at
# most, and those loads move to its own scan input, so that the chain closes over the gap.
foreach inst $removed_registers {
  set name [$inst getName]
  set scan_net [[$inst findITerm SI] getNet]
  set output [$inst findITerm QN]
  set output_net [$output getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    error "eco_function: removed register $name drives a port"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SI" && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      error "eco_function: removed register $name still drives [[$iterm getInst] getName]"
    }
    detach $iterm
    attach $iterm $scan_net
  }
  foreach iterm [$inst getITerms] {
    detach $iterm
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  puts "eco_function: released register $name removed"
}
puts "eco_function: [llength $new_insts] cells added, [llength $removed] removed"

# CLOCK LEAVES
# The patch names a neighbour for each new flop's clock, which gives the clock and its gating but may
# lie far away. A branch is the part of the tree below one clock gate, mux or port, reached through
# buffers and inverters. Each new flop takes the leaf of its branch, with the neighbour leaf's
# inversions, whose buffer lies nearest to it.
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The branch's root net and the leaf's parity of inversions from it
proc branch_of {net} {
  set parity 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $parity]
}

# Every leaf below a root: {net parity driver-instance}, the root itself included where it drives flops
proc branch_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net parity
    set pending [lrange $pending 0 end-1]
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out [expr {[string match INV* $master] ? 1 - $parity : $parity}]]
        }
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_flop 1
      }
    }
    set driver [net_driver $net]
    if {$drives_flop && $driver ne "NULL"} {
      lappend leaves [list $net $parity [$driver getInst]]
    }
  }
  return $leaves
}

proc nearest_leaf {flop point} {
  set given [[$flop findITerm CLK] getNet]
  lassign [branch_of $given] root given_parity
  set best {}
  foreach leaf [branch_leaves $root] {
    lassign $leaf net parity driver
    if {$parity != $given_parity} {
      continue
    }
    set leaf_distance [distance $point [center $driver]]
    if {[llength $best] == 0 || $leaf_distance < [lindex $best 2]} {
      set best [list $net $driver $leaf_distance]
    }
  }
  if {[llength $best] == 0} {
    error "eco_function: no clock leaf below [$root getName] for [$flop getName]"
  }
  return $best
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins it meets, repeated so that cells between new ones
# settle too. Clock, scan and wide nets are left out of the mean, unless a cell meets no other net. A new
# flop that lands over 30 um from every leaf buffer of its clock branch would stretch a leaf and slow the
# clock of its sinks, so it is put at the nearest leaf buffer instead and the other cells settle again.
# The register clock has only two leaves, and the ERROR synchroniser, whose first stage has a 400 ps bound
# on its input, is pulled to them in this way.
global_connect
set core [$block getCoreArea]
set leaf_reach [expr {30 * $dbu}]
set positions [dict create]
set fixed [dict create]
foreach round {logic clock} {
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach name $new_insts {
      if {[dict exists $fixed $name]} {
        continue
      }
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      set wide_xs {}
      set wide_ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set wide [expr {[llength [$net getITerms]] > $max_fanout}]
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $positions $other_name]} {
            lassign [dict get $positions $other_name] x y
          } elseif {[dict exists $released $other_name]} {
            lassign [center $other_inst] x y
          } else {
            continue
          }
          if {$wide} {
            lappend wide_xs $x
            lappend wide_ys $y
          } else {
            lappend xs $x
            lappend ys $y
          }
        }
        if {$wide} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      # A cell that meets only wide nets, such as an inverter between two select nets, sits at their mean
      if {[llength $xs] == 0} {
        set xs $wide_xs
        set ys $wide_ys
      }
      if {[llength $xs] > 0} {
        dict set positions $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  if {$round eq "clock"} {
    break
  }
  foreach name $new_flops {
    set flop [$block findInst $name]
    lassign [nearest_leaf $flop [dict get $positions $name]] net driver leaf_distance
    if {$leaf_distance > $leaf_reach} {
      dict set positions $name [center $driver]
      dict set fixed $name 1
      puts [format "eco_function: %s placed at clock leaf %s, %.1f um from its logic" $name [$net getName] \
        [expr {double($leaf_distance) / $dbu}]]
    }
  }
}
foreach name $new_insts {
  set inst [$block findInst $name]
  if {![dict exists $positions $name]} {
    error "eco_function: $name meets no placed cell"
  }
  lassign [dict get $positions $name] x y
  set box [$inst getBBox]
  set x [expr {min(max($x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set leaf_choice [dict create]
foreach name $new_flops {
  set flop [$block findInst $name]
  set clock_pin [$flop findITerm CLK]
  set given [$clock_pin getNet]
  lassign [nearest_leaf $flop [center $flop]] leaf driver leaf_distance
  set given_driver [net_driver $given]
  set given_distance [distance [center $flop] [center [$given_driver getInst]]]
  if {$leaf ne $given} {
    detach $clock_pin
    attach $clock_pin $leaf
  }
  dict set leaf_choice $name [list [$given getName] [expr {double($given_distance) / $dbu}] \
    [$leaf getName] [expr {double($leaf_distance) / $dbu}]]
  puts [format "eco_function: %s takes clock leaf %s, %.1f um to its buffer (the neighbour's %s, %.1f um)" \
    $name [$leaf getName] [expr {double($leaf_distance) / $dbu}] [$given getName] \
    [expr {double($given_distance) / $dbu}]]
}

# SCAN CHAINS
# Each chain is traced from scan_in through buffers and inverters. A new flop goes between the two
# chain neighbours nearest to it, with the chains kept within one flop of each other: the short chains
# are filled first. Flops of the register clock stay ahead of the vclk ones, and no
# flop is added after a chain's last, so that no chain can end on a synchroniser's first stage.
proc scan_targets {net} {
  set targets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend targets $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend targets {*}[scan_targets $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend targets $bterm
    }
  }
  return $targets
}

proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source [$net getName]
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set source [$inst getName]
    foreach {pattern pin} {ICG* CLK BUF* A INV* A HB* A} {
      if {[string match $pattern $master]} {
        set source [clock_source [[$inst findITerm $pin] getNet]]
        break
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

proc is_vclk {inst} {
  return [expr {[clock_source [[$inst findITerm CLK] getNet]] eq "vclk"}]
}

proc is_sync_first_stage {inst} {
  return [regexp {stage1|first_stage} [$inst getName]]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      error "eco_function: chain $chain reaches [llength $targets] scan inputs after [llength $members] flops"
    }
    set target [lindex $targets 0]
    if {[string match *dbBTerm $target]} {
      break
    }
    lappend members $target
    set net [[$target findITerm QN] getNet]
  }
  lappend chains $members
}
set lengths [lmap members $chains {llength $members}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set longest [expr {($total + $scan_chains - 1) / $scan_chains}]
set shortest [expr {$total / $scan_chains}]
puts "eco_function: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops before the ECO"

set scan_in_points {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend scan_in_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_points [lmap members $chains {lmap member $members {center $member}}]
set register_counts {}
foreach members $chains {
  set count 0
  foreach member $members {
    if {[is_vclk $member]} {
      break
    }
    incr count
  }
  lappend register_counts $count
}

set unplaced $new_flops
set joined [dict create]
while {[llength $unplaced] > 0} {
  set needed 0
  foreach length $lengths {
    incr needed [expr {max(0, $shortest - $length)}]
  }
  # Each flop's best place in every chain that may grow. The flop that would lose most by going to its
  # second choice is placed first.
  set best {}
  set best_regret -1
  foreach name $unplaced {
    set flop [$block findInst $name]
    set point [center $flop]
    set vclk [is_vclk $flop]
    set options {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set length [lindex $lengths $chain]
      if {$length >= $longest || ($needed > 0 && $length >= $shortest)} {
        continue
      }
      set points [lindex $chain_points $chain]
      set register_count [lindex $register_counts $chain]
      set first [expr {$vclk ? $register_count : 0}]
      set last [expr {$vclk ? $length - 1 : min($register_count, $length - 1)}]
      set previous [expr {$first == 0 ? [lindex $scan_in_points $chain] : [lindex $points $first-1]}]
      set option {}
      for {set index $first} {$index <= $last} {incr index} {
        set next [lindex $points $index]
        set cost [expr {[distance $previous $point] + [distance $point $next]}]
        if {$option eq "" || $cost < [lindex $option 0]} {
          set option [list $cost $name $chain $index $vclk]
        }
        set previous $next
      }
      if {$option ne ""} {
        lappend options $option
      }
    }
    if {[llength $options] == 0} {
      continue
    }
    set options [lsort -integer -index 0 $options]
    set regret [expr {[llength $options] > 1 ? [lindex $options 1 0] - [lindex $options 0 0] : 1 << 40}]
    if {$regret > $best_regret} {
      set best [lindex $options 0]
      set best_regret $regret
    }
  }
  if {$best eq ""} {
    error "eco_function: no chain can take [lindex $unplaced 0]"
  }
  lassign $best cost name chain index vclk
  set flop [$block findInst $name]
  set next [lindex $chains $chain $index]
  set next_si [$next findITerm SI]
  set si_net [$next_si getNet]
  attach [$flop findITerm SI] $si_net
  detach $next_si
  attach $next_si [patch_net [list pin $name QN]]
  lset chains $chain [linsert [lindex $chains $chain] $index $flop]
  lset chain_points $chain [linsert [lindex $chain_points $chain] $index [center $flop]]
  if {!$vclk} {
    lset register_counts $chain [expr {[lindex $register_counts $chain] + 1}]
  }
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  dict set joined $name [list $chain $index [expr {double($cost) / $dbu}]]
  lappend timed_endpoints [list [string map {\\ {}} $name/SI] ""] [list [string map {\\ {}} [$next getName]/SI] ""]
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
  puts [format "eco_function: %s joins chain %d at %d, %.1f um to its neighbours" $name $chain $index [expr {double($cost) / $dbu}]]
}
foreach members $chains {
  if {[is_sync_first_stage [lindex $members end]]} {
    error "eco_function: a chain ends on [[lindex $members end] getName]"
  }
}

set scan_report [open $report_dir/scan_chains.txt w]
puts $scan_report "flops [tcl::mathop::+ {*}$lengths]"
puts $scan_report "chains $scan_chains"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $scan_report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $scan_report

# CONSTRAINTS AGAIN
# The constraints find their cells when they are read, so the crossings to the new synchroniser flops
# are bound only once they are read again. The port delays are removed first, as in the clock tree stage.
foreach mode {func shift} sdc [list $::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] shift.sdc]] {
  set_mode $mode
  foreach clock {vclk hclk} {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc -mode $mode $sdc
}
set_mode func
set_flow_rc

# TOUCHED NETS
proc touched_nets {} {
  global net_state released
  set block [ord::get_db_block]
  set touched [dict create]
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
      if {![dict exists $released $inst_name] || [dict get $released $inst_name] ne [inst_state $inst]} {
        dict set touched $name $net
        break
      }
    }
  }
  return $touched
}

# REPAIR AND LEGALIZATION
# Nets over a slew or load limit stay open to repair too, as rerouting beside new cells can lengthen a
# released net that the ECO does not touch
proc limit_nets {} {
  sta::redirect_string_begin
  catch {report_check_types -max_slew -max_capacitance -violators}
  set text [sta::redirect_string_end]
  set names [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
      if {$object ne ""} {
        dict set names [get_full_name [get_nets -of_objects $object]] 1
      }
    }
  }
  return $names
}

# Repair may change new cells and touched nets only: every released cell and every other net is made
# don't-touch for it, and the flags are put back after.
proc fenced_repair {script} {
  global released
  set block [ord::get_db_block]
  set fenced {}
  set touched [dict merge [touched_nets] [limit_nets]]
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend fenced $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend fenced $net
    }
  }
  uplevel #0 $script
  foreach object $fenced {
    $object setDoNotTouch 0
  }
}

estimate_parasitics -placement
fenced_repair {repair_design}
detailed_placement
check_placement -verbose
global_connect

# ROUTING
# Detailed routing can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch, when a new cell sits beside it; such nets are unrouted and routed again with the touched ones.
proc route_touched {report_dir} {
  global signal_layers
  set touched [touched_nets]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_function_congestion.rpt
  set layers [split $signal_layers -]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set failed [catch {detailed_route -output_drc $report_dir/eco_function_drc.rpt \
      -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1} message]
    if {!$failed} {
      return [dict size $touched]
    }
    set blocked [regexp -all -inline {net (\S+)} $message]
    if {![string match *DRT-1231* $message] || [llength $blocked] == 0} {
      error $message
    }
    global_route -start_incremental
    foreach {match name} $blocked {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched $name $net
      }
    }
    puts "eco_function: DRT-1231, [expr {[llength $blocked] / 2}] more nets routed again"
    global_route -end_incremental
  }
  error "eco_function: detailed routing failed three times"
}

set rerouted [route_touched $report_dir]
global_connect

# TIMING AFTER ROUTING
# Touched paths that miss, and slew or load over the limits, are repaired once on the extracted routes,
# and routed again.
proc touched_slacks {} {
  global timed_endpoints
  set slacks [dict create]
  foreach endpoint $timed_endpoints {
    set name [lindex $endpoint 0]
    dict set slacks $name [list [endpoint_slack $name max {ss shift_ss}] [endpoint_slack $name min {ff shift_ff}]]
  }
  return $slacks
}

proc read_extraction {name} {
  global platform_dir out_dir scenes
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $scenes {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

read_extraction eco_function
set slack_after [touched_slacks]

# HOLD ON SCAN INPUTS
# A new flop on a small clock leaf delays the leaf's other sinks by a few ps, so a scan input fed from an
# earlier leaf can fall short of hold in shift mode on a net that the fenced repair leaves alone. Each
# scan input within 3 ps of a hold miss there takes a buffer in front of it, as shift setup has some
# 5 ns to spare.
set scan_hold_floor 3
sta::redirect_string_begin
catch {report_checks -path_delay min -scenes {shift_ss shift_ff} -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $scan_hold_floor -format end}
set text [sta::redirect_string_end]
set scan_hold_pins {}
foreach line [split $text \n] {
  if {[regexp {^(\S+/SI)\s.*\s(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack] && $pin ni $scan_hold_pins} {
    lappend scan_hold_pins $pin
  }
}
if {[llength $scan_hold_pins] > 0} {
  global_route -start_incremental
  foreach pin $scan_hold_pins {
    set name "scan_hold_[llength $new_insts]_eco"
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
      -buffer_name $name -net_name $name]
    lappend new_insts [$buffer getName]
    puts "eco_function: scan input $pin takes [$buffer getName] for hold"
  }
  detailed_placement
  incr rerouted [route_touched $report_dir]
  global_connect
  read_extraction eco_function
  set slack_after [touched_slacks]
}

set missed 0
dict for {name slacks} $slack_after {
  foreach slack $slacks {
    if {$slack ne "" && $slack < 0} {
      incr missed
    }
  }
}
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
if {$missed > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0 || $slew_violations > 0 || $capacitance_violations > 0} {
  puts "eco_function: $missed touched endpoints miss, $slew_violations slew and $capacitance_violations load limits, repaired on the extracted routes"
  global_route -start_incremental
  # The repair keeps 10 ps of setup and 5 ps of hold in hand, since routing its own changes again
  # costs a few ps: a repair to +4.1 ps of setup ended at -2.8 ps once rerouted and extracted.
  fenced_repair {
    repair_design
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 5
  }
  detailed_placement
  incr rerouted [route_touched $report_dir]
  global_connect
  read_extraction eco_function
  set slack_after [touched_slacks]
}

# CHECKS
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    if {[dict get $released $name] eq [inst_state $inst]} {
      incr kept
    } else {
      incr moved
      puts "eco_function: released cell $name moved or changed"
    }
  }
}
set renamed_kept 0
dict for {new_name old_name} $renames {
  set inst [$block findInst $new_name]
  if {$inst ne "NULL" && [dict get $released $old_name] eq [inst_state $inst]} {
    incr renamed_kept
  }
}
set added [lmap inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [dict exists $renames [$inst getName]]} continue
  $inst getName
}]
set drc_count 0
if {[file exists $report_dir/eco_function_drc.rpt]} {
  set drc_report [open $report_dir/eco_function_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
}
set worst_after [format "setup %.1f ps, hold %.1f ps, slew %d, load %d" [worst_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renames $name]} {
    set name [dict get $renames $name]
  }
  if {[dict exists $locked $name]} {
    $inst setPlacementStatus PLACED
  }
}
write_db $out_dir/eco_function.odb

# SUMMARY
set summary [open $report_dir/eco_summary.txt w]
puts $summary "released layout      $::env(STAGE_INPUT)"
puts $summary "patch                $::env(ECO_PATCH)"
puts $summary "endpoints patched    [llength [lsearch -all -index 0 $patch endpoint]]"
puts $summary "cells added          [llength $added] (flops [llength $new_flops])"
puts $summary "cells removed        [llength $removed]"
puts $summary "flops renamed        [dict size $renames] (same cell and place: $renamed_kept)"
puts $summary "released cells       [dict size $released]"
puts $summary "released cells kept  [expr {$kept + $renamed_kept}] (removed [llength $removed])"
puts $summary "released cells moved $moved"
puts $summary "nets routed again    $rerouted"
puts $summary "router violations    $drc_count"
puts $summary "whole layout before  $worst_before"
puts $summary "whole layout after   $worst_after"
puts $summary ""
puts $summary "NEW FLOPS"
foreach name $new_flops {
  lassign [dict get $joined $name] chain index wire
  set inst [$block findInst $name]
  lassign [dict get $leaf_choice $name] given given_distance leaf leaf_distance
  puts $summary [format "%-52s %-22s chain %2d place %4d, %.1f um, clock %s %.1f um (neighbour's %s %.1f um)" \
    $name [[$inst getMaster] getName] $chain $index $wire [[[$inst findITerm CLK] getNet] getName] $leaf_distance \
    $given $given_distance]
}
puts $summary ""
puts $summary "CHAIN LENGTHS"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $summary [format "chain %2d %5d" $chain [lindex $lengths $chain]]
}
puts $summary ""
puts $summary "TOUCHED PATHS (ps, setup at SS, hold at FF, func and shift modes)"
puts $summary [format "%-56s %9s %9s %9s %9s" endpoint "setup" "setup" "hold" "hold"]
puts $summary [format "%-56s %9s %9s %9s %9s" "" before after before after]
foreach endpoint $timed_endpoints {
  set name [lindex $endpoint 0]
  lassign [expr {[dict exists $slack_before $name] ? [dict get $slack_before $name] : {- -}}] setup_before hold_before
  lassign [dict get $slack_after $name] setup_after hold_after
  puts $summary [format "%-56s %9s %9s %9s %9s" $name $setup_before $setup_after $hold_before $hold_after]
}
puts $summary ""
puts $summary "CELLS REMOVED"
foreach name [lsort $removed] {
  puts $summary $name
}
close $summary
puts "eco_function: $worst_after, $moved released cells moved, $rerouted nets routed again, $drc_count router violations"
