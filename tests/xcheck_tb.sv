// Four-state reset check of balta_sau: no control output is unknown once reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real VCLK_PERIOD = 0.909;
  localparam real HCLK_PERIOD = 2.0;
  localparam int RESET_CYCLES = 16;      // vclk cycles with both reset pins low
  localparam int RUN_CYCLES = 200;       // vclk cycles after the pins rise
  localparam int ACT_EDGES = 3;          // the synchronised reset acts at the third edge

  // CLOCKS AND RESETS
  logic vclk = 1'b0;
  logic hclk = 1'b0;
  logic vrst_n = 1'b0;
  logic hrst_n = 1'b0;

  always #(VCLK_PERIOD / 2.0) vclk = ~vclk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // INPUTS
  // Every input is defined from time zero. Data inputs are all ones, so that an unknown select
  // cannot hide behind zero data. ahb_hready stays low through the reset, as on a bus whose
  // ready follows this slave alone, so the address-phase register is not loaded there.
  logic          ahb_hready = 1'b0;
  logic          rf_op_ready;
  logic          rf_sd_ready;
  logic          rf_ld_valid;
  logic [511:0]  rf_ld_data;
  logic [7:0]    rf_ld_mask;
  logic          rf_ld_last;
  logic          rf_st_done;
  logic [15:0]   bank_req_valid;
  logic [15:0]   bank_req_write;
  logic [559:0]  bank_req_addr;
  logic [1023:0] bank_req_wdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [15:0]   scan_out;

  balta_sau dut (
    .vclk(vclk),
    .vrst_n(vrst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .rf_op_valid(1'b0),
    .rf_op_ready(rf_op_ready),
    .rf_op_store(1'b0),
    .rf_op_base(39'd0),
    .rf_op_stride(32'd1),
    .rf_op_length_m1(8'd0),
    .rf_sd_valid(1'b0),
    .rf_sd_ready(rf_sd_ready),
    .rf_sd_data('1),
    .rf_ld_valid(rf_ld_valid),
    .rf_ld_ready(1'b1),
    .rf_ld_data(rf_ld_data),
    .rf_ld_mask(rf_ld_mask),
    .rf_ld_last(rf_ld_last),
    .rf_st_done(rf_st_done),
    .bank_req_valid(bank_req_valid),
    .bank_req_write(bank_req_write),
    .bank_req_addr(bank_req_addr),
    .bank_req_wdata(bank_req_wdata),
    .bank_rsp_valid(16'd0),
    .bank_rsp_rdata('1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata('1),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // CHECKS
  int vclk_edges = 0;
  int hclk_edges = 0;
  int failures = 0;
  bit reported[string];

  // Every unknown sample counts, and the first one of each output is printed
  task automatic report(string name, logic [31:0] value, bit unknown);
    if (unknown) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("XCHECK unknown %s at %0.3f ns (value %b)", name, $realtime, value);
      end
    end
  endtask

  // Sampled at the falling edge, half a cycle after the registers have settled. scan_out is left out:
  // in the netlist it shows the last flop of a chain, a data register without reset.
  always @(negedge vclk) begin
    vclk_edges++;
    if (vclk_edges >= ACT_EDGES) begin
      report("rf_op_ready", 32'(rf_op_ready), $isunknown(rf_op_ready));
      report("rf_sd_ready", 32'(rf_sd_ready), $isunknown(rf_sd_ready));
      report("rf_ld_valid", 32'(rf_ld_valid), $isunknown(rf_ld_valid));
      report("rf_ld_last", 32'(rf_ld_last), $isunknown(rf_ld_last));
      report("rf_ld_mask", 32'(rf_ld_mask), $isunknown(rf_ld_mask));
      report("rf_st_done", 32'(rf_st_done), $isunknown(rf_st_done));
      report("bank_req_valid", 32'(bank_req_valid), $isunknown(bank_req_valid));
      report("bank_req_write", 32'(bank_req_write), $isunknown(bank_req_write));
    end
  end

  always @(negedge hclk) begin
    hclk_edges++;
    if (hclk_edges >= ACT_EDGES) begin
      report("ahb_hreadyout", 32'(ahb_hreadyout), $isunknown(ahb_hreadyout));
      report("ahb_hresp", 32'(ahb_hresp), $isunknown(ahb_hresp));
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge vclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge vclk);
    vrst_n = 1'b1;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    ahb_hready = 1'b1;
    repeat (RUN_CYCLES) @(posedge vclk);
    @(negedge vclk);

    if (vclk_edges < RESET_CYCLES + RUN_CYCLES || hclk_edges < ACT_EDGES)
      failures++;
    if (failures != 0) begin
      $display("XCHECK FAIL: %0d unknown samples", failures);
      $error("control output unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("XCHECK FAIL: run time limit");
    $error("run time limit");
    $finish;
  end

endmodule
