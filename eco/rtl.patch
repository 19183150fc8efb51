diff -ruN a/rtl/balta_sau.sv b/rtl/balta_sau.sv
--- a/rtl/balta_sau.sv
+++ b/rtl/balta_sau.sv
@@ -85,7 +85,7 @@
   // REGISTER BLOCK
 
   logic [4:0]  status_sync;
-  logic [1:0]  error_sync;
+  logic [5:0]  error_sync;
   logic [23:0] bist_fail_sync;
   logic        bist_start_request;
   logic [1:0]  error_clear_request;
@@ -187,11 +187,21 @@
   // STATUS AND ERRORS TO HCLK
   // STATUS reads 0 while the vclk side is in reset. The error bits are sticky until a
   // vclk reset or a write-1-to-clear, and a new error wins over a clear in the same cycle.
+  // The bank of a new record is taken while the shown bits are 0, and its bits wait one cycle
+  // in error_new, so the bank crosses a vclk cycle ahead of them. After the bits fall, the bank
+  // holds for at least one cycle, the reset included, so that no read pairs a set bit with
+  // another record's bank. The crossing's tighter bound keeps that cycle of lead at hclk.
 
   logic       err_missing;
   logic       err_unexpected;
+  logic [3:0] err_bank;
   logic [4:0] status_vclk;
   logic [1:0] error_sticky;
+  logic [1:0] error_new;
+  logic [3:0] error_bank;
+  logic [1:0] error_found;
+
+  assign error_found = {err_unexpected, err_missing};
 
   always_ff @(posedge vclk)
     if (vclk_rst)
@@ -200,10 +210,20 @@
       status_vclk <= {bist_pass, bist_done, bist_running, bist_pending, unit_idle};
 
   always_ff @(posedge vclk)
-    if (vclk_rst)
+    if (vclk_rst) begin
       error_sticky <= '0;
