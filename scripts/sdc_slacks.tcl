# LAYOUT AND CONSTRAINTS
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

# SLACKS
set out [open $::env(VIEW_SLACKS) w]
puts $out [format "worst setup %.2f" [worst_slack -max]]
puts $out [format "worst hold %.2f" [worst_slack -min]]
set lines {}
foreach port [get_ports *] {
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set slack [format %.2f $slack]
    }
    lappend lines "[get_full_name $port] $property $slack"
  }
}
puts $out [join [lsort $lines] \n]
close $out
