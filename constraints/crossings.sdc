# VCLK TO HCLK
set vclk_to_hclk [get_cells {u_status_sync.stage1* u_error_sync.stage1* u_bist_fail_sync.stage1*
  u_bist_start_sync.u_acknowledge_sync.stage1* u_error_clear_sync.u_acknowledge_sync.stage1*}]
# Status, error, BIST result and request acknowledges enter two-flop synchronisers on hclk. The bound is one vclk
# period, the shorter clock, so the bits of a word reach their synchroniser within one sampling edge.
set_max_delay 909 -ignore_clock_latency -from [get_clocks vclk] -to $vclk_to_hclk
# The synchronisers absorb any arrival time, so the crossing has no hold check.
set_false_path -hold -from [get_clocks vclk] -to $vclk_to_hclk

# HCLK TO VCLK
set hclk_to_vclk [get_cells {u_bist_start_sync.u_request_sync.stage1* u_error_clear_sync.u_request_sync.stage1*}]
# BIST start and error clear requests enter two-flop synchronisers on vclk, bounded to one vclk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to $hclk_to_vclk
# The synchronisers absorb any arrival time, so the crossing has no hold check.
set_false_path -hold -from [get_clocks hclk] -to $hclk_to_vclk

# SCAN CHAINS
# The scan inputs exist once the chains are stitched after placement, and the synthesized netlist has none.
# While scan_en is held at 0 they carry no data, but their setup checks stay.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  # scan_in is static here and reaches the first flop of a chain on vclk or hclk, so it is bounded as an
  # asynchronous input to one vclk period.
  set_max_delay 909 -ignore_clock_latency -from [get_ports scan_in]
  # A static scan_in has no hold requirement.
  set_false_path -hold -from [get_ports scan_in]

  # Chains that hold hclk flops step from the last of them into a vclk flop. The scan input is the path's
  # endpoint, so it is named with -to rather than -through.
  set vclk_scan_inputs {}
  foreach pin [all_registers -clock vclk -data_pins] {
    if {[string match */SI [get_full_name $pin]]} {
      lappend vclk_scan_inputs $pin
    }
  }
  # The step is bounded to one vclk period, as a crossing.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to $vclk_scan_inputs
  # SI is taken only while SE is 1, and make scan_enable_proof shows that every SE pin follows scan_en through
  # buffers alone. Func and bist hold scan_en at 0, so the step carries no data there and has no hold check.
  set_false_path -hold -from [get_clocks hclk] -to $vclk_scan_inputs
}
