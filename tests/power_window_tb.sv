// Records the design's activity over one power window of the top-level testbench.
`timescale 1ns/1ps

module power_window_tb;

  balta_sau_tb bench ();

  string dump_file;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)
        || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns)
        || to_ns <= from_ns)
      $fatal(1, "power window: give +dump_file, +dump_from_ns and +dump_to_ns above it");

    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    // Stop one period late, so that the window's last edge is in the file. The reader trims
    // the file at the window's end.
    #(to_ns - from_ns + 1.0);
    $dumpflush;
    $dumpoff;
  end

endmodule
