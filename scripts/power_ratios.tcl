foreach name {POWER_LIB_FILES POWER_NETLIST POWER_SDC POWER_VCD POWER_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER ERROR: $name is not set"
    exit 1
  }
}

# DESIGN
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design balta_sau
read_sdc $::env(POWER_SDC)

# An empty POWER_SPEF leaves the wires at the SDC's loads only, and the driver marks the result.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
puts "POWER REPORT BEGIN"
report_power -digits 6
puts "POWER REPORT END"

puts "MACRO REPORT BEGIN"
report_power -instances [get_cells -filter "ref_name =~ fakeregfile*"] -digits 6
puts "MACRO REPORT END"
