// Behaviour check of the generated flip-flop and clock-gate models.
`timescale 1ns/1ps

module cell_models_tb;

  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic ena = 1'b0;
  logic test_enable = 1'b0;

  // CELLS UNDER TEST
  // The generated cell set holds one instance of each sequential cell and reports how many of each kind
  wire [63:0] scan_flop_qn;
  wire [63:0] flop_qn;
  wire [63:0] gclk;
  wire [7:0] scan_flops;
  wire [7:0] flops;
  wire [7:0] clock_gates;

  cell_set u_cells (.clk, .d, .se, .si, .ena, .test_enable, .scan_flop_qn, .flop_qn, .gclk, .scan_flops, .flops,
                    .clock_gates);

  // CHECKS
  int errors = 0;

  task automatic expect_all(string what, int count, logic [63:0] value,
                            logic expected);
    for (int i = 0; i < count; i++)
      if (value[i] !== expected) begin
        errors++;
        if (errors <= 20)
          $display("CELL CHECK mismatch: %s %0d is %b, expected %b at %0t", what, i, value[i], expected, $time);
      end
  endtask

  initial begin
    logic scan_expected;
    logic flop_expected;
    logic gate_expected;

    #0.1;
    if (scan_flops + flops + clock_gates == 0) begin
      $display("CELL CHECK FAIL: no sequential cell in the list");
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // clock low: inputs change, gated clocks stay low
      #0.9;
      if (cycle > 0)
        expect_all("gclk low phase", clock_gates, gclk, 1'b0);
      d = $urandom_range(1, 0);
      se = $urandom_range(1, 0);
      si = $urandom_range(1, 0);
      ena = $urandom_range(1, 0);
      test_enable = ($urandom_range(3, 0) == 0);

      // rising edge
      #4 clk = 1'b1;
      scan_expected = ~(se ? si : d);
      flop_expected = ~d;
      gate_expected = ena | test_enable;
      #1;
      expect_all("scan flop", scan_flops, scan_flop_qn, scan_expected);
      expect_all("flop", flops, flop_qn, flop_expected);
      expect_all("gclk high phase", clock_gates, gclk, gate_expected);

      // enables and data change while the clock is high, which the outputs must ignore
      #1;
      ena = ~ena;
      test_enable = $urandom_range(1, 0);
      d = ~d;
      si = ~si;
      #1;
      expect_all("gclk after enable change", clock_gates, gclk, gate_expected);
      expect_all("scan flop hold", scan_flops, scan_flop_qn, scan_expected);

      #2 clk = 1'b0;
    end

    if (errors == 0)
      $display("CELL CHECK PASS: %0d scan flops, %0d flops, %0d clock gates, %0d cycles", scan_flops, flops,
               clock_gates, CYCLES);
    else
      $display("CELL CHECK FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
