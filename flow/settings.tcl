# PLATFORM
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set design_top balta_sau

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_32x46.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

# Standard cells first, so that their time unit (ps) is the session's
set vt_list {LVT RVT SLVT}
proc corner_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach group {AO OA SIMPLE INVBUF} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  lappend libs $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_64x64.lib
  return $libs
}

# The platform bars the *xp* and *x1p* sizes, and plain DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* ICGx1_*}

# FLOORPLAN
set target_utilization 0.62
set max_utilization 0.80
set core_aspect 1.5
set core_margin 1.08
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Outline fixed at RTL freeze: 12,488.8 um2 of cells and 3,506.9 um2 of macros at 62% and 1.5:1
set frozen_core_width 131.166
set frozen_core_height 196.830
set frozen_cell_area 12488.8
set frozen_macro_area 3506.9

set macro_halo 2.0
set tap_distance 20
set tap_master TAPCELL_ASAP7_75t_R
set tap_row_min_width 14.0

set bump_pitch 50.0
set bump_rail_offset 25.0
set bump_columns 3
set bump_size 16.0
set bump_x0 4.271                            ;# first VDD bump from the die's corner
set bump_y0 24.630

# Horizontal pins on M4 and M6, vertical ones on M5 and M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}

# PLACEMENT
set place_density 0.70
set scan_chains 16
set max_fanout 24

# Layer and wire RC for estimates
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # M8 and M9 hold only the supply straps, which the platform leaves without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

  # Clock trunks run on M5, not at the platform's averaged 51 ohm/um
  set_wire_rc -clock -layer M5
}

# The make flow passes its own file lists, slow corner first
proc read_libraries {corner} {
  global tech_lef cell_lefs macro_lefs
  set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
  set libs [corner_libs $corner]
  if {[info exists ::env(LEF_FILES)]} {
    set lefs $::env(LEF_FILES)
  }
  if {$corner eq "SS" && [info exists ::env(LIB_FILES)]} {
    set libs $::env(LIB_FILES)
  }
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
