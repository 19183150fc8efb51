source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set start_time [clock milliseconds]

set top $::env(ABSTRACT_TOP)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# ABSTRACT
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  error "abstract_route: no macro $top in $::env(LEF_FILES)"
}
set dbu [$tech getDbUnitsPerMicron]

# FIXTURE DIE
# The margin is two periods of the track grid (8.64 um, the least common multiple of every pitch
# and of the M2 row pattern), so the block keeps the track offsets it was routed on.
set margin [expr {round(17.28 * $dbu)}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]

set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip ${top}_trial]
$block setDieArea [odb::Rect 0 0 $die_width $die_height]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# TRACKS
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
# M2 follows the 0.27 um rows with seven tracks each
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# TOP PINS
# Each signal pin of the block gets a net and a port of the same shape and layer, on the die edge
# across the margin from the block edge that the pin lies nearest.
set pin_sides {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  $bterm setSigType SIGNAL

  set mpin [lindex [$mterm getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set edges [list \
    west [expr {$x0 + $x1}] east [expr {2 * $block_width - $x0 - $x1}] \
    south [expr {$y0 + $y1}] north [expr {2 * $block_height - $y0 - $y1}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  switch $side {
    west {set rect [list 0 [expr {$margin + $y0}] [expr {$x1 - $x0}] [expr {$margin + $y1}]]}
    east {set rect [list [expr {$die_width - $x1 + $x0}] [expr {$margin + $y0}] $die_width [expr {$margin + $y1}]]}
    south {set rect [list [expr {$margin + $x0}] 0 [expr {$margin + $x1}] [expr {$y1 - $y0}]]}
    north {set rect [list [expr {$margin + $x0}] [expr {$die_height - $y1 + $y0}] [expr {$margin + $x1}] $die_height]}
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$box getTechLayer] {*}$rect
  $bpin setPlacementStatus FIRM
  dict incr pin_sides $side
}
set net_count [llength [$block getNets]]
puts [format "abstract_route: die %.3f x %.3f um, %d nets, ports %s" [expr {double($die_width) / $dbu}] \
  [expr {double($die_height) / $dbu}] $net_count $pin_sides]

# ROUTE
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set route_start [clock milliseconds]
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [detailed_route_num_drvs]
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
write_def $out_dir/trial.def

# OBSTRUCTIONS
# The router lets its wire into an obstruction that covers the pin it is joining, which a check of
# its own violations never shows. Every wire and via shape is therefore held to the layer's spacing
# from the abstract's obstructions, in bins of 4 um for speed.
set bin_size [expr {4 * $dbu}]
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set rect [list [$layer getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set index [llength $obstructions]
  lappend obstructions [list {*}$rect [expr {min([$box getDX], [$box getDY])}]]
  lassign $rect name x0 y0 x1 y1
  for {set bin_x [expr {$x0 / $bin_size}]} {$bin_x <= $x1 / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y0 / $bin_size}]} {$bin_y <= $y1 / $bin_size} {incr bin_y} {
      lappend obstruction_bins($name,$bin_x,$bin_y) $index
    }
  }
}
set max_spacing 0
foreach layer [$tech getLayers] {
  set max_spacing [expr {max($max_spacing, [$layer getSpacing $die_width 0])}]
}

proc clearance_faults {shape} {
  global obstructions obstruction_bins bin_size max_spacing tech
  lassign $shape name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set seen {}
  set faults 0
  for {set bin_x [expr {($x0 - $max_spacing) / $bin_size}]} {$bin_x <= ($x1 + $max_spacing) / $bin_size} {incr bin_x} {
    for {set bin_y [expr {($y0 - $max_spacing) / $bin_size}]} {$bin_y <= ($y1 + $max_spacing) / $bin_size} {incr bin_y} {
      if {![info exists obstruction_bins($name,$bin_x,$bin_y)]} {
        continue
      }
      foreach index $obstruction_bins($name,$bin_x,$bin_y) {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $obstructions $index] - ox0 oy0 ox1 oy1 obstruction_width
        set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
        set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
        set spacing [$layer getSpacing [expr {max($width, $obstruction_width)}] 0]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          incr faults
        }
      }
    }
  }
  return $faults
}

# PIN REACH
# A net reaches its pin when its wire, through shapes that touch on one layer and vias between
# layers, joins the block's pin to the top's port, and no shape of it comes within spacing of an
# obstruction. Guides and access points are not taken as proof, since no metal need stand there.
proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc find_root {parents_name node} {
  upvar $parents_name parents
  while {$parents($node) != $node} {
    set node $parents($node)
  }
  return $node
}

lassign [$inst getOrigin] origin_x origin_y
set routed_count 0
set joined_count 0
set clear_count 0
set reached_count 0
set fault_count 0
set wire_length 0
set net_rows {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]

  # Group 0 is the block pin, group 1 the port, and each wire shape or via adds one group
  set pin_shapes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $origin_x}] \
        [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
    }
  }
  set port_shapes {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set groups [list $pin_shapes $port_shapes]

  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [$wire getLength]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] via_x via_y
        set via_shapes {}
        foreach box [[$shape getTechVia] getBoxes] {
          lappend via_shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $via_x}] \
            [expr {[$box yMin] + $via_y}] [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
        }
        lappend groups $via_shapes
      } else {
        lappend groups [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }

  set count [llength $groups]
  array unset parents
  for {set i 0} {$i < $count} {incr i} {
    set parents($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touching 0
      foreach a [lindex $groups $i] {
        foreach b [lindex $groups $j] {
          if {[touches $a $b]} {
            set touching 1
            break
          }
        }
        if {$touching} {
          break
        }
      }
      if {$touching} {
        set parents([find_root parents $i]) [find_root parents $j]
      }
    }
  }

  set faults 0
  foreach group [lrange $groups 2 end] {
    foreach wire_shape $group {
      incr faults [clearance_faults $wire_shape]
    }
  }

  set routed [expr {$count > 2}]
  set joined [expr {$routed && [find_root parents 0] == [find_root parents 1]}]
  set clear [expr {$routed && $faults == 0}]
  set reached [expr {$joined && $clear}]
  incr routed_count $routed
  incr joined_count $joined
  incr clear_count $clear
  incr reached_count $reached
  incr fault_count $faults
  incr wire_length $length
  lappend net_rows [list net $name [lindex $pin_shapes 0 0] $routed $joined $faults $reached \
    [format %.3f [expr {double($length) / $dbu}]]]
}

# FIGURES
set figures [open $out_dir/figures.tsv w]
puts $figures [join [list top $top] \t]
puts $figures [join [list die [format %.3f [expr {double($die_width) / $dbu}]] [format %.3f [expr {double($die_height) / $dbu}]]] \t]
puts $figures [join [list layers $signal_layers] \t]
puts $figures [join [list threads $threads] \t]
puts $figures [join [list nets $net_count] \t]
puts $figures [join [list routed $routed_count] \t]
puts $figures [join [list joined $joined_count] \t]
puts $figures [join [list clear $clear_count] \t]
puts $figures [join [list reached $reached_count] \t]
puts $figures [join [list obstruction_faults $fault_count] \t]
puts $figures [join [list violations $violations] \t]
puts $figures [join [list wire_length [format %.3f [expr {double($wire_length) / $dbu}]]] \t]
puts $figures [join [list route_seconds [format %.1f $route_seconds]] \t]
foreach row $net_rows {
  puts $figures [join $row \t]
}
puts $figures [join [list session_seconds [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]]] \t]
close $figures
