read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]

# SUPPLY PINS
# Every power pin of every instance must be on a power net and every ground pin on a ground net.
set pins 0
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
if {$pins == 0} {
  puts "supply_check: FAIL: no supply pins in $::env(SUPPLY_DB)"
  exit 1
}
puts "supply_check: [llength $faults] of $pins supply pins unconnected or on the wrong net"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}

# GRID
# Each supply net in one piece, reaching every instance on it
set grid_faults {}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend grid_faults "$net_name: $message"
  }
}
foreach fault $grid_faults {
  puts "  grid $fault"
}

if {[llength $faults] || [llength $grid_faults]} {
  puts "supply_check: FAIL"
  exit 1
}
puts "supply_check: PASS"
