# Run as RAM_TIMER scripts/ram_timing.tcl, where RAM_TIMER is the router's command line. RAM_LAYOUT and
# RAM_SPEF name the routed layout and its extracted parasitics, RAM_CONSTRAINTS the folder of the mode SDC
# files, RAM_RATIOS the corner ratios of scripts/corner_ratios.py and RAM_LIBS_SS, RAM_LIBS_FF and RAM_LIBS_TT
# each corner's Liberty files.
set script [file normalize [info script]]
set modes [expr {[info exists ::env(RAM_MODES)] ? $::env(RAM_MODES) : "func bist"}]
set corners {SS FF TT}
set groups {read write}
set checks {setup hold}
set derates {scaled sdc}
set miss_count 5

# EACH MODE AND CORNER IN A SESSION OF ITS OWN
if {![info exists ::env(RAM_CORNER)]} {
  if {![info exists ::env(RAM_TIMER)] || [llength $::env(RAM_TIMER)] == 0} {
    puts "ram_timing: FAIL, RAM_TIMER names no timer"
    exit 1
  }
  set rows {}
  set misses {}
  set factors {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(RAM_MODE) $mode
      set ::env(RAM_CORNER) $corner
      if {[catch {exec {*}$::env(RAM_TIMER) $script 2>@1} output]} {
        puts "ram_timing: FAIL, the $mode $corner session stopped"
        puts [join [lrange [split $output \n] end-15 end] \n]
        exit 1
      }
      foreach derate $derates {
        foreach group $groups {
          foreach check $checks {
            set pattern "^result $derate $group $check (\\S+) (\\d+) (\\S+) (\\S+) (\\S+)$"
            if {![regexp -line $pattern $output -> slack failing arc startpoint endpoint]
                || ![string is double -strict $slack] || ![string is double -strict $arc]} {
              puts "ram_timing: FAIL, no $derate $group $check result from the $mode $corner session"
              exit 1
            }
            lappend rows [list $mode $corner $check $group $derate $slack $failing $arc $startpoint $endpoint]
          }
        }
      }
      if {![regexp -line {^derate (.*)$} $output -> line]} {
        puts "ram_timing: FAIL, no derates from the $mode $corner session"
        exit 1
      }
      lappend factors [format "%-5s %-3s %s" $mode $corner $line]
      foreach {- check group slack arc startpoint endpoint} \
          [regexp -all -inline -line {^miss (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $output] {
        lappend misses [list $mode $corner $check $group $slack $arc $startpoint $endpoint]
      }
    }
  }

  # REPORT
  puts "RAM derates (delay late and early, setup check, hold check)"
  puts [join $factors \n]
  puts ""
  puts "ram_ps is the RAM's clock-to-output delay on a read path and its setup or hold time on a write path."
  set heading [format "%-5s %-3s %-5s %-5s %-6s %9s %7s %7s  %s" mode cor check group derate slack_ps failing ram_ps \
    "startpoint -> endpoint"]
  puts $heading
  set failing_checks 0
  set failing_ends 0
  foreach row $rows {
    lassign $row mode corner check group derate slack failing arc startpoint endpoint
    puts [format "%-5s %-3s %-5s %-5s %-6s %9.1f %7d %7.1f  %s -> %s" \
      $mode $corner $check $group $derate $slack $failing $arc $startpoint $endpoint]
    if {$derate eq "scaled" && $failing > 0} {
      incr failing_checks
      incr failing_ends $failing
    }
  }
  if {[llength $misses]} {
    puts ""
    puts "Worst $miss_count failing paths of each check with the scaled RAM arcs"
    puts $heading
    foreach miss $misses {
      lassign $miss mode corner check group slack arc startpoint endpoint
      puts [format "%-5s %-3s %-5s %-5s %-6s %9.1f %7s %7.1f  %s -> %s" \
        $mode $corner $check $group scaled $slack "" $arc $startpoint $endpoint]
    }
  }
  puts ""
  set total [expr {[llength $rows] / [llength $derates]}]
  if {$failing_ends} {
    puts "ram_timing: MISS, $failing_ends failing endpoints with the scaled RAM arcs in $failing_checks of $total checks"
  } else {
    puts "ram_timing: MET, every RAM path of $total checks with the scaled RAM arcs"
  }
  exit 0
}

# DESIGN AT ONE CORNER
set corner $::env(RAM_CORNER)
set mode $::env(RAM_MODE)
set layout $::env(RAM_LAYOUT)
set spef $::env(RAM_SPEF)
set sdc $::env(RAM_CONSTRAINTS)/$mode.sdc
set ratio_file $::env(RAM_RATIOS)
set libs $::env(RAM_LIBS_$corner)
foreach path [concat $::env(LEF_FILES) $libs [list $layout $spef $sdc $ratio_file]] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# RAM PINS
set ram_cells [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]
if {[llength $ram_cells] == 0} {
  error "no RAM in $layout"
}
set clock_pins {}
set input_pins {}
foreach cell $ram_cells {
  lappend clock_pins {*}[get_pins -of_objects $cell -filter "name == rclk || name == wclk"]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] ni {rclk wclk}} {
      lappend input_pins $pin
    }
  }
}
puts "RAMs [llength $ram_cells], clock pins [llength $clock_pins], input pins [llength $input_pins]"

