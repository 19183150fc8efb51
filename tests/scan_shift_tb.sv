// Shift test of every scan chain of the balta_sau netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 16;          // bits of each pattern section beyond the longest chain
  localparam int MAX_REPORTS = 5;      // mismatches printed per chain

  // CHAIN DESCRIPTION
  int chains;
  int length [16];
  bit invert [16];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > 16) begin
      $display("SCAN FAIL: no valid +chains");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value) || length[chain] < 1) begin
        $display("SCAN FAIL: no length or polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // DESIGN
  logic vclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  always #(PERIOD_NS / 2.0) vclk = ~vclk;

  wire rf_op_ready, rf_sd_ready, rf_ld_valid, rf_ld_last, rf_st_done, ahb_hreadyout, ahb_hresp;
  wire [511:0] rf_ld_data;
  wire [7:0] rf_ld_mask;
  wire [15:0] bank_req_valid, bank_req_write;
  wire [559:0] bank_req_addr;
  wire [1023:0] bank_req_wdata;
  wire [31:0] ahb_hrdata;

  // hclk is held low, since test mode clocks the register side from vclk
  balta_sau dut (
    .vclk(vclk), .vrst_n(1'b0), .hclk(1'b0), .hrst_n(1'b0),
    .rf_op_valid(1'b0), .rf_op_ready, .rf_op_store(1'b0), .rf_op_base(39'd0), .rf_op_stride(32'd0),
    .rf_op_length_m1(8'd0),
    .rf_sd_valid(1'b0), .rf_sd_ready, .rf_sd_data(512'd0),
    .rf_ld_valid, .rf_ld_ready(1'b0), .rf_ld_data, .rf_ld_mask, .rf_ld_last, .rf_st_done,
    .bank_req_valid, .bank_req_write, .bank_req_addr, .bank_req_wdata,
    .bank_rsp_valid(16'd0), .bank_rsp_rdata(1024'd0),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(1'b1), .test_mode(1'b1)
  );

  // PATTERNS
  // Three sections per chain, each longer than the longest chain: alternating bits, a single one at a
  // position of its own per chain, and a pseudo-random sequence of its own per chain; zeros follow.
  bit patterns [16][];

  function automatic void make_pattern(int chain, int cycles);
    int section = longest + MARGIN;
    logic [15:0] lfsr = 16'hace1 ^ (16'(chain) << 4);
    patterns[chain] = new[cycles];
    for (int index = 0; index < cycles; index++) begin
      if (index < section)
        patterns[chain][index] = index[0];
      else if (index < 2 * section)
        patterns[chain][index] = index - section == 4 + 3 * chain;
      else if (index < 3 * section) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        patterns[chain][index] = lfsr[0];
      end else
        patterns[chain][index] = 1'b0;
    end
  endfunction

  // SHIFT AND COMPARE
  // Each input bit is set on the falling edge before the rising edge that takes it. After n rising
  // edges the scan output carries bit n - length of its chain, inverted where the chain inverts.
  int mismatches [16];
  int compared [16];

  initial begin
    int cycles;
    int failed;

    #1;
    cycles = 3 * (longest + MARGIN) + longest + MARGIN;
    for (int chain = 0; chain < chains; chain++) begin
      make_pattern(chain, cycles);
      scan_in[chain] = patterns[chain][0];
    end

    for (int edges = 1; edges < cycles; edges++) begin
      @(negedge vclk);
      for (int chain = 0; chain < chains; chain++) begin
        if (edges >= length[chain]) begin
          logic expected = patterns[chain][edges - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS)
              $display("SCAN mismatch: chain %0d after %0d shifts is %b, expected %b", chain, edges,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = patterns[chain][edges];
      end
    end

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("chain %0d: length %0d, %0s, %0d bits compared, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 3 * longest)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shifts", chains, cycles - 1);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, chains);
    $finish;
  end

endmodule
