// Simulation model of the fakeregfile_64x64 register file macro: masked write on wclk, registered read on rclk.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input [5:0] waddr_in,
  input [5:0] raddr_in,
  input wen_in,
  input ren_in,
  input wclk,
  input rclk
);

  reg [63:0] mem [0:63];

  // FAULT INJECTION
  // With +ram_fault_ns=N, bit 0 of row 0 reads inverted from N ns on, alike in every instance.
  // +ram_fault_at=FRAGMENT:BASE,... limits this to the instances whose path holds a FRAGMENT. Such an
  // instance takes the index BASE plus the last [n] of its path, which reads alike in the RTL and in a
  // flattened netlist. It is then faulty in step j of +ram_fault_step_ns from N on if bit j of its index
  // plus one is set, and reads correctly after its highest set bit.
  integer fault_ns;
  integer fault_step_ns;
  integer fault_code;
  reg fault_on;
  string fault_at;
  integer coupling_ns;
  reg coupling_on;

  // Index under +ram_fault_at, or -1 if no fragment is part of the path
  function automatic integer fault_index(string path, string list);
    integer first;
    integer colon;
    integer open;
    string fragment;
    fault_index = -1;
    open = -1;
    for (int k = 0; k < path.len(); k++)
      if (path[k] == "[")
        open = k;
    first = 0;
    colon = -1;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (colon <= first || colon == k - 1)
          $fatal(1, "%m: +ram_fault_at entry '%s' is not FRAGMENT:BASE", list.substr(first, k - 1));
        fragment = list.substr(first, colon - 1);
        for (int at = 0; at + fragment.len() <= path.len(); at++)
          if (path.substr(at, at + fragment.len() - 1) == fragment) begin
            if (open < 0)
              $fatal(1, "%m: path %s holds '%s' but no index", path, fragment);
            fault_index = list.substr(colon + 1, k - 1).atoi() + path.substr(open + 1, path.len() - 1).atoi();
          end
        first = k + 1;
        colon = -1;
      end else if (list[k] == ":") begin
        colon = k;
      end
    end
  endfunction

  initial begin
    fault_on = 1'b0;
    fault_code = 0;
    if ($value$plusargs("ram_fault_at=%s", fault_at)) begin
      fault_code = fault_index($sformatf("%m"), fault_at) + 1;
      if (!$value$plusargs("ram_fault_step_ns=%d", fault_step_ns) || fault_step_ns <= 0)
        $fatal(1, "%m: +ram_fault_at needs +ram_fault_step_ns above 0");
    end
    // The time literal keeps the delay in ns with or without a timescale
    if ($value$plusargs("ram_fault_ns=%d", fault_ns)) begin
      #(fault_ns * 1ns);
      if (fault_at.len() == 0) begin
        fault_on = 1'b1;
      end else begin
        for (int step = 0; (fault_code >> step) != 0; step++) begin
          fault_on = fault_code[step];
          #(fault_step_ns * 1ns);
        end
        fault_on = 1'b0;
      end
    end
  end

  // COUPLING FAULT
  // With +ram_coupling_ns=N, a write of 1 to bit 0 of row 1 also sets bit 0 of row 0 from N ns on,
  // in every instance. March C- finds it only in its descending r0,w1 element.
  initial begin
    coupling_on = 1'b0;
    if ($value$plusargs("ram_coupling_ns=%d", coupling_ns)) begin
      #(coupling_ns * 1ns);
      coupling_on = 1'b1;
    end
  end

  always @(posedge wclk)
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (coupling_on && waddr_in == 6'd1 && wmask_in[0] && wdata_in[0])
        mem[0][0] <= 1'b1;
    end

  // A read of the row being written in the same cycle returns unknown data
  always @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else if (fault_on && raddr_in == 6'd0)
        rdata_out <= mem[raddr_in] ^ 64'd1;
      else
        rdata_out <= mem[raddr_in];
    end

endmodule
