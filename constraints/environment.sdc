# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have only a typical view, so they carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# DRIVERS AND LOADS
# Every input, the clocks included, is taken as driven by an RVT BUFx4 of the neighbouring block, and every
# output as loaded by 4 fF (a flop input and about 20 um of wire on the far side).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Outputs are held to 150 ps of transition, so that the receiving flops see a clean edge and the router
# buffers every output port.
set_max_transition 150 [all_outputs]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
