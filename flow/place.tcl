source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_libraries SS
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Flops are cut into 16 chains by location: four columns of equal count, each cut into four rows,
# and every chain snakes through its rows of 10 um. Chain lengths differ by one flop at most.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
}

set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {10 * $dbu}]
set columns [expr {int(sqrt($scan_chains))}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set column_sizes [lrange $sizes [expr {$column * $columns}] [expr {($column + 1) * $columns - 1}]]
  set column_count [tcl::mathop::+ {*}$column_sizes]
  set column_flops [lsort -integer -decreasing -index 2 [lrange $by_x $start [expr {$start + $column_count - 1}]]]
  incr start $column_count
  set offset 0
  foreach size $column_sizes {
    set members {}
    foreach flop [lrange $column_flops $offset [expr {$offset + $size - 1}]] {
      lassign $flop inst x y
      set band [expr {$y / $row_pitch}]
      lappend members [list $inst [expr {$band % 2 ? -$x : $x}] $band]
    }
    incr offset $size
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -decreasing -index 2 $members]
    lappend chains [lmap member $members {lindex $member 0}]
  }
}

# A chain never ends on the first stage of a synchroniser, whose output would then be the scan output
proc is_sync_first_stage {inst} {
  return [regexp {stage1|first_stage} [$inst getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Source of a flop's clock, traced back through buffers, inverters and clock gates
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

# Flops clocked from the register clock mux are put first in their chain, so that a chain
# crosses from that clock to vclk at one flop only
set scan_enable [port_net scan_en]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set register_side {}
  set vclk_side {}
  foreach inst [lindex $chains $chain] {
    if {[clock_source [[$inst findITerm CLK] getNet]] eq "vclk"} {
      lappend vclk_side $inst
    } else {
      lappend register_side $inst
    }
  }
  set members [concat $register_side $vclk_side]
  if {[is_sync_first_stage [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![is_sync_first_stage [lindex $members $index]]} {
        break
      }
    }
    set last [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $last
  }
  lappend lengths [llength $members]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL ties scan_out low, mostly through a port buffer: feed that buffer, or move the port
  set out_net [port_net "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
    [$driver_inst findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

set scan_report [open $report_dir/scan_chains.txt w]
puts $scan_report "flops $flop_count"
puts $scan_report "chains $scan_chains"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $scan_report "chain $chain length [lindex $lengths $chain] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $scan_report
puts "scan: $flop_count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan: [llength [lsearch -all -not [lmap inst [concat {*}$chains] {clock_source [[$inst findITerm CLK] getNet]}] vclk]] flops not clocked from vclk"

# SCAN ENABLE TREE
# Planned by location and kept out of repair (flow/scan_enable.tcl); the clock tree stage builds it again
# once the clock gates have moved.
source [file dirname [info script]]/scan_enable.tcl
puts "scan: [scan_enable_remove $scan_enable] buffers and inverters of placement's repair taken off scan_en"
scan_enable_build $scan_enable

# REPAIR
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

# PORT BUFFERS
# Repair takes out buffers that only cost delay, port buffers too, so every signal port that is left
# meeting anything but buffers and inverters gets its buffer back here. Sign-off counts a flop's data
# pin as logic, so a port that meets a flop gets one too: in layout 2, bank_rsp_rdata[997] went straight
# to its response flop, where hold repair had by chance put buffers before the other 1,003 such ports.
# The buffers and inverters at the ports are kept through the later repairs.
set port_buffer_master BUFx4_ASAP7_75t_R
set port_buffers {}
set restored 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {vclk hclk}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  set buffered 1
  foreach pin $pins {
    if {![regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set name "port_buffer_[string map {[ _ ] {}} [$port getName]]"
    insert_buffer -buffer_cell $port_buffer_master -net [$net getName] -buffer_name $name -net_name ${name}_net
    incr restored
    set pins [$net getITerms]
  }
  foreach pin $pins {
    if {[regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      lappend port_buffers [$pin getInst]
    }
  }
}
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
puts "place: $restored port buffers restored, [llength $port_buffers] kept"
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
scan_enable_report $report_dir/place_scan_enable.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/place_setup.rpt
report_wns > $report_dir/place_summary.rpt
report_tns >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_summary.rpt

write_db $out_dir/place.odb
write_def $out_dir/place.def