-    else
-      error_sticky <= (error_sticky & ~error_clear) | {err_unexpected, err_missing};
+      error_new <= '0;
+      if (error_sticky == 2'b00)
+        error_bank <= '0;
+    end else if (error_sticky != 2'b00) begin
+      error_sticky <= (error_sticky & ~error_clear) | error_found;
+    end else if (error_new != 2'b00) begin
+      error_sticky <= error_new | error_found;
+      error_new <= '0;
+    end else if (error_found != 2'b00) begin
+      error_new <= error_found;
+      error_bank <= err_bank;
+    end
 
   sau_sync #(.WIDTH(5)) u_status_sync (
     .clk(register_clk),
@@ -211,9 +231,9 @@
     .q(status_sync)
   );
 
-  sau_sync #(.WIDTH(2)) u_error_sync (
+  sau_sync #(.WIDTH(6)) u_error_sync (
     .clk(register_clk),
-    .d(error_sticky),
+    .d({error_bank, error_sticky}),
     .q(error_sync)
   );
 
@@ -312,6 +332,7 @@
     .idle(bank_idle),
     .err_missing(err_missing),
     .err_unexpected(err_unexpected),
+    .err_bank(err_bank),
     .bist_mode(bist_mode),
     .bist_wen(bist_wen),
     .bist_ren(bist_ren),
diff -ruN a/rtl/sau_ahb_regs.sv b/rtl/sau_ahb_regs.sv
--- a/rtl/sau_ahb_regs.sv
+++ b/rtl/sau_ahb_regs.sv
@@ -19,7 +19,7 @@
   output logic [31:0] ahb_hrdata,
 
   input  logic [4:0]  status,          // synchronised from vclk
-  input  logic [1:0]  error,           // synchronised from vclk
+  input  logic [5:0]  error,           // bank and bits, synchronised from vclk
   input  logic [23:0] bist_fail,       // synchronised from vclk
   output logic        bist_start,
   output logic [1:0]  error_clear
@@ -81,7 +81,7 @@
         WORD_ID:        ahb_hrdata = ID_VALUE;
         WORD_CONFIG:    ahb_hrdata = CONFIG_VALUE;
         WORD_STATUS:    ahb_hrdata = {27'd0, status};
-        WORD_ERROR:     ahb_hrdata = {30'd0, error};
+        WORD_ERROR:     ahb_hrdata = {20'd0, error[5:2] & {4{|error[1:0]}}, 6'd0, error[1:0]};
         WORD_BIST_FAIL: ahb_hrdata = {8'd0, bist_fail};
         default:        ahb_hrdata = '0;
       endcase
diff -ruN a/rtl/sau_bank_array.sv b/rtl/sau_bank_array.sv
--- a/rtl/sau_bank_array.sv
+++ b/rtl/sau_bank_array.sv
@@ -27,6 +27,7 @@
   output logic                                idle,
   output logic                                err_missing,
   output logic                                err_unexpected,
+  output logic [3:0]                          err_bank,
   input  logic                                bist_mode,
   input  logic                                bist_wen,
   input  logic                                bist_ren,
@@ -167,7 +168,8 @@
     .ret_data(ret_data),
     .busy(return_busy),
     .err_missing(err_missing),
-    .err_unexpected(err_unexpected)
+    .err_unexpected(err_unexpected),
+    .err_bank(err_bank)
   );
 
   assign idle = ~|slice_busy & ~|bank_req_valid & ~return_busy;
diff -ruN a/rtl/sau_pkg.sv b/rtl/sau_pkg.sv
--- a/rtl/sau_pkg.sv
+++ b/rtl/sau_pkg.sv
@@ -13,7 +13,7 @@
   localparam int ROW_ADDR_WIDTH = 35;
   localparam int DATA_WIDTH = 64;
   localparam int ENTRY_WIDTH = 46;
-  localparam logic [31:0] ID_VALUE = 32'h5341_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5341_5503;
 
   // One queued element request, as held in the queue RAM and the window
   typedef struct packed {
diff -ruN a/rtl/sau_request_sync.sv b/rtl/sau_request_sync.sv
--- a/rtl/sau_request_sync.sv
+++ b/rtl/sau_request_sync.sv
@@ -1,4 +1,11 @@
-// Four-phase request handshake from the register clock to vclk, one channel per bit.
+// Request crossing from the register clock to vclk, one channel per bit, that never waits for a
+// return phase. Each request is a pulse of one register-clock cycle on one of two return-to-zero
+// wires: on request where request is low, else on waiting, so a wire is high for one cycle and then
+// low for at least one. A level of a wire therefore lasts at least one register-clock period less the
+// crossing's 909 ps bound at the first synchroniser stage: 1,091 ps at the rated 2.0 ns, longer than a
+// vclk period with the flop's sampling window, so vclk samples every level and each rising edge
+// becomes one target pulse, in the order of the requests. A source reset only lowers the wires, so it
+// can drop a request still crossing but never raise one.
 module sau_request_sync #(
   parameter int WIDTH = 1
 ) (
@@ -10,32 +17,24 @@
   output logic [WIDTH-1:0] target_pulse
 );
 
-  logic [WIDTH-1:0] waiting;            // asked for, not yet raised
-  logic [WIDTH-1:0] request;
-  logic [WIDTH-1:0] raise;
-  logic [WIDTH-1:0] acknowledge;
+  logic [WIDTH-1:0] request;            // first wire
+  logic [WIDTH-1:0] waiting;            // second wire, for a request that comes while request is high
   logic [WIDTH-1:0] request_seen;
   logic [WIDTH-1:0] request_seen_last;
+  logic [WIDTH-1:0] waiting_seen;
+  logic [WIDTH-1:0] waiting_seen_last;
 
   // SOURCE SIDE
 
-  assign raise = (waiting | source_pulse) & ~request & ~acknowledge;
-
   always_ff @(posedge source_clk)
     if (source_rst) begin
-      waiting <= '0;
       request <= '0;
+      waiting <= '0;
     end else begin
-      waiting <= (waiting | source_pulse) & ~raise;
-      request <= (request & ~acknowledge) | raise;
+      request <= source_pulse & ~request;
+      waiting <= source_pulse & request;
     end
 
-  sau_sync #(.WIDTH(WIDTH)) u_acknowledge_sync (
-    .clk(source_clk),
-    .d(request_seen),
-    .q(acknowledge)
-  );
-
   // TARGET SIDE
 
   sau_sync #(.WIDTH(WIDTH)) u_request_sync (
@@ -44,11 +43,20 @@
     .q(request_seen)
   );
 
-  // The edge detector follows the request through a target reset, so a request that arrives
-  // during the reset is dropped and never fires after it.
-  always_ff @(posedge target_clk)
+  sau_sync #(.WIDTH(WIDTH)) u_waiting_sync (
+    .clk(target_clk),
+    .d(waiting),
+    .q(waiting_seen)
+  );
+
+  // The edge detectors follow the wires through a target reset, so a request that arrives during the
+  // reset is dropped and never fires after it.
+  always_ff @(posedge target_clk) begin
     request_seen_last <= request_seen;
+    waiting_seen_last <= waiting_seen;
+  end
 
-  assign target_pulse = request_seen & ~request_seen_last & {WIDTH{!target_rst}};
+  assign target_pulse = ((request_seen & ~request_seen_last) | (waiting_seen & ~waiting_seen_last))
+                        & {WIDTH{!target_rst}};
 
 endmodule
diff -ruN a/rtl/sau_return_path.sv b/rtl/sau_return_path.sv
--- a/rtl/sau_return_path.sv
+++ b/rtl/sau_return_path.sv
@@ -17,7 +17,8 @@
   output logic [ROB_BANKS*DATA_WIDTH-1:0]    ret_data,
   output logic                               busy,
   output logic                               err_missing,
-  output logic                               err_unexpected
+  output logic                               err_unexpected,
+  output logic [3:0]                         err_bank            // lowest failing bank of the cycle
 );
 
   // Stage s holds the tags of the picks made s+2 cycles earlier
@@ -37,6 +38,8 @@
   logic [ROB_BANKS-1:0][DATA_WIDTH-1:0] pair_data;
   logic [3:0]                           ignore_count;
   logic                                 check;
+  logic [NUM_BANKS-1:0]                 failed;
+  logic [3:0]                           lowest_failed;
 
   // TAG PIPELINE
   for (genvar s = 0; s < STAGES; s++) begin : g_stage
@@ -136,15 +139,26 @@
     end
   end
 
+  assign failed = expected ^ response_valid;
+
+  always_comb begin
+    lowest_failed = '0;
+    for (int b = NUM_BANKS - 1; b >= 0; b--)
+      if (failed[b])
+        lowest_failed = 4'(b);
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       check <= 1'b0;
       err_missing <= 1'b0;
       err_unexpected <= 1'b0;
+      err_bank <= '0;
     end else begin
       check <= ignore_count == 4'd0;
       err_missing <= check & |(expected & ~response_valid);
       err_unexpected <= check & |(response_valid & ~expected);
+      err_bank <= lowest_failed;
     end
   end
 
