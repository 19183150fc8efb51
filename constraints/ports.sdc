source /opt/signoff/sdc.tcl

# REGISTER-FILE LINKS (vclk)
set rf_inputs [get_ports {rf_op_valid rf_op_store rf_op_base rf_op_stride rf_op_length_m1 rf_sd_valid rf_sd_data rf_ld_ready}]
set rf_outputs [get_ports {rf_op_ready rf_sd_ready rf_ld_valid rf_ld_data rf_ld_mask rf_ld_last rf_st_done}]
set_input_delay {*}[at_mean_arrival vclk] -max 365 $rf_inputs
set_input_delay {*}[at_mean_arrival vclk] -min 0 $rf_inputs
set_output_delay {*}[at_mean_arrival vclk] -max 365 $rf_outputs
set_output_delay {*}[at_mean_arrival vclk] -min 0 $rf_outputs

# BANK PORTS (vclk)
set bank_inputs [get_ports {bank_rsp_valid bank_rsp_rdata}]
set bank_outputs [get_ports {bank_req_valid bank_req_write bank_req_addr bank_req_wdata}]
set_input_delay {*}[at_mean_arrival vclk] -max 455 $bank_inputs
set_input_delay {*}[at_mean_arrival vclk] -min 0 $bank_inputs
set_output_delay {*}[at_mean_arrival vclk] -max 455 $bank_outputs
set_output_delay {*}[at_mean_arrival vclk] -min 0 $bank_outputs

# AHB-LITE (hclk)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}[at_mean_arrival hclk] -max 1000 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 1000 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# SCAN OUTPUTS (vclk)
# Every chain ends on a vclk flop, so scan_out keeps a vclk budget in the functional modes too.
set_output_delay {*}[at_mean_arrival vclk] -max 365 [get_ports scan_out]
set_output_delay {*}[at_mean_arrival vclk] -min 0 [get_ports scan_out]

# RESETS
# vrst_n is asynchronous to vclk and enters a two-flop synchroniser, so it is bounded to one vclk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports vrst_n]
# The synchroniser absorbs any arrival time of vrst_n, so its hold check is dropped.
set_false_path -hold -from [get_ports vrst_n]
# hrst_n is asynchronous to hclk and enters a two-flop synchroniser, so it is bounded to one hclk period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hrst_n]
# The synchroniser absorbs any arrival time of hrst_n, so its hold check is dropped.
set_false_path -hold -from [get_ports hrst_n]
