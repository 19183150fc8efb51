# CLOCKS
# In scan shift the clock mux feeds the hclk domain from vclk, so hclk reaches no register and all chains
# shift on vclk.
create_clock -name vclk -period 10000 [get_ports vclk]
create_clock -name hclk -period 10000 [get_ports hclk]

# MODE
# Scan shift: the clock mux passes vclk and the reset pins act directly.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every clock gate is held open and the scan flops take scan_in.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# SCAN PORTS (vclk)
set_input_delay {*}[at_mean_arrival vclk] -max 2000 [get_ports scan_in]
set_input_delay {*}[at_mean_arrival vclk] -min 0 [get_ports scan_in]
set_output_delay {*}[at_mean_arrival vclk] -max 2000 [get_ports scan_out]
set_output_delay {*}[at_mean_arrival vclk] -min 0 [get_ports scan_out]

# RESETS (vclk)
# With test_mode high the reset pins drive the registers without synchronisers, as timed tester inputs.
set_input_delay {*}[at_mean_arrival vclk] -max 2000 [get_ports {vrst_n hrst_n}]
set_input_delay {*}[at_mean_arrival vclk] -min 0 [get_ports {vrst_n hrst_n}]

# FUNCTIONAL PORTS (vclk)
# The functional ports are held by the tester while shifting. They keep a vclk budget so that no register is
# left unconstrained.
set data_inputs [get_ports {rf_op_valid rf_op_store rf_op_base rf_op_stride rf_op_length_m1 rf_sd_valid rf_sd_data rf_ld_ready
  bank_rsp_valid bank_rsp_rdata ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set data_outputs [get_ports {rf_op_ready rf_sd_ready rf_ld_valid rf_ld_data rf_ld_mask rf_ld_last rf_st_done
  bank_req_valid bank_req_write bank_req_addr bank_req_wdata ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}[at_mean_arrival vclk] -max 2000 $data_inputs
set_input_delay {*}[at_mean_arrival vclk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival vclk] -max 2000 $data_outputs
set_output_delay {*}[at_mean_arrival vclk] -min 0 $data_outputs
