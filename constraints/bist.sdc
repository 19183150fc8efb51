# CLOCKS
create_clock -name vclk -period 909 [get_ports vclk]
create_clock -name hclk -period 2000 [get_ports hclk]

# MODE
# Memory BIST runs at speed in functional mode: the clock mux passes hclk and the synchronised resets are in use.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST runs with the clock gates following their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
