set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The SS standard cells come first, since the first library sets the units (ps, fF), and the macros last.
read_liberty {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)
flow_source $::env(RC_FILE)

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan. The smallest x1p and xp
# cells are barred as in the kit's own flow, for pin access.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_RTL)

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the netlist pairs with the RTL register by
# register in the sign-off equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis does not carry the case analysis through the test-mode clock mux, so vclk would reach the hclk
# registers too and time them against both clocks. Stop vclk at their clock pins, as the sign-off timer does.
if {[llength [get_clocks -quiet {vclk hclk}]] == 2} {
  set_sense -type clock -stop_propagation -clocks [get_clocks vclk] [all_registers -clock hclk -clock_pins]
}

# SYNTHESIS
# The stage files and the word-level reference guide the equivalence check and leave the netlist as it is.
set equiv_files {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend equiv_files -stages $::env(SYNTH_STAGES)
}
if {[info exists ::env(SYNTH_WORDS)] && $::env(SYNTH_WORDS) ne ""} {
  lappend equiv_files -words $::env(SYNTH_WORDS)
}
synthesize {*}$equiv_files
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.txt
report_cell_usage > $reports/synth_usage.txt
report_memories > $reports/synth_memories.txt

# CELL COUNT
set total 0
set flops 0
set buffers 0
set inverters 0
set macros 0
set cell_area 0.0
set macro_area 0.0
array set threshold {L 0 R 0 SL 0 other 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $master]} { incr flops }
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[get_property $cell is_inverter]} { incr inverters }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    incr threshold($flavour)
  } else {
    incr threshold(other)
  }
}
set cells [expr {$total - $macros}]
set count [open $reports/synth_cells.txt w]
puts $count [format "%-22s %10d" cells $cells]
puts $count [format "%-22s %10d" flip_flops $flops]
puts $count [format "%-22s %10d" buffers $buffers]
puts $count [format "%-22s %10d" inverters $inverters]
puts $count [format "%-22s %10d" macros $macros]
puts $count [format "%-22s %10.1f" cell_area_um2 $cell_area]
puts $count [format "%-22s %10.1f" macro_area_um2 $macro_area]
foreach flavour {L R SL other} {
  set share [expr {$cells ? 100.0 * $threshold($flavour) / $cells : 0.0}]
  puts $count [format "%-22s %10d %6.1f%%" cells_$flavour $threshold($flavour) $share]
}
close $count
