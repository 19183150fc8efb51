diff -ruN a/tb/balta_sau_tb.sv b/tb/balta_sau_tb.sv
--- a/tb/balta_sau_tb.sv
+++ b/tb/balta_sau_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] REG_ERROR = 12'h00c;
   localparam logic [11:0] REG_BIST_CTRL = 12'h010;
   localparam logic [11:0] REG_BIST_FAIL = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5341_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5341_5503;
   localparam logic [31:0] CONFIG_VALUE = 32'h0002_0808;  // queue depth 32, latency 8, window 8
 
   localparam int MAX_ERRORS = 30;
@@ -40,6 +40,7 @@
   end
 
   // hclk runs at 2.0 ns with an offset, with no fixed phase to vclk
+  localparam longint HCLK_PERIOD_PS = 2000;
   bit hclk_run = 1'b1;
 
   initial begin
@@ -158,7 +159,9 @@
       $display("ERROR at %0.3f ns, vclk edge %0d: %s", $realtime, edge_count, text);
   endfunction
 
+  // The bus monitor judges the last transfer at the edge that ends it, so the verdict waits 1 ns for it
   task automatic finish_run();
+    #1;
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -237,6 +240,15 @@
   int inject_unexpected = 0;
   longint missing_edge = -1;
   longint unexpected_edge = -1;
+  logic [15:0] missing_banks = '1;         // banks that may lose a response
+  logic [15:0] unexpected_banks = '1;      // banks that may answer with no request
+  longint unexpected_at = -1;              // edge of the unexpected response, negative for any
+  bit unexpected_with_missing = 1'b0;      // unexpected response only in the cycle of a missing one
+
+  // injected failures by response edge
+  longint failure_edge[16];
+  logic [1:0] failure_kinds[16];
+  logic [3:0] failure_bank[16];
 
   // MONITOR STATE
 
@@ -286,6 +298,8 @@
     end
     foreach (last_request_at[b])
       last_request_at[b] = -10;
+    foreach (failure_edge[s])
+      failure_edge[s] = -100;
     prev_ld_valid = 1'b0;
     prev_ld_ready = 1'b0;
     prev_ld_data = '0;
@@ -296,6 +310,233 @@
     prev_req_wdata = '0;
   end
 
