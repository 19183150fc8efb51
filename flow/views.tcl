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
# the whole die. M8 and M9 hold nothing but those straps, so they carry no obstruction, and the top
# must route no signal across the block on them.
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

puts $lef "  OBS"
foreach layer $obstruction_layers {
  puts $lef "      LAYER $layer ;"
  puts $lef [lef_rect $die $dbu]
}
puts $lef "  END"
puts $lef "END $design_top\n\nEND LIBRARY"
close $lef