# CORNER RATIOS
set ratios {}
set file [open $ratio_file]
foreach line [split [read $file] \n] {
  if {[llength $line] == 5} {
    lassign $line kind ratio_corner low high points
    if {[string is double -strict $low] && [string is double -strict $high] && $points > 0} {
      dict set ratios $kind $ratio_corner [list $low $high]
    }
  }
}
close $file
foreach kind {delay setup hold} {
  if {$corner eq "TT"} {
    dict set ratios $kind TT {1.0 1.0}
  }
  if {![dict exists $ratios $kind $corner]} {
    error "$ratio_file gives no $kind ratio for $corner"
  }
}

# PATHS
proc time_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no timing result ($value)"
  }
  return $value
}

# The RAM's part of a path out of it is its clock-to-output arc, and of a path into it the check
proc ram_part {group path_end delay} {
  if {$group eq "write"} {
    return [sta::time_sta_ui [$path_end margin]]
  }
  set output [get_property [lindex [get_property $path_end points] 0] pin]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $output] -filter "name == rclk"]
  return [expr {[time_value [get_property $output arrival_${delay}_rise]] \
    - [time_value [get_property $clock_pin arrival_${delay}_rise]]}]
}

proc report_group {derate group check} {
  global clock_pins input_pins miss_count
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [expr {$group eq "read" ? "-from" : "-to"}]
  set pins [expr {$group eq "read" ? $clock_pins : $input_pins}]
  set worst [find_timing_paths $ends $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "no $check path for the RAM $group group"
  }
  set worst [lindex [lsort -real -index 0 [lmap path_end $worst {
    list [time_value [get_property $path_end slack]] $path_end
  }]] 0 1]
  set failing [find_timing_paths $ends $pins -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  puts [format "result %s %s %s %.2f %d %.2f %s %s" $derate $group $check \
    [time_value [get_property $worst slack]] [llength $failing] [ram_part $group $worst $delay] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {$derate eq "scaled"} {
    set ordered [lsort -real -index 0 [lmap path_end $failing {list [get_property $path_end slack] $path_end}]]
    foreach item [lrange $ordered 0 [expr {$miss_count - 1}]] {
      set path_end [lindex $item 1]
      puts [format "miss %s %s %.2f %.2f %s %s" $check $group [lindex $item 0] [ram_part $group $path_end $delay] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

proc report_all {derate} {
  global groups checks
  foreach group $groups {
    foreach check $checks {
      report_group $derate $group $check
    }
  }
}

# CONSTRAINTS AS WRITTEN
report_all sdc

# SCALED RAM ARCS
# The typical RAM view is taken to move with the corner as the kit's cells do, on top of the standard 5%
# derate. A setup or hold time is harder to meet as it grows, so both checks take the corner's largest
# ratio. The timer applies the late check derate to setup checks and the early one to hold checks.
set ram_lib_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
lassign [dict get $ratios delay $corner] delay_low delay_high
set late [expr {$delay_high * 1.05}]
set early [expr {$delay_low * 0.95}]
set setup_scale [expr {[lindex [dict get $ratios setup $corner] 1] * 1.05}]
set hold_scale [expr {[lindex [dict get $ratios hold $corner] 1] * 1.05}]
set_timing_derate -late $late -cell_delay $ram_lib_cells
set_timing_derate -early $early -cell_delay $ram_lib_cells
set_timing_derate -late $setup_scale -cell_check $ram_lib_cells
set_timing_derate -early $hold_scale -cell_check $ram_lib_cells
puts [format "derate %.3f %.3f %.3f %.3f" $late $early $setup_scale $hold_scale]
report_all scaled
