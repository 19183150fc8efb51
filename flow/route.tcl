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

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# GLOBAL ROUTE
# M2 gives most of its tracks to pin access under the M1 pins, and M3 to the vias above them, so
# both are derated further than the platform's 0.25. M4 to M7 keep room for the straps' vias and
# the 2,700 bank pins on the east edge. M8 and M9 carry only the supply.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Overflow stops the run here, with the congestion report and the database kept for a look
if {[catch {global_route -guide_file $out_dir/route.guide \
      -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100} message]} {
  write_db $out_dir/global_route_failed.odb
  write_def $out_dir/global_route_failed.def
  error "route: global route ends with overflow ($message), see $report_dir/congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_wns > $report_dir/global_route_before_repair.rpt
report_tns >> $report_dir/global_route_before_repair.rpt
report_worst_slack -min >> $report_dir/global_route_before_repair.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Timing repair leaves some of its new nets near the slew limit, which sign-off's extraction then
# passes, so slew and load are repaired once more with a margin.
repair_design -slew_margin 15 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $report_dir/global_route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $report_dir/global_route_hold.rpt
report_wns > $report_dir/global_route_summary.rpt
report_tns >> $report_dir/global_route_summary.rpt
report_worst_slack -min >> $report_dir/global_route_summary.rpt
report_design_area >> $report_dir/global_route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/global_route_summary.rpt
write_db $out_dir/global_route.odb

# Detailed routing takes most of the run, so it starts only when the misses left are small enough
# for the ECO stage. Setup on the extracted routes has read 20 to 45 ps better than this estimate.
set setup_limit -90.0
set hold_limit -10.0
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $setup_limit || $hold_slack < $hold_limit} {
  error [format "route: timing too far from closure for detailed routing (setup %.1f ps, hold %.1f ps)" \
    $setup_slack $hold_slack]
}

# ANTENNAS
# The technology LEF has no antenna rules, so this check counts nothing and no diodes are added
check_antennas -report_file $report_dir/antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# The router's own check of the final wires
set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
  set drc_report [open $report_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
}
puts "route: $drc_count router violations"

write_db $out_dir/route.odb
write_def $out_dir/route.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $report_dir/route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $report_dir/route_hold.rpt
report_checks -path_delay min -scenes {shift_ss shift_ff} -group_path_count 10 -format full_clock_expanded > $report_dir/route_shift_hold.rpt
report_wns > $report_dir/route_summary.rpt
report_tns >> $report_dir/route_summary.rpt
report_worst_slack -min >> $report_dir/route_summary.rpt
report_design_area >> $report_dir/route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/route_summary.rpt
