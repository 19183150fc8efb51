# READ BACK
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set top $::env(VIEW_TOP)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "lef_pins: no macro $top in $::env(LEF_FILES)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  lmap coord [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {double($coord) / $dbu}]}
}

# PINS AND OBSTRUCTIONS
set out [open $::env(VIEW_PINS) w]
puts $out [join [list size [$master getName] [format %.4f [expr {double([$master getWidth]) / $dbu}]] \
  [format %.4f [expr {double([$master getHeight]) / $dbu}]]] \t]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] {*}[microns $box]] \t]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [join [list obs [[$box getTechLayer] getName] {*}[microns $box]] \t]
}
close $out
