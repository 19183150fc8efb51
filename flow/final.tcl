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
read_sdc $::env(SDC_FILE)
set_flow_rc

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the M1 wires. Each
# threshold has its own, so that the implant stays continuous along a row.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# DATABASE
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $filler_cells [list $tap_master]] $out_dir/final.v

# REPORTS
# One extraction serves both corners, since the platform has a single set of RC rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final.spef
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $report_dir/final_hold.rpt
report_wns > $report_dir/final_summary.rpt
report_tns >> $report_dir/final_summary.rpt
report_worst_slack -min >> $report_dir/final_summary.rpt
report_design_area >> $report_dir/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/final_summary.rpt
source [file dirname [info script]]/scan_enable.tcl
scan_enable_report $report_dir/final_scan_enable.rpt

# GDS
# The register-file macros have no drawn layout and stay empty cells
set gds_files [lmap vt {L R SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt}]
exec klayout -zz -r [file dirname [info script]]/gds_merge.py \
  -rd def_file=$out_dir/final.def \
  -rd out_file=$out_dir/final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=$::env(LEF_FILES) \
  -rd gds_files=$gds_files \
  -rd allow_empty=fake* >@ stdout 2>@ stderr
