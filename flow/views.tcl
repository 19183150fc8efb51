source [file dirname [info script]]/settings.tcl
set_thread_count $threads

set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set view_corners {SS TT FF}

# TIMING VIEW OF ONE CORNER
# Each corner's Liberty view is written in a session of its own. With several corners loaded, the
# fast view takes the slow corner's clock-to-output, which hides hold misses at the top.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(STAGE_INPUT)

  # The input drivers are left out, since the model would count the clock port's driver into
  # every arc and the top sees its own drivers anyway
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell

  read_spef $out_dir/final.spef
  write_timing_model -library_name ${design_top}_[string tolower $corner] -cell_name $design_top \
    $view_dir/${design_top}_[string tolower $corner].lib
  exit
}

# LAYOUT AND NETLIST VIEWS
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
set physical_cells [list $tap_master]
foreach vt {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $view_dir/$design_top.v
write_sdc $view_dir/$design_top.sdc
file copy -force $out_dir/final.spef $view_dir/$design_top.spef

# TIMING VIEWS
set script [file normalize [info script]]
foreach corner $view_corners {
  set view_lib $view_dir/${design_top}_[string tolower $corner].lib
  file delete -force $view_lib
  set ::env(VIEW_CORNER) $corner
  exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script \
    > $out_dir/views_[string tolower $corner].log 2>@1
  unset ::env(VIEW_CORNER)
  if {![file exists $view_lib]} {
    error "views: no $corner timing view, see $out_dir/views_[string tolower $corner].log"
  }
}
puts "views: [join [lsort [glob -tails -directory $view_dir *]] {, }]"
