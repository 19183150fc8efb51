source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_libraries TT
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
set_flow_rc
estimate_parasitics -placement

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# LOAD
# Standard cells: every net toggles at 0.2 a vclk cycle, a full-load guess until the testbench
# gives real activity. Macros: the specification's full-rate figures.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
report_power > $report_dir/ir_early_power.rpt

set macro_power {fakeregfile_32x46 3.0e-3 fakeregfile_64x64 5.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# DROP AT THE BUMPS
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out_dir/bumps_$net.csv \
    -voltage_file $report_dir/ir_early_$net.csv
}
