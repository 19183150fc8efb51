source [file dirname [info script]]/settings.tcl
set_thread_count $threads

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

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

# TIMING VIEW OF ONE CORNER
# One corner is loaded in each session. With several corners loaded, the fast view takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner [string tolower $::env(VIEW_CORNER)]
  read_spef $::env(VIEW_SPEF)
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
  exit
}

# CONSTRAINTS OF ONE MODE
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc $view_dir/${design_top}_$::env(VIEW_MODE).sdc
  exit
}

# LEF ABSTRACT
# Signal pins as placed, the supply straps on M8 and M9 as power pins, and M1 to M7 closed over
# the die but for a cut around each signal pin. M8 and M9 hold nothing but those straps, so they
# carry no obstruction, and the top must route no signal across the block on them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set power_pin_layers {M8 M9}

proc lef_rect {box dbu} {
  format "        RECT %.4f %.4f %.4f %.4f ;" {*}[lmap coord [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($coord) / $dbu}}]
}

set lef [open $view_dir/$design_top.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_top 0 0 ;"
puts $lef [format "  SIZE %.4f BY %.4f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $lef "  SYMMETRY X Y ;"

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef [lef_rect $box $dbu]
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [$net getSigType] ;"
  puts $lef "    PORT"
  foreach layer $power_pin_layers {
    puts $lef "      LAYER $layer ;"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          puts $lef [lef_rect $box $dbu]
        }
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# PIN CUTS
# Each signal pin's layer is opened over the pin and its way out to the nearest die edge, widened on
# every side by the layer's spacing to wide metal. The top's wire then fits on the pin and nowhere
# beside it, since anything wider would come too close to the obstruction left around the cut.
# Between pins four tracks apart on M4 or M5 the strip left is narrower than wide metal, and it
# asks only the minimum spacing, so the top has 48 nm more room beside those pins.
array set cuts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing [$die dx] 0]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set gaps [list west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
        south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
      switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
        west {set x0 [$die xMin]}
        east {set x1 [$die xMax]}
        south {set y0 [$die yMin]}
        north {set y1 [$die yMax]}
      }
      lappend cuts([$layer getName]) [list \
        [expr {max($x0 - $spacing, [$die xMin])}] [expr {max($y0 - $spacing, [$die yMin])}] \
        [expr {min($x1 + $spacing, [$die xMax])}] [expr {min($y1 + $spacing, [$die yMax])}]]
    }
  }
}

# The die less the cuts, in bands across x. Adjacent bands with the same open spans are joined.
proc cut_die {die cuts} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges [list $die_x0 $die_x1]
  foreach cut $cuts {
    lappend edges [lindex $cut 0] [lindex $cut 2]
  }
  set edges [lsort -integer -unique $edges]
  set bands {}
  foreach band_x0 [lrange $edges 0 end-1] band_x1 [lrange $edges 1 end] {
    set covered {}
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$x0 <= $band_x0 && $x1 >= $band_x1} {
        lappend covered [list $y0 $y1]
      }
    }
    set spans {}
    set y $die_y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend spans [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $die_y1} {
      lappend spans [list $y $die_y1]
    }
    if {[llength $bands] && [lindex $bands end 2] eq $spans} {
      lset bands end 1 $band_x1
    } else {
      lappend bands [list $band_x0 $band_x1 $spans]
    }
  }
  set rects {}
  foreach band $bands {
    lassign $band x0 x1 spans
    foreach span $spans {
      lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $rects
}

# The pins of a vertical layer sit on the south and north edges, where their cuts share a few depths
# in y, so such a layer is cut with x and y swapped. That keeps its list of rectangles short.
proc swap_axes {rects} {
  lmap rect $rects {lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1}
}

puts $lef "  OBS"
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer $obstruction_layers {
  puts $lef "      LAYER $layer ;"
  if {![info exists cuts($layer)]} {
    puts $lef [lef_rect $die $dbu]
    continue
  }
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set rects [swap_axes [cut_die [lindex [swap_axes [list $die_rect]] 0] [swap_axes $cuts($layer)]]]
  } else {
    set rects [cut_die $die_rect $cuts($layer)]
  }
  foreach rect $rects {
    puts $lef [lef_rect [odb::Rect {*}$rect] $dbu]
  }
}
puts $lef "  END"
puts $lef "END $design_top\n\nEND LIBRARY"
close $lef