+  // ERROR REFERENCE
+  // The reference follows ERROR on the vclk side edge by edge. A candidate holds the shown bits, the bits of
+  // a new record that wait one cycle, the bank and a flag for each clear in flight. Where a clear may reach
+  // the vclk side at more than one edge, the candidates split. Each candidate also keeps the values it showed
+  // after the last eight edges, and a read keeps only the candidates that showed its value at the edge it
+  // sampled, so that the reads of one run must all follow a single course of the clears.
+
+  localparam int CLEAR_SLOTS = 8;
+  localparam int HISTORY_EDGES = 8;
+
+  typedef struct packed {
+    logic [6*HISTORY_EDGES-1:0] history;   // {bits, bank} shown, newest edge in the low bits
+    logic [CLEAR_SLOTS-1:0] cleared;
+    logic [3:0] bank;
+    logic [1:0] waiting;
+    logic [1:0] shown;
+  } error_state_t;
+
+  error_state_t error_states[$];
+  bit clear_active[CLEAR_SLOTS];
+  logic [1:0] clear_mask[CLEAR_SLOTS];
+  longint clear_first[CLEAR_SLOTS];        // earliest and latest vclk edge of arrival
+  longint clear_last[CLEAR_SLOTS];
+  logic [63:0] error_shown[256];           // values the vclk side may hold after each edge, bit {bits, bank}
+  longint vclk_edge_ps[256];
+  longint vclk_period_ps = 909;
+  logic [2:0] vrst_samples = '0;
+
+  initial begin
+    error_state_t empty;
+    empty = '0;
+    error_states.push_back(empty);
+    foreach (clear_active[k])
+      clear_active[k] = 1'b0;
+    foreach (error_shown[k])
+      error_shown[k] = 64'd1;
+    foreach (vclk_edge_ps[k])
+      vclk_edge_ps[k] = 0;
+  end
+
+  // $realtime goes through a variable, since one simulator truncates it to whole units inside an expression
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic longint bus_period_ps();
+    return test_mode ? vclk_period_ps : HCLK_PERIOD_PS;
+  endfunction
+
+  // Last vclk edge before a time in the past or the future. Tie is set where an edge falls on the time itself.
+  function automatic longint edge_before(longint at_ps, output bit tie);
+    longint k;
+    longint last_ps;
+    last_ps = vclk_edge_ps[edge_count % 256];
+    if (at_ps > last_ps) begin
+      tie = (at_ps - last_ps) % vclk_period_ps == 0;
+      return edge_count + (at_ps - last_ps - 1) / vclk_period_ps;
+    end
+    k = edge_count;
+    while (k > 0 && vclk_edge_ps[k % 256] >= at_ps)
+      k--;
+    tie = vclk_edge_ps[(k + 1) % 256] == at_ps;
+    return k;
+  endfunction
+
+  function automatic logic [31:0] error_value(logic [1:0] bits, int bank);
+    return {20'd0, bits == 2'b00 ? 4'd0 : 4'(bank), 6'd0, bits};
+  endfunction
+
+  function automatic error_state_t error_step(error_state_t state, logic [1:0] clear, logic [1:0] found,
+                                              logic [3:0] found_bank, bit in_reset);
+    if (in_reset) begin
+      state.shown = '0;
+      state.waiting = '0;
+    end else if (state.shown != '0) begin
+      state.shown = (state.shown & ~clear) | found;
+    end else if (state.waiting != '0) begin
+      state.shown = state.waiting | found;
+      state.waiting = '0;
+    end else if (found != '0) begin
+      state.waiting = found;
+      state.bank = found_bank;
+    end
+    return state;
+  endfunction
+
+  function automatic logic [5:0] shown_code(error_state_t state);
+    return state.shown == 2'b00 ? 6'd0 : {state.shown, state.bank};
+  endfunction
+
+  // The failures of response edge e reach the sticky bits at e + 2
+  task automatic error_reference_edge();
+    error_state_t next_states[$];
+    bit seen[logic [$bits(error_state_t)-1:0]];
+    logic [1:0] found;
+    logic [3:0] found_bank;
+    logic [63:0] shown;
+    bit in_reset;
+    int slot;
+
+    vclk_edge_ps[edge_count % 256] = now_ps();
+    if (edge_count > 1)
+      vclk_period_ps = vclk_edge_ps[edge_count % 256] - vclk_edge_ps[(edge_count - 1) % 256];
+    vrst_samples = {vrst_samples[1:0], vrst_n === 1'b1};
+    in_reset = test_mode ? vrst_n !== 1'b1 : !vrst_samples[2];
+
+    found = '0;
+    found_bank = '0;
+    slot = int'((edge_count + 14) % 16);
+    if (failure_edge[slot] == edge_count - 2) begin
+      found = failure_kinds[slot];
+      found_bank = failure_bank[slot];
+    end
+
+    foreach (error_states[i]) begin
+      error_state_t options[$];
+      logic [1:0] taken[$];
+      options.push_back(error_states[i]);
+      taken.push_back(2'b00);
+      for (int k = 0; k < CLEAR_SLOTS; k++)
+        if (clear_active[k] && !error_states[i].cleared[k] && edge_count >= clear_first[k]) begin
+          int count;
+          count = options.size();
+          for (int j = 0; j < count; j++) begin
+            error_state_t state;
+            state = options[j];
+            state.cleared[k] = 1'b1;
+            if (edge_count >= clear_last[k]) begin
+              options[j] = state;
+              taken[j] = taken[j] | clear_mask[k];
+            end else begin
+              options.push_back(state);
+              taken.push_back(taken[j] | clear_mask[k]);
+            end
+          end
+        end
+      foreach (options[j])
+        next_states.push_back(error_step(options[j], taken[j], found, found_bank, in_reset));
+    end
+
+    // retire the clears that have arrived in every candidate
+    for (int k = 0; k < CLEAR_SLOTS; k++)
+      if (clear_active[k] && edge_count >= clear_last[k]) begin
+        clear_active[k] = 1'b0;
+        foreach (next_states[j])
+          next_states[j].cleared[k] = 1'b0;
+      end
+    foreach (next_states[j])
+      next_states[j].history = {next_states[j].history[6*HISTORY_EDGES-7:0], shown_code(next_states[j])};
+
+    error_states.delete();
+    shown = '0;
+    foreach (next_states[j])
+      if (!seen.exists(next_states[j])) begin
+        seen[next_states[j]] = 1'b1;
+        error_states.push_back(next_states[j]);
+        shown[shown_code(next_states[j])] = 1'b1;
+      end
+    error_shown[edge_count % 256] = shown;
+  endtask
+
+  // A clear written to ERROR rises as a request at the end of the write and acts at the third vclk edge after
+  // it, or at the fourth where the first synchroniser stage resolves late. A clear that follows another at
+  // once keeps the same timing.
+  task automatic note_error_clear(logic [1:0] mask);
+    longint last;
+    bit tie;
+    last = edge_before(now_ps(), tie);
+    for (int b = 0; b < 2; b++)
+      if (mask[b]) begin
+        int slot;
+        slot = -1;
+        for (int k = CLEAR_SLOTS - 1; k >= 0; k--)
+          if (!clear_active[k])
+            slot = k;
+        if (slot < 0) begin
+          fail("more ERROR clears in flight than the reference holds");
+          return;
+        end
+        clear_active[slot] = 1'b1;
+        clear_mask[slot] = 2'(1 << b);
+        clear_first[slot] = last + 3;
+        clear_last[slot] = last + 4 + tie;
+      end
+  endtask
+
+  // The read returns what the synchroniser took from the vclk side two bus clock edges before
+  task automatic check_error_read(logic [31:0] value);
+    longint last;
+    bit tie;
+    logic [63:0] allowed;
+    string values;
+    last = edge_before(now_ps() - 2 * bus_period_ps(), tie);
+    allowed = error_shown[last % 256];
+    if (tie)
+      allowed |= error_shown[(last + 1) % 256];
+    if ($isunknown(value)) begin
+      fail($sformatf("ERROR reads 0x%08h", value));
+    end else if (value[1:0] == 2'b00 && value[11:8] != 4'd0) begin
+      fail($sformatf("ERROR reads bank %0d with both bits 0", value[11:8]));
+    end else if ({value[31:12], value[7:2]} != '0) begin
+      fail($sformatf("ERROR reads 0x%08h, with bits set outside bits and bank", value));
+    end else if (!allowed[{value[1:0], value[11:8]}]) begin
+      values = "";
+      for (int k = 0; k < 64; k++)
+        if (allowed[k])
+          values = {values, values == "" ? "" : " or ", $sformatf("0x%08h", error_value(2'(k >> 4), k % 16))};
+      fail($sformatf("ERROR reads 0x%08h (bank %0d), expected %s from the errors injected", value, value[11:8],
+                     values));
+    end else if (edge_count - last < HISTORY_EDGES) begin
+      error_state_t kept[$];
+      int age;
+      age = int'(edge_count - last);
+      foreach (error_states[i])
+        if (error_states[i].history[6*age +: 6] == {value[1:0], value[11:8]} ||
+            (tie && age > 0 && error_states[i].history[6*(age-1) +: 6] == {value[1:0], value[11:8]}))
+          kept.push_back(error_states[i]);
+      if (kept.size() == 0)
+        fail($sformatf("ERROR reads 0x%08h, which no single course of the clears gives after the reads before",
+                       value));
+      else
+        error_states = kept;
+    end
+  endtask
+
   // VCLK MONITOR AND SCOREBOARD
 
   // The synchroniser adds two edges to either end of a reset, except in test mode
@@ -584,6 +825,7 @@
       first_accept_after_reset = -1;
       flush_due = 1'b1;
     end
+    error_reference_edge();
     if (!reset_acted && vrst_fall_seen >= 0 && edge_count >= vrst_fall_seen + 3)
       reset_acted = 1'b1;
     if (!reset_acted)
@@ -681,9 +923,18 @@
     return edge_count >= accept_edge_of[owner] + data_delay[owner];
   endfunction
 
+  function automatic logic [3:0] lowest_bank(logic [15:0] banks);
+    for (int b = 0; b < 16; b++)
+      if (banks[b])
+        return 4'(b);
+    return 4'd0;
+  endfunction
+
   task automatic drive_edge();
     logic [15:0] valid;
     logic [1023:0] data;
+    logic [15:0] missing;
+    logic [15:0] unexpected;
     int slot;
 
     // operations
@@ -757,22 +1008,32 @@
     for (int b = 0; b < 16; b++)
       if (!valid[b])
         data[64*b +: 64] = random_word(driver_stream);
+    missing = '0;
+    unexpected = '0;
     if (inject_missing > 0 && valid != '0 && edge_count + 1 > vrst_rise_seen + 14) begin
       for (int b = 15; b >= 0; b--)
-        if (valid[b] && inject_missing > 0) begin
+        if (valid[b] && missing_banks[b] && inject_missing > 0) begin
           valid[b] = 1'b0;
+          missing[b] = 1'b1;
           inject_missing--;
           missing_edge = edge_count + 1;
         end
     end
-    if (inject_unexpected > 0 && edge_count + 1 > vrst_rise_seen + 14) begin
+    if (inject_unexpected > 0 && edge_count + 1 > vrst_rise_seen + 14 &&
+        (unexpected_at < 0 || unexpected_at == edge_count + 1) && (!unexpected_with_missing || missing != '0)) begin
       for (int b = 0; b < 16; b++)
-        if (!valid[b] && inject_unexpected > 0) begin
+        if (!valid[b] && !missing[b] && unexpected_banks[b] && inject_unexpected > 0) begin
           valid[b] = 1'b1;
+          unexpected[b] = 1'b1;
           inject_unexpected--;
           unexpected_edge = edge_count + 1;
         end
     end
+    if ((missing | unexpected) != '0) begin
+      failure_edge[slot] = edge_count + 1;
+      failure_kinds[slot] = {unexpected != '0, missing != '0};
+      failure_bank[slot] = lowest_bank(missing | unexpected);
+    end
     bank_rsp_valid = valid;
     bank_rsp_rdata = data;
     rsp_valid_slot[slot] = '0;
@@ -808,6 +1069,20 @@
     end
   end
 
+  // Every transfer to ERROR is judged at the bus, whichever task made it
+  bit error_phase = 1'b0;
+  bit error_phase_write = 1'b0;
+
+  always @(posedge bus_clk)
+    if (ahb_hready === 1'b1) begin
+      if (error_phase && error_phase_write && ahb_hwdata[1:0] != 2'b00)
+        note_error_clear(ahb_hwdata[1:0]);
+      if (error_phase && !error_phase_write)
+        check_error_read(ahb_hrdata);
+      error_phase = ahb_hsel && ahb_htrans[1] && ahb_haddr == REG_ERROR;
+      error_phase_write = ahb_hwrite;
+    end
+
   // With now set, the address phase starts at once instead of at the next falling edge
   task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                               input bit now = 1'b0);
@@ -865,6 +1140,49 @@
     fail($sformatf("register 0x%03h never read 0x%08h under mask 0x%08h (last 0x%08h)", address, want, mask, value));
   endtask
 
+  // Transfers back to back, each address phase in the data phase of the one before. Each transfer's read data
+  // and the time of the edge that ends its data phase are returned, and stalls counts the edges with
+  // ahb_hready low.
+  task automatic ahb_back_to_back(logic [11:0] address[$], bit write[$], logic [31:0] wdata[$],
+                                  output logic [31:0] rdata[$], output longint done_ps[$], output int stalls,
+                                  input bit now = 1'b0);
+    int waits;
+    rdata.delete();
+    done_ps.delete();
+    stalls = 0;
+    if (!now)
+      @(negedge bus_clk);
+    for (int k = 0; k <= address.size(); k++) begin
+      if (k < address.size()) begin
+        ahb_hsel = 1'b1;
+        ahb_htrans = 2'b10;
+        ahb_haddr = address[k];
+        ahb_hwrite = write[k];
+        ahb_hsize = 3'b010;
+      end else begin
+        ahb_hsel = 1'b0;
+        ahb_htrans = 2'b00;
+        ahb_haddr = 12'(random_word(main_stream));
+      end
+      if (k > 0)
+        ahb_hwdata = write[k - 1] ? wdata[k - 1] : main_stream.word();
+      waits = 0;
+      do begin
+        @(posedge bus_clk);
+        waits++;
+      end while (ahb_hready !== 1'b1 && waits < 200);
+      if (waits >= 200)
+        abort($sformatf("AHB transfer %0d of %0d back to back never completed", k, address.size()));
+      stalls += waits - 1;
+      if (k > 0) begin
+        rdata.push_back(ahb_hrdata);
+        done_ps.push_back(now_ps());
+      end
+      if (k < address.size())
+        @(negedge bus_clk);
+    end
+  endtask
+
   task automatic wait_bist_started();
     logic [31:0] value;
     for (int k = 0; k < 50; k++) begin
@@ -875,6 +1193,36 @@
     fail("BIST start request never seen as pending or running");
   endtask
 
+  // ERROR STIMULUS
+
+  // On an idle unit the unexpected responses go to the lowest banks of the set
+  task automatic unexpected_in(logic [15:0] banks, int count = 1);
+    longint start;
+    unexpected_banks = banks;
+    inject_unexpected = count;
+    start = edge_count;
+    while (inject_unexpected != 0 && edge_count - start < 100)
+      @(posedge vclk);
+    if (inject_unexpected != 0)
+      fail($sformatf("unexpected response not injected into banks 0x%04h", banks));
+    inject_unexpected = 0;
+    unexpected_banks = '1;
+  endtask
+
+  // A missing response needs reads in flight, so a unit-stride load runs over every bank
+  task automatic missing_in(logic [15:0] banks, int count = 1);
+    addr_t base;
+    base = addr_t'(main_stream.range(4095));
+    missing_banks = banks;
+    inject_missing = count;
+    plan_op(1'b0, base, 32'd1, 256);
+    wait_drained();
+    if (inject_missing != 0)
+      fail($sformatf("missing response not injected into banks 0x%04h", banks));
+    inject_missing = 0;
+    missing_banks = '1;
+  endtask
+
   // SEQUENCE TASKS
 
   task automatic cycles(int count);
@@ -1343,11 +1691,47 @@
     ahb_wait_for(REG_ERROR, 32'h1, 32'h3, 20);
     ahb_write(REG_ERROR, 32'h1);
     ahb_wait_for(REG_ERROR, 32'h0, 32'h3, 10);
+    error_across_vreset();
     rob_rows_after_reset();
     rob_mark_at_reset();
     returns_after_test_reset();
   endtask
 
+  // A record ends with the vclk reset, and the next error starts a new one. The bits of an error can also
+  // still wait for their cycle when the reset acts, at the third edge that samples vrst_n low.
+  task automatic error_across_vreset();
+    unexpected_in(16'h0800);
+    ahb_wait_for(REG_ERROR, error_value(2'b10, 11), '1, 20);
+    pulse_vreset(3);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+    cycles(20);
+    unexpected_in(16'h0010);
+    ahb_wait_for(REG_ERROR, error_value(2'b10, 4), '1, 20);
+    ahb_write(REG_ERROR, 32'h2);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+
+    for (int offset = -3; offset <= 0; offset++) begin
+      longint fall;
+      @(negedge vclk);
+      fall = edge_count + 5;
+      unexpected_banks = 16'(1) << (offset + 8);
+      unexpected_at = fall + offset;
+      inject_unexpected = 1;
+      repeat (4) @(negedge vclk);
+      vrst_n = 1'b0;
+      repeat (3) @(posedge vclk);
+      @(negedge vclk);
+      vrst_n = 1'b1;
+      if (inject_unexpected != 0)
+        fail($sformatf("unexpected response not injected at edge %0d", unexpected_at));
+      inject_unexpected = 0;
+      unexpected_at = -1;
+      unexpected_banks = '1;
+      cycles(30);
+      ahb_expect(REG_ERROR, 32'h0);
+    end
+  endtask
+
   // Load rows held in the ROB at a vclk reset must not come back after it. The load ring is filled while
   // rf_ld_ready is low and the reset comes. One-element loads then use every ring row again, spaced so that
   // each row's response comes after the row before it has left, and a row still marked as held in the ROB
@@ -1523,6 +1907,14 @@
     while (total_requests < 600 && edge_count - start < 5000)
       @(posedge vclk);
 
+    // an error recorded before the reset
+    missing_banks = 16'h0040;
+    inject_missing = 1;
+    while (inject_missing != 0 && edge_count - start < 10000)
+      @(posedge vclk);
+    missing_banks = '1;
+    ahb_wait_for(REG_ERROR, error_value(2'b01, 6), '1, 20);
+
     // reset alone, vclk traffic runs on
     @(negedge hclk);
     hrst_n = 1'b0;
@@ -1536,6 +1928,9 @@
     ahb_expect(REG_BIST_FAIL, 32'h0);
     ahb_expect(REG_ID, ID_VALUE);
     ahb_expect(REG_CONFIG, CONFIG_VALUE);
+    ahb_expect(REG_ERROR, error_value(2'b01, 6));
+    ahb_write(REG_ERROR, 32'h1);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
     wait_drained();
     ahb_expect(REG_STATUS, 32'h19, 32'h1f);
     for (int length = 1; length <= 3; length++) begin
@@ -1743,6 +2138,16 @@
     for (int delay = 0; delay < 8; delay += 2)
       repeat_error_clear(0, delay);
     wait_drained();
+    bank_records();
+
+    // Clears back to back with a new error behind them. With three in a row, the error comes between the second
+    // clear and the third.
+    for (int delay = 0; delay <= 10; delay++) begin
+      clears_back_to_back(2'b11, 2, delay);
+      clears_back_to_back(2'b10, 2, delay);
+    end
+    for (int delay = -2; delay <= 0; delay++)
+      clears_back_to_back(2'b11, 3, delay);
 
     // traffic after the errors still works
     plan_op(1'b1, addr_t'(5000), 32'd5, 256);
@@ -1781,6 +2186,205 @@
     ahb_wait_for(REG_ERROR, 32'h0, bit_mask, 10);
   endtask
 
+  // One record after another, each cleared before the next
+  task automatic bank_records();
+    int singles[6] = '{3, 12, 0, 9, 15, 6};
+    int old_banks[4] = '{7, 13, 0, 11};
+    int new_banks[4] = '{2, 1, 10, 4};
+
+    // one bank failing alone
+    foreach (singles[k]) begin
+      if (k % 2 == 0) begin
+        unexpected_in(16'(1) << singles[k]);
+        ahb_wait_for(REG_ERROR, error_value(2'b10, singles[k]), '1, 20);
+      end else begin
+        missing_in(16'(1) << singles[k]);
+        ahb_wait_for(REG_ERROR, error_value(2'b01, singles[k]), '1, 20);
+      end
+      ahb_write(REG_ERROR, 32'h3);
+      ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+    end
+
+    // three banks in one cycle, then errors of lower banks and of the other kind
+    unexpected_in(16'h2220, 3);
+    ahb_wait_for(REG_ERROR, error_value(2'b10, 5), '1, 20);
+    missing_in(16'h0002);
+    ahb_wait_for(REG_ERROR, error_value(2'b11, 5), '1, 20);
+    unexpected_in(16'h0001);
+    cycles(20);
+    ahb_expect(REG_ERROR, error_value(2'b11, 5));
+
+    // one bit of two cleared, a further error, then the other bit and a new record
+    ahb_write(REG_ERROR, 32'h2);
+    ahb_wait_for(REG_ERROR, error_value(2'b01, 5), '1, 10);
+    missing_in(16'h0400);
+    ahb_expect(REG_ERROR, error_value(2'b01, 5));
+    ahb_write(REG_ERROR, 32'h1);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+    unexpected_in(16'h4000);
+    ahb_wait_for(REG_ERROR, error_value(2'b10, 14), '1, 20);
+    ahb_write(REG_ERROR, 32'h2);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+
+    // Both kinds in one cycle. Banks 0 to 7 and 8 to 15 answer in alternate cycles, so the bank of the
+    // unexpected response has none due.
+    unexpected_with_missing = 1'b1;
+    unexpected_banks = 16'h0010;
+    inject_unexpected = 1;
+    missing_in(16'h0400);
+    ahb_wait_for(REG_ERROR, error_value(2'b11, 4), '1, 20);
+    ahb_write(REG_ERROR, 32'h3);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+    unexpected_banks = 16'h0800;
+    inject_unexpected = 1;
+    missing_in(16'h0004);
+    ahb_wait_for(REG_ERROR, error_value(2'b11, 2), '1, 20);
+    if (inject_unexpected != 0)
+      fail("unexpected response not injected beside a missing one");
+    unexpected_with_missing = 1'b0;
+    inject_unexpected = 0;
+    unexpected_banks = '1;
+    ahb_write(REG_ERROR, 32'h3);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+
+    // several missing responses, the bank taken from the first cycle with one
+    missing_in(16'h5200, 3);
+    ahb_wait_for(REG_ERROR, 32'h1, 32'h3, 20);
+    ahb_write(REG_ERROR, 32'h1);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+
+    // errors around the cycle in which a clear arrives
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = -2; offset <= 2; offset++)
+        clear_meets_error(kind, offset, old_banks[(kind + offset + 2) % 4], new_banks[(kind + offset + 2) % 4]);
+  endtask
+
+  // The record to clear holds a missing response (kind 0), an unexpected one (kind 1) or nothing (kind 2).
+  // The clear is timed to reach the vclk side at edge a, and an unexpected response of new_bank so that its
+  // error would reach the sticky bits at a + offset.
+  task automatic clear_meets_error(int kind, int offset, int old_bank, int new_bank);
+    logic [31:0] unused;
+    logic [31:0] outcome;
+    logic [1:0] clear;
+    longint arrival;
+    bit tie;
+
+    clear = kind == 0 ? 2'b01 : 2'b10;
+    if (kind == 0)
+      missing_in(16'(1) << old_bank);
+    else if (kind == 1)
+      unexpected_in(16'(1) << old_bank);
+    ahb_wait_for(REG_ERROR, kind == 2 ? 32'h0 : error_value(clear, old_bank), '1, 20);
+
+    // a write whose data phase ends between two vclk edges
+    do begin
+      @(negedge bus_clk);
+      arrival = edge_before(now_ps() + 3 * bus_period_ps() / 2, tie) + 3;
+    end while (tie);
+    unexpected_banks = 16'(1) << new_bank;
+    unexpected_at = arrival - 2 + offset;
+    inject_unexpected = 1;
+    ahb_transfer(REG_ERROR, 1'b1, 32'(clear), unused, 1'b1);
+    cycles(20);
+    if (inject_unexpected != 0)
+      fail($sformatf("unexpected response not injected at edge %0d", unexpected_at));
+    inject_unexpected = 0;
+    unexpected_at = -1;
+    unexpected_banks = '1;
+
+    // the error wins in the cycle of the clear, and a new record starts only a cycle after the bits were 0
+    if (kind == 0)
+      outcome = error_value(2'b10, offset <= 0 ? old_bank : new_bank);
+    else if (kind == 1)
+      outcome = offset < 0 ? 32'h0 : error_value(2'b10, offset == 0 ? old_bank : new_bank);
+    else
+      outcome = offset < -1 ? 32'h0 : error_value(2'b10, new_bank);
+    ahb_expect(REG_ERROR, outcome);
+    ahb_write(REG_ERROR, 32'h3);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+  endtask
+
+  // Clears of ERROR back to back (the first given, then 0x3), an unexpected response of bank 9 at the given
+  // vclk edge after the bus edge that ends the last clear, and thirty reads back to back with no write. Each
+  // clear acts at the third or fourth vclk edge after its write, so a read that samples the vclk side from
+  // the fourth edge after the last write on comes after all of them, and from there an error once read must
+  // stay. From a delay of two on, the new error reaches the bits after the last clear.
+  task automatic clears_back_to_back(logic [1:0] first, int writes, int delay);
+    logic [11:0] address[$];
+    bit write[$];
+    logic [31:0] wdata[$];
+    logic [31:0] value[$];
+    longint done_ps[$];
+    int stalls;
+    longint last_ps;
+    longint last_edge;
+    logic [31:0] held;
+    int held_read;
+    string clears;
+    bit tie;
+
+    // a record of bank 13 with both bits
+    missing_in(16'h2000);
+    unexpected_in(16'h0008);
+    ahb_wait_for(REG_ERROR, error_value(2'b11, 13), '1, 20);
+
+    clears = $sformatf("0x%0h", first);
+    for (int k = 0; k < writes; k++) begin
+      address.push_back(REG_ERROR);
+      write.push_back(1'b1);
+      wdata.push_back(k == 0 ? 32'(first) : 32'h3);
+      if (k > 0)
+        clears = {clears, ", 0x3"};
+    end
+    repeat (30) begin
+      address.push_back(REG_ERROR);
+      write.push_back(1'b0);
+      wdata.push_back('0);
+    end
+
+    // the last write ends half a bus cycle and one per write after this falling edge, between two vclk edges
+    do begin
+      @(negedge bus_clk);
+      last_ps = now_ps() + (2 * writes + 1) * bus_period_ps() / 2;
+      last_edge = edge_before(last_ps, tie);
+    end while (tie);
+    unexpected_banks = 16'h0200;
+    unexpected_at = last_edge + delay;
+    inject_unexpected = 1;
+    ahb_back_to_back(address, write, wdata, value, done_ps, stalls, 1'b1);
+    if (inject_unexpected != 0)
+      fail($sformatf("unexpected response not injected at edge %0d", unexpected_at));
+    inject_unexpected = 0;
+    unexpected_at = -1;
+    unexpected_banks = '1;
+    if (stalls != 0 || done_ps[writes - 1] != last_ps)
+      fail($sformatf("ERROR clears back to back with %0d wait states, the last ending at %0d ps, not %0d ps",
+                     stalls, done_ps[writes - 1], last_ps));
+
+    // reads after the clears
+    held = '0;
+    held_read = 0;
+    for (int k = writes; k < value.size(); k++) begin
+      if (edge_before(done_ps[k] - 2 * bus_period_ps(), tie) < last_edge + 4)
+        continue;
+      if (held[1:0] != 2'b00 && value[k] !== held) begin
+        fail($sformatf("ERROR read %0d of 30 gives 0x%08h after 0x%08h at read %0d, with no write since the clears %s",
+                       k - writes + 1, value[k], held, held_read - writes + 1, clears));
+        break;
+      end
+      if (held[1:0] == 2'b00) begin
+        held = value[k];
+        held_read = k;
+      end
+    end
+    if (delay >= 2 && value[value.size() - 1][1] !== 1'b1)
+      fail($sformatf("ERROR reads 0x%08h at the last of 30 reads, bank 9 lost %0d cycles after the clears %s",
+                     value[value.size() - 1], delay, clears));
+
+    ahb_write(REG_ERROR, 32'h3);
+    ahb_wait_for(REG_ERROR, 32'h0, '1, 10);
+  endtask
+
   // A single-bank stream runs into the credit stall at once, since the AG emits one element a cycle
   // and the bank takes one in two.
   task automatic run_single_bank();
@@ -2020,6 +2624,7 @@
     wait_drained();
     bist_start_after_dropped();
     bist_start_behind_store();
+    bist_starts_back_to_back();
 
     // FAULTY RAMS
     // With +ram_fault_ns=N the RAM models each read one bit wrong from N ns on, so a BIST after that time
@@ -2171,6 +2776,37 @@
     ahb_wait_for(REG_STATUS, 32'h19, 32'h1f, 3);
   endtask
 
+  // Two starts written back to back on an idle unit give exactly one BIST
+  task automatic bist_starts_back_to_back();
+    logic [11:0] address[$];
+    bit write[$];
+    logic [31:0] wdata[$];
+    logic [31:0] unused[$];
+    longint done_ps[$];
+    int stalls;
+    longint pending_edge;
+    longint done_edge;
+    address = '{REG_BIST_CTRL, REG_BIST_CTRL};
+    write = '{1'b1, 1'b1};
+    wdata = '{32'h1, 32'h1};
+    ahb_back_to_back(address, write, wdata, unused, done_ps, stalls);
+    wait_op_ready(1'b0, 60, pending_edge);
+    if (pending_edge < 0) begin
+      fail("no BIST after two starts written back to back");
+      return;
+    end
+    wait_op_ready(1'b1, 1000, done_edge);
+    if (done_edge < 0)
+      fail("the BIST of two starts back to back never ended");
+    else if (done_edge - pending_edge != BIST_CYCLES)
+      fail($sformatf("the BIST of two starts back to back took %0d cycles on an idle unit, not %0d",
+                     done_edge - pending_edge, BIST_CYCLES));
+    wait_op_ready(1'b0, 60, pending_edge);
+    if (pending_edge >= 0)
+      fail("a second BIST after two starts written back to back");
+    ahb_wait_for(REG_STATUS, 32'h19, 32'h1f, 3);
+  endtask
+
   // MAIN
 
   initial begin
