source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# LIBRARIES
# Setup is repaired at SS and hold at FF in one session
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
set_mode func
read_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# MACRO CLOCK BUFFERS
# Each RAM's two clock pins (50 fF) are moved onto a buffer of their own beside the pins, which
# joins its gate's register tree as one more leaf sink. Left on the gated clock, the RAMs would get
# a macro tree of their own, clocked well ahead of the registers.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate_net [[$inst findITerm wclk] getNet]
  set name "clock_buffer_[string map {\\ {} [ _ ] _ . _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net

  # Clock pins face east on a mirrored macro, west otherwise
  set pin_box [[$inst findITerm wclk] getBBox]
  set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
  set x [expr {[$inst getOrient] eq "MY" ? [$pin_box xMax] + $offset : [$pin_box xMin] - $offset}]
  $buffer setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $name
}
detailed_placement
set_dont_touch [get_cells $macro_buffers]
puts "cts: [llength $macro_buffers] macro clock buffers"

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# TIMING REPAIR
# Port budgets follow the mean clock arrival, so the constraints are read again with the tree in.
# The port delays read before the tree are removed first, or the timer warns (STA-3438) while the
# new ones replace them.
set ::clock_tree_built 1
foreach clock {vclk hclk} {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(SDC_FILE)
set_flow_rc
estimate_parasitics -placement
report_wns > $report_dir/cts_before_repair.rpt
report_tns >> $report_dir/cts_before_repair.rpt
report_worst_slack -min >> $report_dir/cts_before_repair.rpt

# The 10 ps margins cover the step from placement estimates to extracted wires
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# SCAN SHIFT HOLD
# The shift constraints time scan_in and the reset pins against vclk, which the functional ones
# leave without hold checks. Hold is repaired in both modes at once.
set_mode shift
define_scene shift_ss -mode shift -liberty $::env(LIB_FILES)
define_scene shift_ff -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
set_mode func
set_flow_rc
estimate_parasitics -placement
repair_timing -hold -hold_margin 10

# Timing repair leaves some of its new nets near the slew limit, which sign-off's extraction then
# passes, so slew and load are repaired once more with a margin.
repair_design -slew_margin 15 -cap_margin 10

# SCAN ENABLE TREE
# The tree and the clock gates moved here: the tree is built again from where its loads now are,
# and kept out of the later repairs (flow/scan_enable.tcl).
source [file dirname [info script]]/scan_enable.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
puts "cts: [scan_enable_remove $scan_enable] scan_en tree buffers taken out"
scan_enable_build $scan_enable

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
scan_enable_report $report_dir/cts_scan_enable.rpt
foreach corner {ss ff} {
  report_clock_latency -scenes $corner > $report_dir/cts_latency_$corner.rpt
  report_clock_skew -scenes $corner >> $report_dir/cts_latency_$corner.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $report_dir/cts_hold.rpt
report_checks -path_delay min -scenes {shift_ss shift_ff} -group_path_count 10 -format full_clock_expanded > $report_dir/cts_shift_hold.rpt
report_wns > $report_dir/cts_summary.rpt
report_tns >> $report_dir/cts_summary.rpt
report_worst_slack -min >> $report_dir/cts_summary.rpt
report_design_area >> $report_dir/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/cts_summary.rpt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
