source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_libraries SS
read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze from the synthesized area (settings). Before the freeze it
# followed the netlist at the target utilization and aspect.
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# BUMP GRID
# Six columns, VDD and VSS alternating 25 um apart, so that each rail has three columns over the block.
# The grid belongs to the chip, so its first bump is fixed from the die's corner, and the feed points
# stay where they are while the outline follows the netlist.
set bump_rows [expr {int(floor(($die_height - $bump_y0) / $bump_pitch)) + 1}]
set bumps(VDD) {}
set bumps(VSS) {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    lappend bumps(VDD) [list [expr {$bump_x0 + $column * $bump_pitch}] $y]
    lappend bumps(VSS) [list [expr {$bump_x0 + $bump_rail_offset + $column * $bump_pitch}] $y]
  }
}

# MACROS
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macros_by_index {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: no index in macro name [$inst getName]"
      }
      lappend found [list $index [$inst getName]]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != $count || [lindex $found end 0] != $count - 1} {
    error "floorplan: expected $count instances of $master_name numbered 0..[expr {$count - 1}]"
  }
  return [lmap item $found {lindex $item 1}]
}

set rob_macros [macros_by_index fakeregfile_64x64 8]
set queue_macros [macros_by_index fakeregfile_32x46 16]

set rob_width 8.36
set rob_height 28.0
set queue_width 6.08
set queue_height 16.8

# The ROB columns sit under the second (VSS) and third (VDD) bump columns. Both are mirrored so
# that their pins face east, towards the crossbars, and the channel between them stays over 14 um
# of rows beside the halos, which keeps it tapped.
set rob_gap 6.0
set rob_stack [expr {4 * $rob_height + 3 * $rob_gap}]
set rob_bottom [expr {$core_margin + ($core_height - $rob_stack) / 2.0}]
set rob_columns [list \
  [expr {$bump_x0 + $bump_rail_offset - 0.6 * $rob_width}] \
  [expr {$bump_x0 + 2 * $bump_rail_offset - 0.4 * $rob_width}]]
for {set k 0} {$k < 8} {incr k} {
  set x [snap [lindex $rob_columns [expr {$k / 4}]] $site_width]
  set y [snap [expr {$rob_bottom + (3 - $k % 4) * ($rob_height + $rob_gap)}] $row_height]
  place_macro -macro_name [lindex $rob_macros $k] -location [list $x $y] -orientation MY
}

# Queue RAMs: eight bands from the north, two slices each, mirrored so that the pins face east
# into each slice's window logic. A 16 um logic channel is kept east of the ROB stack.
set rob_east [expr {[lindex $rob_columns 1] + $rob_width}]
set slice_west [expr {$rob_east + 2 * $macro_halo + 16.0}]
set slice_width [expr {($core_margin + $core_width - $slice_west) / 2.0}]
set band_height [expr {$core_height / 8.0}]
for {set bank 0} {$bank < 16} {incr bank} {
  set band [expr {$bank / 2}]
  set band_top [expr {$core_margin + $core_height - $band * $band_height}]
  set x [snap [expr {$slice_west + ($bank % 2) * $slice_width}] $site_width]
  set y [snap [expr {$band_top - ($band_height + $queue_height) / 2.0}] $row_height]
  place_macro -macro_name [lindex $queue_macros $bank] -location [list $x $y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Rows are cut back by the halo around every macro, and pieces under 14 um, which would get no tap,
# are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# PINS
set core_top [expr {$core_margin + $core_height}]
# Lane l of the store and load data takes the l-th eighth of the west edge from the north, and the
# operation and handshake pins share the middle
set lane_height [expr {$die_height / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set top [expr {$die_height - $lane * $lane_height}]
  set names {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "rf_sd_data\[$bit\]" "rf_ld_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region left:[format %.3f [expr {$top - $lane_height + 0.5}]]-[format %.3f [expr {$top - 0.5}]]
}
set rf_control [get_ports -quiet rf_* -filter "name !~ rf_sd_data* && name !~ rf_ld_data*"]
set_io_pin_constraint -pin_names $rf_control \
  -region left:[format %.3f [expr {$die_height / 2.0 - 15.0}]]-[format %.3f [expr {$die_height / 2.0 + 15.0}]]

# Bank b takes the sixteenth of the east edge beside its half band, bank 0 at the north
set bank_height [expr {$die_height / 16.0}]
for {set bank 0} {$bank < 16} {incr bank} {
  set top [expr {$die_height - $bank * $bank_height}]
  set names {}
  foreach port [get_ports bank_*] {
    set name [get_full_name $port]
    regexp {^(bank_\w+)\[(\d+)\]$} $name -> bus bit
    set width [expr {[string match *addr $bus] ? 35 : ([string match *data $bus] ? 64 : 1)}]
    if {$bit / $width == $bank} {
      lappend names $name
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region right:[format %.3f [expr {$top - $bank_height + 0.5}]]-[format %.3f [expr {$top - 0.5}]]
}

set south_pins [get_ports {ahb_* scan_* test_mode hclk vrst_n hrst_n}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# The vclk pin is fixed mid-south, under the trunk of its tree
place_pin -pin_name vclk -layer M5 -location [list [snap [expr {$die_width / 2.0}] 0.048] 0.0] -force_to_die_boundary

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# OUTPUTS
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Each bump sits on a pad of bump_size, which joins every M9 strap of its net beneath it. Sign-off
# feeds the grid at 1.5 um squares that end at each point's x, so the points stand 0.75 um east of
# the strap's centre line, one square apart along it.
set feed_square 1.5
set feed_count [expr {int(floor($bump_size / $feed_square))}]
set sources [open $out_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap coord [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {expr {double($coord) / $dbu}}]
      }
    }
  }
  set points {}
  foreach bump $bumps($net) {
    lassign $bump bump_x bump_y
    foreach strap $straps {
      lassign $strap west east south north
      if {$west < $bump_x - $bump_size / 2.0 || $east > $bump_x + $bump_size / 2.0} {
        continue
      }
      set x [expr {($west + $east) / 2.0 + $feed_square / 2.0}]
      for {set i 0} {$i < $feed_count} {incr i} {
        set y [expr {$bump_y + ($i - ($feed_count - 1) / 2.0) * $feed_square}]
        if {$y - $feed_square / 2.0 >= $south && $y + $feed_square / 2.0 <= $north} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts "floorplan: [llength $points] feed points on $net"
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
foreach net {VDD VSS} voltage {0.7 0.0} {
  set vsrc [open $out_dir/bumps_$net.csv w]
  foreach bump $bumps($net) {
    puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" {*}$bump $bump_size $voltage]
  }
  close $vsrc
}

report_design_area
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
