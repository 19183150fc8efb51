# SCAN ENABLE TREE
# scan_en reaches every scan flop and the scan enable of every clock gate, some 18,750 pins. Each mode holds
# it by case analysis, so the timer gives its pins no slew and repair neither times nor fixes it: its tree
# is planned here by location and kept out of repair (don't-touch), since repair otherwise rebuffers it
# blind, as layout 2 showed (the bank-port clock gates' SE pins behind a chain of repair buffers, at
# 0.333 ns in sign-off). Sign-off times the constant pins all the same, against the 0.32 ns limit at SS.
#
# Leaves drive at most scan_enable_leaf_fanout pins, each level above at most scan_enable_fanout buffers,
# up to a single root, all placed at the centroid of what they drive. Placement builds the tree for its
# own estimates; the clock tree stage builds it again once the clock gates have moved to their sinks.

set scan_enable_leaf_fanout 16
set scan_enable_leaf_master BUFx4_ASAP7_75t_R
set scan_enable_fanout 6
set scan_enable_master BUFx8_ASAP7_75t_R

# The pins that scan_en feeds, seen through buffers and inverters, and the buffers, inverters and nets
# between. Timing-driven global placement puts the clock gates' SE pins behind repair buffers and
# inverter pairs of its own before the tree is built; these are taken as part of the tree. A pin fed
# through an odd number of inverters would need the inverted enable, which no tree here gives.
proc scan_enable_walk {net loads_var buffers_var nets_var {inverted 0}} {
  upvar $loads_var loads $buffers_var buffers $nets_var nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [$inst findITerm Y]
    if {[regexp {^(BUF|INV|HB)} $master] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend buffers $inst
      lappend nets [$out getNet]
      scan_enable_walk [$out getNet] loads buffers nets [expr {$inverted ^ [string match INV* $master]}]
    } elseif {$inverted} {
      error "scan: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}

# Takes out the tree, and any buffers that repair put on scan_en, and puts the loads on the port's net
proc scan_enable_remove {port_net} {
  set loads {}
  set buffers {}
  set nets {}
  scan_enable_walk $port_net loads buffers nets
  $port_net setDoNotTouch 0
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 0
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  return [llength $buffers]
}

# Builds the tree on the port's net, a level at a time
proc scan_enable_build {port_net} {
  global scan_enable_leaf_fanout scan_enable_leaf_master scan_enable_fanout scan_enable_master
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set counts {}
  set made {}
  while {[llength $loads] > 1} {
    set fanout [expr {$level == 0 ? $scan_enable_leaf_fanout : $scan_enable_fanout}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $scan_enable_leaf_master : $scan_enable_master}]]
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # Strips of equal count across x, each cut along y into groups of the fanout
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set strips [expr {int(ceil(sqrt($groups)))}]
    set strip_size [expr {int(ceil(double([llength $points]) / $strips))}]
    set strip_size [expr {(($strip_size + $fanout - 1) / $fanout) * $fanout}]
    set points [lsort -integer -index 1 $points]
    set next {}
    set index 0
    for {set strip 0} {$strip * $strip_size < [llength $points]} {incr strip} {
      set column [lsort -integer -index 2 [lrange $points [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $fanout} {
        set group [lrange $column $first [expr {$first + $fanout - 1}]]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $port_net
        lappend made $buffer $net
        lappend next [$buffer findITerm A]
        incr index
      }
    }
    lappend counts $index
    set loads $next
    incr level
  }
  # Locked once whole, since a don't-touch instance's pins can't be moved
  foreach object [concat $made [list $port_net]] {
    $object setDoNotTouch 1
  }
  puts "scan: scan_en tree of [llength $counts] levels, [join $counts { + }] buffers from the leaves up"
  return $counts
}

# The tree's worst slews, with the case analysis on the port lifted for the count and put back after
proc scan_enable_report {file {value 0}} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set loads {}
  set buffers {}
  set nets {}
  scan_enable_walk $port_net loads buffers nets
  unset_case_analysis [get_ports scan_en]
  set slews {}
  foreach iterm [concat $loads [lmap buffer $buffers {$buffer findITerm A}]] {
    set name [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    lappend slews [list [get_property [get_pins $name] slew_max] $name]
  }
  set_case_analysis $value [get_ports scan_en]
  set slews [lsort -real -decreasing -index 0 $slews]
  set report [open $file w]
  puts $report "scan_en tree: [llength $buffers] buffers, [llength $loads] loads"
  puts $report [format "worst slew %.1f ps at %s" {*}[lindex $slews 0]]
  foreach limit {200 250 300 320} {
    set over 0
    foreach slew $slews {
      incr over [expr {[lindex $slew 0] > $limit}]
    }
    puts $report "pins over $limit ps: $over"
  }
  foreach slew [lrange $slews 0 19] {
    puts $report [format "  %7.1f %s" {*}$slew]
  }
  close $report
  puts [format "scan: scan_en worst slew %.1f ps at %s" {*}[lindex $slews 0]]
  return [lindex $slews 0 0]
}
