// Self-checking top-level testbench of the strided access unit, driven and judged at its ports.
`timescale 1ns/1ps

// The package is included here as well, so that a file list in either order compiles it first
`include "tb/sau_ref_pkg.sv"

module balta_sau_tb;
  import sau_ref_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00c;
  localparam logic [11:0] REG_BIST_CTRL = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5341_5501;
  localparam logic [31:0] CONFIG_VALUE = 32'h0002_0808;  // queue depth 32, latency 8, window 8

  localparam int MAX_ERRORS = 30;
  localparam int OP_LIMIT = 8000;                        // cycles from accept to completion
  localparam int PROGRESS_LIMIT = 1500;                  // cycles without any event while work is open
  localparam int BIST_CYCLES = 648;                      // BIST start taken to done
  localparam int WINDOW_DEPTH = 8;

  // CLOCKS

  real period_ns = 0.909;
  logic vclk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) vclk = 1'b1;
      #(high_ns) vclk = 1'b0;
    end
  end

  // hclk runs at 2.0 ns with an offset, with no fixed phase to vclk
  bit hclk_run = 1'b1;

  initial begin
    #0.731;
    forever begin
      #1.0 hclk = hclk_run;
      #1.0 hclk = 1'b0;
    end
  end

  // DESIGN

  logic vrst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic rf_op_valid = 1'b0;
  logic rf_op_ready;
  logic rf_op_store = 1'b0;
  logic [38:0] rf_op_base = '0;
  logic [31:0] rf_op_stride = '0;
  logic [7:0] rf_op_length_m1 = '0;
  logic rf_sd_valid = 1'b0;
  logic rf_sd_ready;
  logic [511:0] rf_sd_data = '0;
  logic rf_ld_valid;
  logic rf_ld_ready = 1'b0;
  logic [511:0] rf_ld_data;
  logic [7:0] rf_ld_mask;
  logic rf_ld_last;
  logic rf_st_done;
  logic [15:0] bank_req_valid;
  logic [15:0] bank_req_write;
  logic [559:0] bank_req_addr;
  logic [1023:0] bank_req_wdata;
  logic [15:0] bank_rsp_valid = '0;
  logic [1023:0] bank_rsp_rdata = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // Single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // In test mode the hclk domain runs from vclk, and so does the AHB master
  wire bus_clk = test_mode ? vclk : hclk;

  balta_sau dut (
    .vclk(vclk),
    .vrst_n(vrst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .rf_op_valid(rf_op_valid),
    .rf_op_ready(rf_op_ready),
    .rf_op_store(rf_op_store),
    .rf_op_base(rf_op_base),
    .rf_op_stride(rf_op_stride),
    .rf_op_length_m1(rf_op_length_m1),
    .rf_sd_valid(rf_sd_valid),
    .rf_sd_ready(rf_sd_ready),
    .rf_sd_data(rf_sd_data),
    .rf_ld_valid(rf_ld_valid),
    .rf_ld_ready(rf_ld_ready),
    .rf_ld_data(rf_ld_data),
    .rf_ld_mask(rf_ld_mask),
    .rf_ld_last(rf_ld_last),
    .rf_st_done(rf_st_done),
    .bank_req_valid(bank_req_valid),
    .bank_req_write(bank_req_write),
    .bank_req_addr(bank_req_addr),
    .bank_req_wdata(bank_req_wdata),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_rdata(bank_rsp_rdata),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // RUN STATE

  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  longint edge_count = 0;
  longint hedge_count = 0;
  reference scoreboard;
  memory_model bank_memory;
  // Draws that feed one call are made one statement at a time, in argument order, since simulators
  // evaluate the arguments of a call in different orders
  random_stream main_stream;               // main sequence and AHB master
  random_stream driver_stream;             // vclk drivers

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, vclk edge %0d: %s", $realtime, edge_count, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  function automatic logic [63:0] random_word(random_stream stream);
    logic [31:0] high;
    logic [31:0] low;
    high = stream.word();
    low = stream.word();
    return {high, low};
  endfunction

  function automatic beat_t random_beat(random_stream stream);
    beat_t value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = stream.word();
    return value;
  endfunction

  // STIMULUS SETTINGS

  int sd_late_max = -1;                    // negative offers data before its store is accepted
  int sd_gap_max = 0;
  int ld_mode = 0;                         // 0 always ready, 1 random, 2 long stretches
  int ld_low_percent = 0;
  int ld_hold_low = 0;
  int ld_stretch = 0;
  int op_gap_count = 0;
  bit op_taken = 1'b0;
  bit sd_taken = 1'b0;
  int sd_gap_count = 0;

  // OPERATION PLAN

  operation plan[$];
  int plan_gap[$];
  bit plan_after_idle[$];
  int next_number = 0;
  bit hold_ops = 1'b0;

  // store data stream, every planned store's beats in store order
  beat_t stream_data[$];
  int stream_owner[$];
  int stream_beat[$];
  int data_delay[int];
  longint accept_edge_of[int];

  task automatic plan_op(bit store, addr_t base, logic [31:0] stride, int length, int gap = 0,
                         bit after_idle = 1'b0);
    operation op;
    op = new(next_number, store, base, stride, length);
    next_number++;
    if (store) begin
      for (int i = 0; i < length; i++)
        op.data[i] = random_word(main_stream);
      for (int k = 0; k < op.beats(); k++) begin
        stream_data.push_back(op.store_beat(k, random_beat(main_stream)));
        stream_owner.push_back(op.number);
        stream_beat.push_back(k);
      end
      data_delay[op.number] = (sd_late_max > 0) ? int'(main_stream.range(sd_late_max)) : 0;
    end
    plan.push_back(op);
    plan_gap.push_back(gap);
    plan_after_idle.push_back(after_idle);
  endtask

  // BANK MODEL STATE

  logic [15:0] rsp_valid_slot[16];
  logic [1023:0] rsp_data_slot[16];
  int inject_missing = 0;
  int inject_unexpected = 0;
  longint missing_edge = -1;
  longint unexpected_edge = -1;

  // MONITOR STATE

  bit reset_acted = 1'b0;
  bit in_vreset = 1'b0;
  longint vrst_fall_seen = -1;
  longint vrst_rise_seen = -1000;
  longint sched_zero_edge = 0;
  longint first_accept_after_reset = -1;
  bit have_prev = 1'b0;
  bit was_quiet = 1'b0;
  bit flush_due = 1'b0;
  longint previous_beat_edge = 0;
  logic prev_ld_valid;
  logic prev_ld_ready;
  logic [511:0] prev_ld_data;
  logic [7:0] prev_ld_mask;
  logic prev_ld_last;
  logic [15:0] prev_req_write;
  logic [559:0] prev_req_addr;
  logic [1023:0] prev_req_wdata;
  longint last_request_at[16];
  longint last_progress = 0;
  longint total_requests = 0;
  longint first_request = -1;
  longint last_request = -1;
  realtime first_request_ns = 0;
  realtime last_request_ns = 0;
  longint accepted_ops = 0;
  longint bist_window_requests = 0;
  bit count_bist_requests = 1'b0;
  int worst_first_request = 0;
  int worst_return_to_data = 0;
  int single_loads = 0;
  bit log_beat_edges = 1'b0;
  longint beat_edge_log[$];
  longint last_store_done = -1;
  int picked_index[int][int];              // per operation and bank, by ROB position: last element requested
  bit shared_address[int];                 // operations that owed an address together with another
  longint newest_row_key = -1;             // newest row in emission order of any request so far
  longint bist_idle_span = -1;             // rf_op_ready low for a BIST started on an idle unit

  initial begin
    foreach (rsp_valid_slot[s]) begin
      rsp_valid_slot[s] = '0;
      rsp_data_slot[s] = '0;
    end
    foreach (last_request_at[b])
      last_request_at[b] = -10;
    prev_ld_valid = 1'b0;
    prev_ld_ready = 1'b0;
    prev_ld_data = '0;
    prev_ld_mask = '0;
    prev_ld_last = 1'b0;
    prev_req_write = '0;
    prev_req_addr = '0;
    prev_req_wdata = '0;
  end

  // VCLK MONITOR AND SCOREBOARD

  // The synchroniser adds two edges to either end of a reset, except in test mode
  function automatic bit quiet_window();
    int lag;
    lag = test_mode ? 0 : 2;
    if (vrst_fall_seen < 0)
      return 1'b0;
    if (edge_count < vrst_fall_seen + 1 + lag)
      return 1'b0;
    return in_vreset || edge_count <= vrst_rise_seen - 1 + lag;
  endfunction

  function automatic bit hold_suspended();
    return in_vreset || edge_count <= vrst_rise_seen + 3;
  endfunction

  task automatic check_unknown();
    if ($isunknown({rf_op_ready, rf_sd_ready, rf_ld_valid, rf_st_done, bank_req_valid}))
      fail("unknown value on a control output");
    if (rf_ld_valid === 1'b1 && $isunknown({rf_ld_mask, rf_ld_last}))
      fail("unknown rf_ld_mask or rf_ld_last with rf_ld_valid");
    for (int b = 0; b < 16; b++)
      if (bank_req_valid[b] === 1'b1 && $isunknown({bank_req_write[b], bank_req_addr[35*b +: 35]}))
        fail($sformatf("unknown bank_req_write or bank_req_addr of bank %0d with bank_req_valid", b));
  endtask

  task automatic check_holds();
    if (!rf_ld_valid && {rf_ld_data, rf_ld_mask, rf_ld_last} !== {prev_ld_data, prev_ld_mask, prev_ld_last})
      fail($sformatf("rf_ld outputs changed while rf_ld_valid is low (data %0s, mask %02h to %02h, last %0b to %0b)",
                     rf_ld_data === prev_ld_data ? "held" : "changed", prev_ld_mask, rf_ld_mask, prev_ld_last,
                     rf_ld_last));
    if (prev_ld_valid && !prev_ld_ready) begin
      if (rf_ld_valid !== 1'b1)
        fail("rf_ld_valid dropped while stalled");
      else if ({rf_ld_data, rf_ld_mask, rf_ld_last} !== {prev_ld_data, prev_ld_mask, prev_ld_last})
        fail("rf_ld_data, rf_ld_mask or rf_ld_last changed while stalled");
    end
    for (int b = 0; b < 16; b++) begin
      if (!bank_req_valid[b]) begin
        if (bank_req_write[b] !== prev_req_write[b] || bank_req_addr[35*b +: 35] !== prev_req_addr[35*b +: 35])
          fail($sformatf("bank %0d request write or address changed without a request", b));
      end
      if (!(bank_req_valid[b] && bank_req_write[b]) && bank_req_wdata[64*b +: 64] !== prev_req_wdata[64*b +: 64])
        fail($sformatf("bank %0d request wdata changed without a write request", b));
    end
  endtask

  task automatic take_bank_requests();
    longint newest_before;
    newest_before = newest_row_key;
    for (int b = 0; b < 16; b++) begin
      if (bank_req_valid[b] === 1'b1) begin
        addr_t address;
        string problem;
        longint previous_at;
        address = {bank_req_addr[35*b +: 35], 4'(b)};
        if (last_request_at[b] == edge_count - 1)
          fail($sformatf("bank %0d has requests in two consecutive cycles", b));
        previous_at = last_request_at[b];
        last_request_at[b] = edge_count;
        if (bank_req_write[b]) begin
          bank_memory.write(address, bank_req_wdata[64*b +: 64]);
        end else begin
          rsp_valid_slot[(edge_count + BANK_LATENCY) % 16][b] = 1'b1;
          rsp_data_slot[(edge_count + BANK_LATENCY) % 16][64*b +: 64] = bank_memory.read(address);
        end
        note_shared_address(bank_req_write[b], address);
        problem = scoreboard.bank_request(b, bank_req_write[b], address, bank_req_wdata[64*b +: 64], edge_count);
        if (problem != "") begin
          fail(problem);
        end else begin
          check_pick_order(b);
          check_window_depth(b, previous_at, newest_before);
          if (row_key(scoreboard.last_op, scoreboard.last_index) > newest_row_key)
            newest_row_key = row_key(scoreboard.last_op, scoreboard.last_index);
        end
        if (first_request < 0) begin
          first_request = edge_count;
          first_request_ns = $realtime;
        end
        last_request = edge_count;
        last_request_ns = $realtime;
        total_requests++;
        last_progress = edge_count;
        if (count_bist_requests && scoreboard.open_ops.size() == 0)
          bist_window_requests++;
      end
    end
  endtask

  // Requests to an address that two open operations of the same kind owe may be matched to either one, so
  // those operations are left out of the order check below
  function automatic void note_shared_address(bit write, addr_t address);
    int owners[$];
    foreach (scoreboard.open_ops[p])
      if (scoreboard.open_ops[p].store == write && scoreboard.open_ops[p].open_at.exists(address))
        owners.push_back(scoreboard.open_ops[p].number);
    if (owners.size() > 1)
      foreach (owners[k])
        shared_address[owners[k]] = 1'b1;
  endfunction

  // The selector picks the oldest candidate, and the elements of one operation enter a window in element
  // order, so two of them with the same ROB position leave in element order. The position follows from the
  // schedule at the pick, three edges before the request.
  task automatic check_pick_order(int bank);
    operation op;
    int key;
    op = scoreboard.last_op;
    if (edge_count - 3 < sched_zero_edge || shared_address.exists(op.number))
      return;
    key = 8 * bank + (bank % 8 + sched_at(edge_count - 3) / 2) % 8;
    if (picked_index.exists(op.number) && picked_index[op.number].exists(key) &&
        picked_index[op.number][key] > scoreboard.last_index)
      fail($sformatf("bank %0d request of element %0d of %s after element %0d of the same ROB position %0d", bank,
                     scoreboard.last_index, op.describe(), picked_index[op.number][key], key % 8));
    else
      picked_index[op.number][key] = scoreboard.last_index;
  endtask

  function automatic longint row_key(operation op, int index);
    return longint'(op.number) * 64 + index / LANES;
  endfunction

  // A queue RAM read starts only when its entry is sure of a window slot in the next cycle, so a bank that
  // picked two cycles before holds at most seven window entries at this pick. An eighth can only come straight
  // from the address generator in the cycle before, as the bank's newest entry, which a request of a later row
  // at an earlier edge rules out. The older unrequested entries of the bank all sit ahead of the pick.
  task automatic check_window_depth(int bank, longint previous_at, longint newest_before);
    operation op;
    int rank;
    op = scoreboard.last_op;
    if (previous_at != edge_count - 2 || previous_at - 3 < sched_zero_edge ||
        newest_before <= row_key(op, scoreboard.last_index))
      return;
    rank = 0;
    foreach (scoreboard.open_ops[p]) begin
      if (shared_address.exists(scoreboard.open_ops[p].number))
        return;
      if (scoreboard.open_ops[p] == op)
        break;
      rank += scoreboard.open_ops[p].open_in_bank[bank];
    end
    for (int i = 0; i < scoreboard.last_index; i++)
      if (op.request_edge[i] < 0 && bank_of(op.address[i]) == bank)
        rank++;
    if (rank > WINDOW_DEPTH - 2)
      fail($sformatf("bank %0d request of element %0d of %s with %0d older entries open, two cycles after a pick",
                     bank, scoreboard.last_index, op.describe(), rank));
  endtask

  task automatic take_store_done();
    operation op;
    string problem;
    if (scoreboard.open_ops.size() > 0)
      op = scoreboard.open_ops[0];
    problem = scoreboard.store_done(edge_count);
    if (problem != "") begin
      fail(problem);
      return;
    end
    if (op.data_beats != op.beats())
      fail($sformatf("store done for %s after %0d of %0d data beats", op.describe(), op.data_beats, op.beats()));
    note_latency(op);
    last_store_done = edge_count;
    last_progress = edge_count;
  endtask

  task automatic take_load_beat();
    int position;
    operation op;
    string problem;
    position = scoreboard.current_load();
    if (position >= 0)
      op = scoreboard.open_ops[position];
    problem = scoreboard.load_beat(edge_count, rf_ld_data, rf_ld_mask, rf_ld_last);
    if (problem != "")
      fail(problem);
    if (log_beat_edges)
      beat_edge_log.push_back(edge_count);
    if (op == null)
      return;

    // With rf_ld_ready high, unit and odd-stride rows complete in the assembly registers, so each beat follows
    // the last response of its row by two edges unless the beat before it holds the output
    begin
      longint row_response;
      longint due;
      int beat;
      beat = op.beats_done - 1;
      row_response = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (beat * LANES + lane < op.length && op.request_edge[beat * LANES + lane] + BANK_LATENCY > row_response)
          row_response = op.request_edge[beat * LANES + lane] + BANK_LATENCY;
      due = row_response + 2;
      if (previous_beat_edge + 1 > due)
        due = previous_beat_edge + 1;
      if ((test_name == "workload" || test_name == "odd_stride") && edge_count != due)
        fail($sformatf("beat %0d of %s at edge %0d, expected at %0d from its row's last response at %0d", beat,
                       op.describe(), edge_count, due, row_response));
      previous_beat_edge = edge_count;
    end
    if (op.beats_done == op.beats()) begin
      note_latency(op);
      if (op.length <= LANES) begin
        longint last_response;
        int return_to_data;
        last_response = 0;
        foreach (op.request_edge[i])
          if (op.request_edge[i] + BANK_LATENCY > last_response)
            last_response = op.request_edge[i] + BANK_LATENCY;
        return_to_data = int'(op.last_beat_edge - last_response);
        if (op.length == 1)
          single_loads++;
        if (op.length == 1 && return_to_data > worst_return_to_data)
          worst_return_to_data = return_to_data;

        // a one-row load on an idle unit completes its row in the cycle of its last response
        if (test_name == "latency" && return_to_data != 2)
          fail($sformatf("beat of %s %0d cycles after its last bank response, expected 2", op.describe(),
                         return_to_data));
      end
    end
    last_progress = edge_count;
  endtask

  task automatic note_latency(operation op);
    int cycles;
    cycles = int'(op.first_request_edge - op.accept_edge);
    if (cycles > worst_first_request)
      worst_first_request = cycles;
    if (test_name == "latency" && (cycles < 8 || cycles > 9))
      fail($sformatf("first request of %s at edge %0d, %0d cycles after its accept, expected 8 or 9",
                     op.describe(), op.first_request_edge, cycles));
  endtask

  task automatic take_store_beat();
    operation owner;
    owner = null;
    foreach (scoreboard.open_ops[p])
      if (owner == null && scoreboard.open_ops[p].store && scoreboard.open_ops[p].data_beats < scoreboard.open_ops[p].beats())
        owner = scoreboard.open_ops[p];
    if (owner == null || stream_owner.size() == 0 || stream_owner[0] != owner.number) begin
      fail("store data beat taken while no accepted store owes data");
    end else begin
      if (stream_beat[0] != owner.data_beats)
        fail($sformatf("store data beat order lost for %s", owner.describe()));
      owner.data_beats++;
    end
    sd_taken = 1'b1;
  endtask

  task automatic take_operation();
    operation op;
    if (plan.size() == 0) begin
      fail("operation accepted while none is offered");
      return;
    end
    op = plan.pop_front();
    void'(plan_gap.pop_front());
    void'(plan_after_idle.pop_front());
    op.accept_edge = edge_count;
    accept_edge_of[op.number] = edge_count;
    scoreboard.accept(op);
    accepted_ops++;
    if (first_accept_after_reset < 0 && edge_count > vrst_rise_seen)
      first_accept_after_reset = edge_count;
    op_taken = 1'b1;
    last_progress = edge_count;
  endtask

  task automatic monitor_edge();
    edge_count++;

    // vclk reset tracking
    if (vrst_n !== 1'b1) begin
      if (!in_vreset) begin
        in_vreset = 1'b1;
        vrst_fall_seen = edge_count;
      end
    end else if (in_vreset) begin
      in_vreset = 1'b0;
      vrst_rise_seen = edge_count;
      sched_zero_edge = edge_count + (test_mode ? 0 : 2);
      first_accept_after_reset = -1;
      flush_due = 1'b1;
    end
    if (!reset_acted && vrst_fall_seen >= 0 && edge_count >= vrst_fall_seen + 3)
      reset_acted = 1'b1;
    if (!reset_acted)
      return;

    check_unknown();

    if (quiet_window()) begin
      if (rf_op_ready !== 1'b0 || rf_sd_ready !== 1'b0 || rf_ld_valid !== 1'b0 || rf_st_done !== 1'b0 ||
          bank_req_valid !== '0)
        fail("a ready, valid or done output is high while the vclk logic is in reset");
      if (rf_ld_mask !== '0 || rf_ld_last !== 1'b0 || bank_req_write !== '0)
        fail("rf_ld_mask, rf_ld_last or bank_req_write is not 0 while the vclk logic is in reset");
      if (have_prev && {bank_req_addr, bank_req_wdata} !== {prev_req_addr, prev_req_wdata})
        fail("bank_req_addr or bank_req_wdata changed while the vclk logic is in reset");

      // The output register still loads at the edge where the reset acts, so rf_ld_data is compared from the next
      if (was_quiet && rf_ld_data !== prev_ld_data)
        fail("rf_ld_data changed while the vclk logic is in reset");
      was_quiet = 1'b1;
    end else begin
      was_quiet = 1'b0;
      if (have_prev && !hold_suspended())
        check_holds();
      take_bank_requests();
      if (rf_st_done === 1'b1)
        take_store_done();
      if (rf_ld_valid === 1'b1 && rf_ld_ready)
        take_load_beat();
      if (rf_sd_valid && rf_sd_ready === 1'b1)
        take_store_beat();
      if (rf_op_valid && rf_op_ready === 1'b1)
        take_operation();
    end

    // After a reset of two edges, the requests seen at the rise edge still belong to the old operations
    if (flush_due) begin
      flush_after_reset();
      flush_due = 1'b0;
    end

    prev_ld_valid = rf_ld_valid;
    prev_ld_ready = rf_ld_ready;
    prev_ld_data = rf_ld_data;
    prev_ld_mask = rf_ld_mask;
    prev_ld_last = rf_ld_last;
    prev_req_write = bank_req_write;
    prev_req_addr = bank_req_addr;
    prev_req_wdata = bank_req_wdata;
    have_prev = 1'b1;

    // watchdogs
    if (scoreboard.open_ops.size() > 0) begin
      if (edge_count - scoreboard.open_ops[0].accept_edge > OP_LIMIT)
        abort($sformatf("%s not complete %0d cycles after accept", scoreboard.open_ops[0].describe(), OP_LIMIT));
      if (edge_count - last_progress > PROGRESS_LIMIT)
        abort($sformatf("no request, beat or store done for %0d cycles with %0d operations open", PROGRESS_LIMIT,
                        scoreboard.open_ops.size()));
    end
    if (error_count > MAX_ERRORS)
      abort("too many errors");
  endtask

  task automatic abort(string text);
    fail(text);
    $display("BENCH FAIL: run %s stopped", test_name);
    $finish;
  endtask

  task automatic flush_after_reset();
    scoreboard.flush(bank_memory);
    while (stream_owner.size() > 0 && stream_owner[0] < next_number - plan.size()) begin
      void'(stream_data.pop_front());
      void'(stream_owner.pop_front());
      void'(stream_beat.pop_front());
    end
    rf_sd_valid = 1'b0;
    sd_taken = 1'b0;
  endtask

  always @(posedge vclk)
    monitor_edge();

  // VCLK DRIVERS

  function automatic bit data_due();
    int owner;
    if (stream_owner.size() == 0)
      return 1'b0;
    if (sd_late_max < 0)
      return 1'b1;
    owner = stream_owner[0];
    if (!accept_edge_of.exists(owner))
      return 1'b0;
    return edge_count >= accept_edge_of[owner] + data_delay[owner];
  endfunction

  task automatic drive_edge();
    logic [15:0] valid;
    logic [1023:0] data;
    int slot;

    // operations
    if (op_taken) begin
      rf_op_valid = 1'b0;
      op_taken = 1'b0;
      op_gap_count = 0;
    end
    if (!rf_op_valid) begin
      if (plan.size() > 0 && !hold_ops) begin
        if (plan_after_idle[0] && scoreboard.open_ops.size() != 0)
          op_gap_count = 0;
        else if (op_gap_count < plan_gap[0])
          op_gap_count++;
        else begin
          rf_op_valid = 1'b1;
          rf_op_store = plan[0].store;
          rf_op_base = plan[0].base;
          rf_op_stride = plan[0].stride;
          rf_op_length_m1 = 8'(plan[0].length - 1);
        end
      end
      if (!rf_op_valid) begin
        rf_op_store = driver_stream.word();
        rf_op_base = 39'(random_word(driver_stream));
        rf_op_stride = driver_stream.word();
        rf_op_length_m1 = driver_stream.word();
      end
    end

    // store data
    if (sd_taken) begin
      void'(stream_data.pop_front());
      void'(stream_owner.pop_front());
      void'(stream_beat.pop_front());
      rf_sd_valid = 1'b0;
      sd_taken = 1'b0;
      sd_gap_count = (sd_gap_max > 0) ? int'(driver_stream.range(sd_gap_max)) : 0;
    end
    if (!rf_sd_valid) begin
      if (sd_gap_count > 0)
        sd_gap_count--;
      else if (data_due()) begin
        rf_sd_valid = 1'b1;
        rf_sd_data = stream_data[0];
      end
    end

    // load data ready
    case (ld_mode)
      1: rf_ld_ready = (driver_stream.range(99) >= ld_low_percent);
      2: begin
        if (ld_stretch > 0)
          ld_stretch--;
        else begin
          rf_ld_ready = !rf_ld_ready;
          ld_stretch = rf_ld_ready ? int'(driver_stream.range(60, 4)) : int'(driver_stream.range(300, 20));
        end
      end
      default: rf_ld_ready = 1'b1;
    endcase
    if (ld_hold_low > 0) begin
      rf_ld_ready = 1'b0;
      ld_hold_low--;
    end

    // bank responses, sampled at the next edge
    slot = int'((edge_count + 1) % 16);
    valid = rsp_valid_slot[slot];
    data = rsp_data_slot[slot];
    for (int b = 0; b < 16; b++)
      if (!valid[b])
        data[64*b +: 64] = random_word(driver_stream);
    if (inject_missing > 0 && valid != '0 && edge_count + 1 > vrst_rise_seen + 14) begin
      for (int b = 15; b >= 0; b--)
        if (valid[b] && inject_missing > 0) begin
          valid[b] = 1'b0;
          inject_missing--;
          missing_edge = edge_count + 1;
        end
    end
    if (inject_unexpected > 0 && edge_count + 1 > vrst_rise_seen + 14) begin
      for (int b = 0; b < 16; b++)
        if (!valid[b] && inject_unexpected > 0) begin
          valid[b] = 1'b1;
          inject_unexpected--;
          unexpected_edge = edge_count + 1;
        end
    end
    bank_rsp_valid = valid;
    bank_rsp_rdata = data;
    rsp_valid_slot[slot] = '0;
  endtask

  always @(negedge vclk)
    drive_edge();

  // AHB MASTER

  bit in_hreset = 1'b0;
  longint hrst_fall_seen = -1;
  longint hrst_rise_seen = -1000;

  always @(posedge hclk) begin
    hedge_count++;
    if (hrst_n !== 1'b1) begin
      if (!in_hreset) begin
        in_hreset = 1'b1;
        hrst_fall_seen = hedge_count;
      end
    end else if (in_hreset) begin
      in_hreset = 1'b0;
      hrst_rise_seen = hedge_count;
    end
    if (hrst_fall_seen >= 0 && hedge_count >= hrst_fall_seen + 3) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown ahb_hreadyout or ahb_hresp");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp is not OKAY");
      if ((in_hreset || hedge_count <= hrst_rise_seen + 1) && ahb_hreadyout !== 1'b0)
        fail("ahb_hreadyout is high while the hclk logic is in reset");
    end
  end

  // With now set, the address phase starts at once instead of at the next falling edge
  task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                              input bit now = 1'b0);
    int waits;
    if (!now)
      @(negedge bus_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waits = 0;
    do begin
      @(posedge bus_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 200);
    @(negedge bus_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random_word(main_stream));
    ahb_hwdata = write ? wdata : main_stream.word();
    do begin
      @(posedge bus_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 200);
    if (waits >= 200)
      abort($sformatf("AHB transfer to 0x%03h never completed", address));
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, wdata, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] rdata);
    ahb_transfer(address, 1'b0, '0, rdata);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, value, want, mask));
  endtask

  // Poll a register until the masked value appears, within a number of reads
  task automatic ahb_wait_for(logic [11:0] address, logic [31:0] want, logic [31:0] mask, int reads);
    logic [31:0] value;
    for (int k = 0; k < reads; k++) begin
      ahb_read(address, value);
      if ((value & mask) === (want & mask))
        return;
    end
    fail($sformatf("register 0x%03h never read 0x%08h under mask 0x%08h (last 0x%08h)", address, want, mask, value));
  endtask

  task automatic wait_bist_started();
    logic [31:0] value;
    for (int k = 0; k < 50; k++) begin
      ahb_read(REG_STATUS, value);
      if (value[1] || value[2])
        return;
    end
    fail("BIST start request never seen as pending or running");
  endtask

  // SEQUENCE TASKS

  task automatic cycles(int count);
    repeat (count) @(posedge vclk);
  endtask

  task automatic wait_drained(int limit = 60000);
    longint start;
    start = edge_count;
    while (plan.size() > 0 || scoreboard.open_ops.size() > 0) begin
      @(posedge vclk);
      if (edge_count - start > limit)
        abort($sformatf("%0d operations planned and %0d open after %0d cycles", plan.size(),
                        scoreboard.open_ops.size(), limit));
    end
    cycles(4);
  endtask

  task automatic wait_requests_stop(int quiet);
    longint start;
    start = edge_count;
    while (edge_count - last_request < quiet) begin
      @(posedge vclk);
      if (edge_count - start > 5000)
        abort("bank requests never stopped");
    end
  endtask

  // Loads offered while rf_ld_ready is held low stop once the load ring, the output register and the skid
  // entry are full, 50 rows in all
  task automatic fill_load_ring(longint requests_before);
    longint start;
    start = edge_count;
    while (total_requests - requests_before < 50 * LANES && edge_count - start < 1000)
      @(posedge vclk);
    wait_requests_stop(40);
    if (rf_ld_valid !== 1'b1 || total_requests - requests_before < 50 * LANES)
      fail($sformatf("%0d requests with rf_ld_ready low, too few to fill the load ring",
                     total_requests - requests_before));
  endtask

  task automatic pulse_vreset(int length);
    @(negedge vclk);
    vrst_n = 1'b0;
    repeat (length) @(posedge vclk);
    @(negedge vclk);
    vrst_n = 1'b1;
    ld_hold_low = 0;
  endtask

  function automatic string ratio(longint count, longint span);
    return $sformatf("%0.3f", real'(count) / real'(span));
  endfunction

  task automatic print_throughput(string name);
    longint span;
    span = last_request - first_request + 1;
    if (first_request < 0) begin
      fail("no bank request in the run");
      return;
    end
    $display("FIGURE %s %s", name, ratio(total_requests, span));
    $display("requests %0d over %0d cycles", total_requests, span);
  endtask

  function automatic logic [31:0] stride_value(int value);
    return 32'(value);
  endfunction

  // TESTS

  task automatic run_workload();
    for (int k = 0; k < 64; k++)
      plan_op(k[0], addr_t'(main_stream.range(4095)), 32'd1, 256);
    wait_drained();
    print_throughput("elements_per_cycle");
    $display("FIGURE workload_from_ns %0.3f", first_request_ns);
    $display("FIGURE workload_to_ns %0.3f", last_request_ns);
  endtask

  task automatic run_odd_stride();
    int strides[7] = '{3, 5, 7, 9, 15, -1, -3};
    for (int k = 0; k < 70; k++)
      plan_op(k[0], addr_t'(main_stream.range(65535)), stride_value(strides[k % 7]), 256);
    wait_drained();
    print_throughput("odd_stride_elements_per_cycle");
    reservation_after_pause();
    reservation_shared_bank();
  endtask

  // One-row loads back to back into the same eight banks each take the next pairing period, so the
  // reserved rotation runs ahead of the natural one. A load that follows within the seven cycles of the
  // reservation must still take a free period, since an element that misses its slot waits a full turn of
  // the schedule (16 cycles). The last request of each load is due within 16 cycles of its accept.
  task automatic reservation_after_pause();
    int strides[4] = '{1, 3, -1, 5};
    operation ops[$];
    int stride;
    int bank;
    for (int pause = 0; pause < 8; pause++) begin
      ops.delete();
      stride = strides[main_stream.range(3)];
      bank = main_stream.range(15);
      for (int k = 0; k < 7; k++) begin
        plan_op(1'b0, addr_t'(main_stream.range(4095) * 16 + bank), stride_value(stride), LANES, k == 6 ? pause : 0,
                k == 0);
        ops.push_back(plan[$]);
      end
      wait_drained();
      foreach (ops[k])
        if (ops[k].last_request_edge - ops[k].accept_edge > 16)
          fail($sformatf("last request of %s %0d cycles after its accept, load %0d of 7 with a pause of %0d",
                         ops[k].describe(), ops[k].last_request_edge - ops[k].accept_edge, k, pause));
    end
  endtask

  // A one-element load is followed at once by a one-row load that shares only its bank, at a given lane. Where
  // the reserved rotation of the first row is the natural one of the second, the second row shares a bank with
  // the reserved rows and must take the next pairing period. Each pair is offered at both parities of the
  // schedule, for every bank and lane. The last request of the second load is due within 16 cycles of its
  // accept, where an element that waits a full turn takes 16 more.
  task automatic reservation_shared_bank();
    operation first;
    operation second;
    longint target;
    int stride;
    int base_bank;
    for (int bank = 0; bank < 16; bank++)
      for (int lane = 0; lane < LANES; lane++)
        for (int parity = 0; parity < 2; parity++) begin
          stride = 2 * int'(main_stream.range(7)) + 1;
          if (main_stream.range(1))
            stride = -stride;
          base_bank = ((bank - lane * stride) % 16 + 16) % 16;
          hold_ops = 1'b1;
          plan_op(1'b0, addr_t'(main_stream.range(4095) * 16 + bank), stride_value(stride), 1);
          first = plan[$];
          plan_op(1'b0, addr_t'(main_stream.range(4095) * 16 + base_bank), stride_value(stride), LANES);
          second = plan[$];
          target = edge_count + 3;
          if (sched_at(target) % 2 != parity)
            target++;
          wait (edge_count == target - 1);
          hold_ops = 1'b0;
          wait_drained();
          if (first.accept_edge != target || second.accept_edge != target + 1)
            fail($sformatf("loads of bank %0d accepted at edges %0d and %0d, offered for %0d and %0d", bank,
                           first.accept_edge, second.accept_edge, target, target + 1));
          else if (second.last_request_edge - second.accept_edge > 16)
            fail($sformatf("last request of %s %0d cycles after its accept, behind %s", second.describe(),
                           second.last_request_edge - second.accept_edge, first.describe()));
        end
  endtask

  task automatic run_latency();
    int lengths[6] = '{1, 3, 8, 16, 64, 256};
    int strides[4] = '{1, 3, 2, 16};
    for (int base = 0; base < 16; base++) begin
      plan_op(1'b0, addr_t'(base + 16 * main_stream.range(255)), 32'd1, 8, 12, 1'b1);
      plan_op(1'b1, addr_t'(base + 16 * main_stream.range(255)), 32'd1, 8, 12, 1'b1);
      plan_op(1'b0, addr_t'(base + 16 * main_stream.range(255)), 32'd1, 1, 12, 1'b1);
    end
    for (int k = 0; k < 24; k++)
      plan_op(k[0], addr_t'(main_stream.range(4095)), stride_value(strides[k % 4]), lengths[k % 6], 12, 1'b1);
    for (int k = 0; k < 8; k++) begin
      addr_t base;
      int stride;
      base = addr_t'(main_stream.range(4095));
      stride = int'(main_stream.range(40)) - 20;
      plan_op(1'b0, base, stride_value(stride), 1, 12, 1'b1);
    end
    wait_drained();
    $display("FIGURE first_request_cycles %0d", worst_first_request);
    $display("FIGURE return_to_data_cycles %0d", worst_return_to_data);
    if (single_loads == 0)
      fail("no single-element load completed");
    if (worst_return_to_data > 6)
      fail($sformatf("load data %0d cycles after the bank response, the limit is 6", worst_return_to_data));
  endtask

  task automatic run_quarter();
    for (int k = 0; k < 48; k++)
      plan_op(k[0], addr_t'(main_stream.range(8191)), 32'd1, 64, 31);
    wait_drained();
    $display("FIGURE quarter_from_ns %0.3f", first_request_ns);
    $display("FIGURE quarter_to_ns %0.3f", last_request_ns);
  endtask

  task automatic run_idle();
    realtime from_ns;
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CONFIG, CONFIG_VALUE);
    ahb_expect(REG_STATUS, 32'h0000_0001);
    cycles(20);
    from_ns = $realtime;
    cycles(4000);
    $display("FIGURE idle_from_ns %0.3f", from_ns);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
    if (total_requests != 0 || accepted_ops != 0)
      fail("bank requests or accepts in the idle stretch");
    plan_op(1'b1, 39'h12_3456_7890, 32'd1, 256);
    plan_op(1'b0, 39'h12_3456_7890, 32'd1, 256);
    wait_drained();
    if (total_requests != 512)
      fail($sformatf("%0d bank requests for two 256-element operations", total_requests));
  endtask

  task automatic run_irregular();
    int strides[16] = '{0, 2, 4, 16, -2, -16, 6, 8, 32, 1, 3, 'h7fff_ffff, 'h8000_0000, 'h4000_0000,
                        'h1234_5679, 'h100};
    int lengths[9] = '{1, 2, 7, 8, 9, 17, 64, 255, 256};
    sd_gap_max = 2;
    ld_mode = 1;
    ld_low_percent = 15;

    // address wrap at both ends
    plan_op(1'b1, 39'h7f_ffff_ffa0, 32'd1, 256);
    plan_op(1'b0, 39'h7f_ffff_ff90, 32'd1, 256);
    plan_op(1'b1, addr_t'(40), 32'hffff_ffff, 256);
    plan_op(1'b0, addr_t'(40), 32'hffff_fffd, 200);
    plan_op(1'b0, 39'h7f_ffff_fff8, 32'h7fff_ffff, 64);

    // repeated addresses inside one store, read back later
    plan_op(1'b1, addr_t'(300), 32'd0, 256, 1);
    plan_op(1'b0, addr_t'(300), 32'd0, 16);
    plan_op(1'b1, addr_t'(512), stride_value(16), 64, 0);
    plan_op(1'b1, addr_t'(528), stride_value(32), 64, 0);
    plan_op(1'b0, addr_t'(512), stride_value(16), 100, 0);

    // mixed stream in a small region so that operations meet on addresses
    for (int k = 0; k < 70; k++) begin
      bit store;
      addr_t base;
      int stride;
      int length;
      int gap;
      stride = strides[main_stream.range(15)];
      length = lengths[main_stream.range(8)];
      if ((stride == 0 || stride == 16 || stride == -16) && length > 64)
        length = 64;
      store = main_stream.range(1);
      base = addr_t'(main_stream.range(767));
      gap = main_stream.range(3);
      plan_op(store, base, stride_value(stride), length, gap);
    end
    wait_drained();
  endtask

  task automatic run_backpressure();
    int strides[8] = '{1, 1, 3, 2, 16, -1, 0, 5};
    ld_mode = 2;
    sd_late_max = 40;
    sd_gap_max = 6;
    for (int k = 0; k < 50; k++) begin
      bit store;
      addr_t base;
      int stride;
      int length;
      int gap;
      stride = strides[main_stream.range(7)];
      length = 256;
      if (main_stream.range(3) != 0)
        length = main_stream.range(64, 1);
      if (stride == 0 || stride == 16)
        length = length / 4 + 1;
      store = main_stream.range(1);
      base = addr_t'(main_stream.range(2047));
      gap = main_stream.range(2);
      plan_op(store, base, stride_value(stride), length, gap);
    end
    wait_drained();

    ld_mode = 0;
    sd_late_max = -1;
    sd_gap_max = 0;
    held_beats_not_idle();
    rows_leave_rob();
  endtask

  // A load whose last beat waits on rf_ld has left the operation-order FIFO, but the unit is idle only once
  // the output register and the skid entry are empty
  task automatic held_beats_not_idle();
    operation op;
    ahb_expect(REG_STATUS, 32'h1, 32'h1f);
    ld_hold_low = 1_000_000;

    // the last beat in the output register, then a second load's in the skid entry
    for (int k = 0; k < 2; k++) begin
      plan_op(1'b0, addr_t'(main_stream.range(4095)), stride_value(1 + 2 * k), 8 - 3 * k);
      op = plan[$];
      while (op.open_total != 0)
        @(posedge vclk);
      cycles(BANK_LATENCY + 6);
      ahb_expect(REG_STATUS, 32'h0, 32'h1);
    end
    ld_hold_low = 0;
    wait_drained();
    ahb_wait_for(REG_STATUS, 32'h1, 32'h1, 3);
  endtask

  // Rows held back by rf_ld_ready are written into the ROB. The drain reads the head row and the row after
  // it, so with no store-data reads in the way the rows whose data has all returned leave one a cycle once
  // rf_ld_ready rises.
  task automatic rows_leave_rob();
    int strides[4] = '{1, 3, -1, 2};
    int complete;
    bit counting;
    ld_hold_low = 1_000_000;
    for (int k = 0; k < 4; k++)
      plan_op(1'b0, addr_t'(main_stream.range(4095)), stride_value(strides[k]), 256);
    fill_load_ring(total_requests);

    complete = 0;
    counting = 1'b1;
    foreach (scoreboard.open_ops[p]) begin
      operation op;
      op = scoreboard.open_ops[p];
      for (int beat = op.beats_done; beat < op.beats() && counting; beat++) begin
        for (int lane = 0; lane < LANES; lane++)
          if (beat * LANES + lane < op.length && (op.request_edge[beat * LANES + lane] < 0 ||
              op.request_edge[beat * LANES + lane] + BANK_LATENCY >= edge_count))
            counting = 1'b0;
        if (counting)
          complete++;
      end
    end
    if (complete < 40)
      fail($sformatf("only %0d complete load beats held back before rf_ld_ready rises", complete));

    beat_edge_log.delete();
    log_beat_edges = 1'b1;
    ld_hold_low = 0;
    wait_drained();
    log_beat_edges = 1'b0;
    for (int k = 1; k < complete && k < beat_edge_log.size(); k++)
      if (beat_edge_log[k] != beat_edge_log[k - 1] + 1) begin
        fail($sformatf("held beat %0d of %0d leaves at edge %0d, %0d cycles after the one before", k, complete,
                       beat_edge_log[k], beat_edge_log[k] - beat_edge_log[k - 1]));
        break;
      end
    $display("%0d held beats, the first at edge %0d", complete, beat_edge_log.size() > 0 ? beat_edge_log[0] : -1);
  endtask

  task automatic run_vreset();
    int strides[4] = '{1, 3, -1, 2};
    int after_strides[10] = '{1, 1, 1, 3, -1, 16, 0, 2, 5, 1};
    int after_lengths[10] = '{256, 256, 64, 256, 200, 40, 9, 256, 1, 17};
    addr_t bases[4];
    longint start;
    longint requests_before;
    longint threshold;
    ld_mode = 1;
    ld_low_percent = 10;
    for (int k = 0; k < 16; k++)
      plan_op(k[0], addr_t'(main_stream.range(4095)), stride_value(strides[k % 4]), 256);
    start = edge_count;
    threshold = 700 + main_stream.range(200);
    while (total_requests < threshold && edge_count - start < 5000)
      @(posedge vclk);

    // reset alone, the hclk side reads on
    @(negedge vclk);
    vrst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge vclk);
        @(negedge vclk);
        vrst_n = 1'b1;
      end
      begin
        ahb_expect(REG_ID, ID_VALUE);
        ahb_expect(REG_CONFIG, CONFIG_VALUE);
      end
    join
    if (plan.size() == 0)
      fail("no operation offered when the vclk reset ends");
    cycles(6);
    if (first_accept_after_reset < 0 || first_accept_after_reset > vrst_rise_seen + 3)
      fail($sformatf("first operation after the vclk reset accepted at edge %0d, ready from edge %0d",
                     first_accept_after_reset, vrst_rise_seen + 3));
    wait_drained();

    // responses to requests from before the reset set nothing
    ahb_expect(REG_ERROR, 32'h0);

    // load rows waiting in the ROB when the reset comes
    ld_mode = 0;
    ld_hold_low = 1_000_000;
    requests_before = total_requests;
    for (int k = 0; k < 6; k++)
      plan_op(1'b0, addr_t'(main_stream.range(4095)), stride_value(strides[k % 4]), 256);
    wait_requests_stop(40);
    if (rf_ld_valid !== 1'b1 || total_requests - requests_before < 300)
      fail($sformatf("%0d requests and no beat waiting on rf_ld before the vclk reset",
                     total_requests - requests_before));
    pulse_vreset(4);
    foreach (after_strides[k])
      plan_op(1'b0, addr_t'(main_stream.range(4095)), stride_value(after_strides[k]), after_lengths[k]);
    wait_drained();

    // stores cut by the reset, some with data still owed
    ld_mode = 1;
    ld_low_percent = 30;
    sd_late_max = 20;
    sd_gap_max = 3;
    for (int k = 0; k < 4; k++)
      bases[k] = addr_t'(main_stream.range(4095));
    plan_op(1'b1, bases[0], stride_value(0), 256);
    plan_op(1'b1, bases[1], stride_value(1), 256);
    plan_op(1'b0, bases[1], stride_value(1), 256);
    plan_op(1'b1, bases[2], stride_value(3), 256);
    plan_op(1'b1, bases[3], stride_value(16), 256);
    plan_op(1'b1, bases[1], stride_value(-1), 256);
    requests_before = total_requests;
    start = edge_count;
    threshold = requests_before + 250 + main_stream.range(100);
    while (total_requests < threshold && edge_count - start < 5000)
      @(posedge vclk);
    pulse_vreset(3);
    ld_mode = 0;
    sd_late_max = -1;
    sd_gap_max = 0;
    plan_op(1'b1, bases[1], stride_value(1), 256);
    plan_op(1'b1, bases[2] + 39'd8, stride_value(3), 256);
    for (int k = 0; k < 4; k++) begin
      plan_op(1'b0, bases[k], stride_value(1), 256);
      plan_op(1'b0, bases[k], stride_value(3), 256);
      plan_op(1'b0, bases[k], stride_value(16), 256);
    end
    wait_drained();
    ahb_expect(REG_ERROR, 32'h0);

    // a stride of 2 fills eight queues at once, so every queue and window holds entries at the reset
    for (int round = 0; round < 3; round++) begin
      plan_op(1'b0, addr_t'(main_stream.range(2047) * 2 + 1), stride_value(2), 256);
      plan_op(1'b1, addr_t'(main_stream.range(2047) * 2), stride_value(-2), 256);
      plan_op(1'b0, addr_t'(main_stream.range(4095)), stride_value(4), 256);
      requests_before = total_requests;
      while (total_requests < requests_before + 40 + 30 * round)
        @(posedge vclk);
      pulse_vreset(2 + round);
      for (int k = 0; k < 4; k++)
        plan_op(k[0], addr_t'(main_stream.range(4095)), stride_value(after_strides[k + 3 * round]), 256);
      wait_drained();
    end
    ahb_expect(REG_ERROR, 32'h0);

    // A reset while a unit-stride store issues on eight banks in every cycle, four times a cycle apart, so that
    // it meets the issues of both halves. The write data must hold at the first reset edge too.
    for (int k = 0; k < 4; k++) begin
      plan_op(1'b1, addr_t'(main_stream.range(4095)), 32'd1, 256);
      requests_before = total_requests;
      while (total_requests < requests_before + 64)
        @(posedge vclk);
      cycles(k);
      pulse_vreset(2);
      wait_drained();
    end

    // a missing response sets rsp_missing
    plan_op(1'b0, addr_t'(main_stream.range(4095)), 32'd1, 64);
    inject_missing = 1;
    wait_drained();
    if (missing_edge < 0)
      fail("missing response not injected");
    ahb_wait_for(REG_ERROR, 32'h1, 32'h3, 20);
    ahb_write(REG_ERROR, 32'h1);
    ahb_wait_for(REG_ERROR, 32'h0, 32'h3, 10);
    rob_rows_after_reset();
    rob_mark_at_reset();
    returns_after_test_reset();
  endtask

  // Load rows held in the ROB at a vclk reset must not come back after it. The load ring is filled while
  // rf_ld_ready is low and the reset comes. One-element loads then use every ring row again, spaced so that
  // each row's response comes after the row before it has left, and a row still marked as held in the ROB
  // completes before its bank has answered. Each round starts from a reset, and the second starts the ring
  // two rows further on, which puts the rows that were in the assembly registers at the first reset into
  // the ROB.
  task automatic rob_rows_after_reset();
    ld_mode = 0;
    sd_late_max = -1;
    sd_gap_max = 0;
    for (int round = 0; round < 2; round++) begin
      pulse_vreset(2);
      if (round == 1)
        plan_op(1'b0, addr_t'(main_stream.range(4095)), 32'd1, 2 * LANES);
      wait_drained();
      ld_hold_low = 1_000_000;
      for (int k = 0; k < 2; k++)
        plan_op(1'b0, addr_t'(main_stream.range(4095)), 32'd1, 256);
      fill_load_ring(total_requests);
      pulse_vreset(2);
      for (int row = 0; row < 48; row++)
        plan_op(1'b0, addr_t'(main_stream.range(4095) * 16 + row % 8), 32'd1, 1, 5);
      wait_drained();
    end
  endtask

  // Reads in flight at a one-cycle vclk reset in test mode must not return into the ROB after it. Unit-stride
  // loads on a base of a multiple of 8 put each row into one half, so that every cycle picks a whole row and
  // every ROB position of the rows in flight still owes a response at the reset. One-element loads then use
  // every ring row again as in rob_rows_after_reset, and a return from before the reset completes its row
  // before the bank has answered.
  task automatic returns_after_test_reset();
    longint requests_before;
    longint reset_edge;
    ld_mode = 0;
    for (int round = 0; round < 2; round++) begin
      requests_before = total_requests;
      for (int k = 0; k < 2; k++)
        plan_op(1'b0, addr_t'(main_stream.range(511) * 8), 32'd1, 256);
      while (total_requests < requests_before + 200 + 8 * round)
        @(posedge vclk);

      // The reset edge alone is sampled low, and the first load is accepted at the second edge after it, so
      // that the drain is clocked when the returns of the reads before the reset would arrive. hclk is
      // stopped low while the clock mux switches.
      hold_ops = 1'b1;
      for (int row = 0; row < 48; row++)
        plan_op(1'b0, addr_t'(main_stream.range(4095) * 16 + row % 8), 32'd1, 1, row == 0 ? 0 : 5);
      hclk_run = 1'b0;
      #4;
      @(negedge vclk);
      test_mode = 1'b1;
      vrst_n = 1'b0;
      reset_edge = edge_count + 1;
      @(negedge vclk);
      vrst_n = 1'b1;
      wait (edge_count == reset_edge + 1);
      hold_ops = 1'b0;
      repeat (3) @(negedge vclk);
      test_mode = 1'b0;
      hclk_run = 1'b1;
      wait_drained();
    end
    ahb_expect(REG_ERROR, 32'h0);
  endtask

  // Bank b picks in cycle t with ROB bank (b[2:0] + sched[3:1]) mod 8, and its request is on the port at t+3
  function automatic int sched_at(longint cycle);
    return int'(((cycle - sched_zero_edge) % 16 + 16) % 16);
  endfunction

  function automatic int rob_position(int bank, longint request_edge);
    int sched;
    sched = sched_at(request_edge - 3);
    if (bank / 8 != sched % 2)
      fail($sformatf("bank %0d request at edge %0d does not fit the schedule from the last vclk reset", bank,
                     request_edge));
    return (bank % 8 + sched / 2) % 8;
  endfunction

  // A load return written into the ROB in the cycle of a vclk reset must leave no in-ROB mark. Rows 0 to 33 are
  // allocated with rf_ld_ready low, and a reset of one cycle is placed where the response of row 33, position
  // 1 is written. After the reset, row 33 is used again by a one-element load at position 1, which a stale
  // mark lets complete before its bank has answered.
  task automatic rob_mark_at_reset();
    operation op;
    operation probe;
    longint request;
    longint target;
    int offset;

    // rows 0 to 33 from a reset, held in the ROB
    pulse_vreset(2);
    wait_drained();
    hclk_run = 1'b0;
    ld_hold_low = 1_000_000;
    plan_op(1'b0, addr_t'(main_stream.range(4095)), 32'd1, 256);
    plan_op(1'b0, addr_t'(main_stream.range(4095)), 32'd1, 2 * LANES);
    op = plan[$];
    request = -1;
    for (int k = 0; k < 200 && request < 0; k++) begin
      @(negedge vclk);
      for (int lane = 0; lane < LANES; lane++)
        if (op.request_edge[LANES + lane] == edge_count && rob_position(bank_of(op.address[LANES + lane]),
                                                                       edge_count) == 1)
          request = edge_count;
    end
    if (request < 0) begin
      fail("no request of row 33, position 1 to time the vclk reset");
      return;
    end

    // A synchronised reset lasts two cycles at least, and its second cycle clears the marks again with no
    // return in flight. In test mode the pin is the reset, so vrst_n is sampled low at request+9 alone, the
    // cycle that writes the response into the ROB. Test mode is held until the synchroniser has passed the
    // pulse, and hclk is stopped low while the clock mux switches.
    test_mode = 1'b1;
    repeat (8) @(negedge vclk);
    vrst_n = 1'b0;
    @(negedge vclk);
    vrst_n = 1'b1;
    ld_hold_low = 0;
    repeat (3) @(negedge vclk);
    test_mode = 1'b0;
    hclk_run = 1'b1;

    // rows 0 to 32 again, the last a one-element load whose position sets the offer time of row 33
    plan_op(1'b0, addr_t'(main_stream.range(4095)), 32'd1, 256);
    wait_drained();
    plan_op(1'b0, addr_t'(main_stream.range(4095) * 16 + 1), 32'd1, 1);
    probe = plan[$];
    wait_drained();

    // on an idle unit, the same load accepted 2d cycles later takes position d further on
    offset = 2 * ((1 - rob_position(1, probe.request_edge[0]) + 8) % 8);
    target = probe.accept_edge + offset;
    while (target <= edge_count + 1)
      target += 16;
    hold_ops = 1'b1;
    plan_op(1'b0, addr_t'(main_stream.range(4095) * 16 + 1), 32'd1, 1);
    op = plan[$];
    wait (edge_count == target - 1);
    hold_ops = 1'b0;
    wait_drained();
    if (op.accept_edge != target)
      fail($sformatf("row 33 load accepted at edge %0d, offered for edge %0d", op.accept_edge, target));
    else if (op.request_edge[0] >= 0 && rob_position(1, op.request_edge[0]) != 1)
      fail($sformatf("row 33 load at position %0d, not 1", rob_position(1, op.request_edge[0])));
    ahb_expect(REG_ERROR, 32'h0);
  endtask

  task automatic run_hreset();
    longint start;
    logic [31:0] unused;
    ld_mode = 1;
    ld_low_percent = 20;
    sd_gap_max = 3;
    for (int k = 0; k < 40; k++) begin
      bit store;
      addr_t base;
      int stride;
      int length;
      int gap;
      store = main_stream.range(1);
      base = addr_t'(main_stream.range(4095));
      stride = 1 + 2 * int'(main_stream.range(3));
      length = main_stream.range(256, 16);
      gap = main_stream.range(4);
      plan_op(store, base, stride_value(stride), length, gap);
    end
    ahb_expect(REG_ID, ID_VALUE);
    start = edge_count;
    while (total_requests < 600 && edge_count - start < 5000)
      @(posedge vclk);

    // reset alone, vclk traffic runs on
    @(negedge hclk);
    hrst_n = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;

    // a write in the first cycle after the reset, stalled and then performed
    ahb_transfer(REG_BIST_CTRL, 1'b1, 32'h1, unused, 1'b1);
    ahb_wait_for(REG_STATUS, 32'h18, 32'h18, 3000);
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CONFIG, CONFIG_VALUE);
    wait_drained();
    ahb_expect(REG_STATUS, 32'h19, 32'h1f);
    for (int length = 1; length <= 3; length++) begin
      transfer_cut_by_hreset(1'b0, length);
      transfer_cut_by_hreset(1'b1, length);
    end
    run_test_mode();
  endtask

  // A transfer whose data phase meets the synchronised hclk reset is stalled by ahb_hreadyout. After a reset of
  // one cycle it is performed, and after a longer one it is dropped, so a read returns 0 and a BIST_CTRL write
  // starts no BIST. hrst_n is sampled low at length edges, from the edge before the one that ends the address
  // phase, which gives a synchronised reset of length cycles from that edge on.
  task automatic transfer_cut_by_hreset(bit write, int length);
    logic [31:0] value;
    longint pending_edge;
    longint done_edge;
    @(negedge hclk);
    hrst_n = 1'b0;
    fork
      begin
        @(negedge hclk);
        ahb_transfer(write ? REG_BIST_CTRL : REG_ID, write, 32'h1, value, 1'b1);
      end
      begin
        repeat (length) @(posedge hclk);
        @(negedge hclk);
        hrst_n = 1'b1;
      end
    join

    if (!write) begin
      if (value !== (length == 1 ? ID_VALUE : 32'h0))
        fail($sformatf("ID read cut by an hclk reset of %0d cycles returns 0x%08h", length, value));
      return;
    end
    wait_op_ready(1'b0, 60, pending_edge);
    if (length == 1 && pending_edge < 0)
      fail("no BIST after a BIST_CTRL write cut by an hclk reset of one cycle");
    if (length > 1 && pending_edge >= 0)
      fail($sformatf("a BIST after a BIST_CTRL write cut by an hclk reset of %0d cycles", length));
    if (pending_edge >= 0)
      wait_op_ready(1'b1, 1000, done_edge);
    ahb_wait_for(REG_STATUS, 32'h19, 32'h1f, 5);
  endtask

  // hclk is stopped low and test_mode changes at a falling vclk edge, so the clock mux makes no pulse
  task automatic run_test_mode();
    ld_mode = 0;
    sd_gap_max = 0;
    hclk_run = 1'b0;
    #4;
    @(negedge vclk);
    test_mode = 1'b1;

    // registers with the hclk domain on vclk
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CONFIG, CONFIG_VALUE);
    ahb_expect(REG_STATUS, 32'h19, 32'h1f);

    // hclk running, which the clock mux must keep off the register side
    hclk_run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      ahb_expect(REG_ID, ID_VALUE);
      ahb_expect(REG_CONFIG, CONFIG_VALUE);
      ahb_expect(REG_STATUS, 32'h19, 32'h1f);
    end
    hclk_run = 1'b0;
    #4;

    inject_unexpected = 1;
    ahb_wait_for(REG_ERROR, 32'h2, 32'h3, 20);
    ahb_write(REG_ERROR, 32'h2);
    ahb_wait_for(REG_ERROR, 32'h0, 32'h3, 20);
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_bist_started();
    ahb_wait_for(REG_STATUS, 32'h18, 32'h1e, 1000);
    ahb_expect(REG_BIST_FAIL, 32'h0);

    // hclk reset straight from the pin
    @(negedge vclk);
    hrst_n = 1'b0;
    @(negedge vclk);
    if (ahb_hreadyout !== 1'b0)
      fail("ahb_hreadyout is high one edge after hrst_n fell in test mode");
    repeat (3) @(negedge vclk);
    hrst_n = 1'b1;
    @(negedge vclk);
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout is low one edge after hrst_n rose in test mode");
    ahb_expect(REG_STATUS, 32'h19, 32'h1f);

    // vclk reset straight from the pin
    @(negedge vclk);
    if (rf_op_ready !== 1'b1)
      fail("rf_op_ready is low on an idle unit in test mode");
    vrst_n = 1'b0;
    @(negedge vclk);
    if (rf_op_ready !== 1'b0)
      fail("rf_op_ready is high one edge after vrst_n fell in test mode");
    ahb_wait_for(REG_STATUS, 32'h0, 32'hffff_ffff, 5);
    @(negedge vclk);
    vrst_n = 1'b1;
    @(negedge vclk);
    if (rf_op_ready !== 1'b1)
      fail("rf_op_ready is low one edge after vrst_n rose in test mode");
    ahb_wait_for(REG_STATUS, 32'h1, 32'h1f, 5);
    ahb_expect(REG_ERROR, 32'h0);

    // back to functional clocking
    @(negedge vclk);
    test_mode = 1'b0;
    hclk_run = 1'b1;
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'h1, 32'h1f);
    plan_op(1'b1, addr_t'(3000), 32'd3, 256);
    plan_op(1'b0, addr_t'(3000), 32'd3, 256);
    wait_drained();
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_wait_for(REG_STATUS, 32'h18, 32'h1e, 3000);
    start_near_bist_end();
  endtask

  // A start that reaches vclk in the last cycles of a BIST is ignored like any start while running. Its
  // handshake is still high when the BIST ends, so the start must be taken as a single pulse. Writes made 13
  // to 11 cycles before done arrive in time, since the bus and the synchroniser take about ten cycles, and
  // a write 8 cycles before done already arrives after it.
  task automatic start_near_bist_end();
    longint pending_edge;
    longint done_edge;
    longint again_edge;
    for (int lead = 13; lead >= 11; lead--) begin
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_op_ready(1'b0, 60, pending_edge);
      if (pending_edge < 0) begin
        fail("no BIST after a start on an idle unit");
        return;
      end
      while (edge_count < pending_edge + BIST_CYCLES - lead)
        @(posedge vclk);
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_op_ready(1'b1, 1000, done_edge);
      wait_op_ready(1'b0, 60, again_edge);
      if (again_edge >= 0) begin
        fail($sformatf("a second BIST after a start written %0d cycles before the end of the first", lead));
        wait_op_ready(1'b1, 1000, done_edge);
      end
    end
  endtask

  task automatic run_bank_error();
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CONFIG, CONFIG_VALUE);
    ahb_expect(REG_STATUS, 32'h1, 32'h1f);
    ahb_expect(REG_ERROR, 32'h0);
    ahb_expect(REG_BIST_CTRL, 32'h0);
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_expect(12'h018, 32'h0);
    ahb_expect(12'hffc, 32'h0);
    ahb_write(REG_ID, 32'hffff_ffff);
    ahb_write(REG_CONFIG, 32'h0);
    ahb_write(12'h020, 32'hffff_ffff);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CONFIG, CONFIG_VALUE);
    ahb_expect(12'h020, 32'h0);

    // missing response
    plan_op(1'b1, addr_t'(64), 32'd1, 128);
    plan_op(1'b0, addr_t'(64), 32'd1, 128);
    inject_missing = 1;
    wait_drained();
    ahb_wait_for(REG_ERROR, 32'h1, 32'h3, 20);
    ahb_write(REG_ERROR, 32'h2);
    cycles(30);
    ahb_expect(REG_ERROR, 32'h1, 32'h3);
    ahb_write(REG_ERROR, 32'h1);
    ahb_wait_for(REG_ERROR, 32'h0, 32'h3, 10);

    // unexpected response on an idle unit
    inject_unexpected = 1;
    cycles(20);
    if (unexpected_edge < 0)
      fail("unexpected response not injected");
    ahb_wait_for(REG_ERROR, 32'h2, 32'h3, 20);

    // both, then clear one at a time
    plan_op(1'b0, addr_t'(1000), 32'd3, 256);
    inject_missing = 3;
    wait_drained();
    inject_unexpected = 1;
    cycles(20);
    ahb_wait_for(REG_ERROR, 32'h3, 32'h3, 20);
    ahb_write(REG_ERROR, 32'h1);
    ahb_wait_for(REG_ERROR, 32'h2, 32'h3, 10);
    cycles(30);
    ahb_expect(REG_ERROR, 32'h2, 32'h3);
    ahb_write(REG_ERROR, 32'h2);
    ahb_wait_for(REG_ERROR, 32'h0, 32'h3, 10);

    // a clear written again while the first is still crossing, with the error repeated in between
    for (int delay = 0; delay < 8; delay++)
      repeat_error_clear(1, delay);
    for (int k = 0; k < 3; k++)
      plan_op(1'b0, addr_t'(7 + 16 * k), stride_value(0), 256);
    for (int delay = 0; delay < 8; delay += 2)
      repeat_error_clear(0, delay);
    wait_drained();

    // traffic after the errors still works
    plan_op(1'b1, addr_t'(5000), 32'd5, 256);
    plan_op(1'b0, addr_t'(5000), 32'd5, 256);
    wait_drained();
    ahb_expect(REG_ERROR, 32'h0);
  endtask

  task automatic inject_error(int bit_index);
    if (bit_index == 0)
      inject_missing = 1;
    else
      inject_unexpected = 1;
  endtask

  // Bit 0 needs reads in flight, bit 1 an idle bank
  task automatic repeat_error_clear(int bit_index, int delay);
    logic [31:0] bit_mask;
    bit_mask = 32'(1) << bit_index;
    inject_error(bit_index);
    ahb_wait_for(REG_ERROR, bit_mask, bit_mask, 20);
    ahb_write(REG_ERROR, bit_mask);
    inject_error(bit_index);
    repeat (delay) @(negedge bus_clk);
    ahb_write(REG_ERROR, bit_mask);
    if (inject_missing != 0 || inject_unexpected != 0)
      fail("repeated bank error not injected");
    ahb_wait_for(REG_ERROR, 32'h0, bit_mask, 20);
    cycles(30);
    ahb_expect(REG_ERROR, 32'h0, bit_mask);

    // the next error sets the bit again
    inject_error(bit_index);
    ahb_wait_for(REG_ERROR, bit_mask, bit_mask, 20);
    ahb_write(REG_ERROR, bit_mask);
    ahb_wait_for(REG_ERROR, 32'h0, bit_mask, 10);
  endtask

  // A single-bank stream runs into the credit stall at once, since the AG emits one element a cycle
  // and the bank takes one in two.
  task automatic run_single_bank();
    int one_bank[6] = '{0, 16, -16, 'h100, 'h7fff_fff0, 'h8000_0000};
    int two_banks[4] = '{8, -8, 24, 'h7fff_fff8};
    int short_lengths[4] = '{9, 1, 17, 9};
    int few_banks[4] = '{4, -4, 12, 2};
    int all_strides[14] = '{0, 16, -16, 'h100, 'h7fff_fff0, 'h8000_0000, 8, -8, 24, 'h7fff_fff8, 4, 12, 1, 3};
    addr_t base;
    operation op;
    longint span;

    // bank rate of every bank on an idle unit
    for (int bank = 0; bank < 16; bank++) begin
      base = addr_t'(main_stream.range(511) * 16 + bank);
      plan_op(bank[0], base, stride_value(one_bank[bank % 6]), 256, 4, 1'b1);
      op = plan[$];
      wait_drained();
      span = op.last_request_edge - op.first_request_edge;
      if (span != 2 * 255)
        fail($sformatf("%s takes %0d cycles from first to last request, the bank rate gives %0d", op.describe(),
                       span, 2 * 255));
    end

    // one bank and two banks, stores read back, rf_ld_ready high
    for (int bank = 0; bank < 16; bank++) begin
      base = addr_t'(main_stream.range(511) * 16 + bank);
      plan_op(1'b1, base, stride_value(one_bank[bank % 6]), 256);
      plan_op(1'b0, base, stride_value(one_bank[bank % 6]), 256);
      plan_op(1'b0, base + 39'd16, stride_value(one_bank[(bank + 1) % 6]), 256);
      plan_op(1'b1, base + 39'd32, stride_value(one_bank[(bank + 2) % 6]), 200);
    end
    for (int bank = 0; bank < 8; bank++) begin
      base = addr_t'(main_stream.range(511) * 16 + bank);
      plan_op(1'b1, base, stride_value(two_banks[bank % 4]), 256);
      plan_op(1'b0, base, stride_value(two_banks[bank % 4]), 256);
    end
    wait_drained();

    // short operations back to back in one bank, so that the credit stall falls on operation boundaries
    for (int bank = 0; bank < 16; bank++) begin
      for (int k = 0; k < 14; k++)
        plan_op(k % 5 == 4, addr_t'(main_stream.range(511) * 16 + bank), stride_value(one_bank[k % 6]),
                short_lengths[k % 4]);
      wait_drained();
    end

    foreach (few_banks[k]) begin
      base = addr_t'(main_stream.range(8191));
      plan_op(1'b0, base, stride_value(few_banks[k]), 256);
      plan_op(1'b1, base, stride_value(few_banks[k]), 256);
    end
    wait_drained();

    // rf_ld_ready held low behind a single-bank stream, then released
    ld_hold_low = 700;
    for (int k = 0; k < 4; k++)
      plan_op(1'b0, addr_t'(main_stream.range(1023) * 16 + 5), stride_value(16), 256);
    plan_op(1'b1, addr_t'(21), stride_value(16), 256);
    plan_op(1'b0, addr_t'(21), stride_value(16), 256);
    plan_op(1'b1, addr_t'(37), stride_value(0), 256);
    plan_op(1'b0, addr_t'(37), stride_value(0), 64);
    wait_drained();

    // random stalls on both VRF links in a small region
    ld_mode = 2;
    sd_late_max = 30;
    sd_gap_max = 4;
    for (int k = 0; k < 24; k++) begin
      bit store;
      int stride;
      int length;
      int gap;
      store = main_stream.range(1);
      base = addr_t'(main_stream.range(255));
      stride = all_strides[main_stream.range(13)];
      length = 256;
      if (main_stream.range(1) != 0)
        length = main_stream.range(255, 1);
      gap = main_stream.range(2);
      plan_op(store, base, stride_value(stride), length, gap);
    end
    wait_drained();

    // ONE LANE AGAINST AN EMPTY CREDIT
    // A one-bank load uses up the credits of bank b. A stride of 2 then puts lane l of every beat into bank b
    // and the other lanes into the seven other banks of its parity, which have room, so only lane l's credit
    // may hold the beats.
    ld_mode = 0;
    sd_late_max = -1;
    sd_gap_max = 0;
    for (int bank = 0; bank < 16; bank++) begin
      plan_op(1'b0, addr_t'(main_stream.range(511) * 16 + bank), stride_value(16), 88);
      for (int lane = 0; lane < 8; lane++)
        plan_op(1'b0, addr_t'(main_stream.range(511) * 16 + ((bank - 2 * lane) & 15)), stride_value(2), 32);
    end
    wait_drained();

    // bank rate again, each bank with the other kind of operation
    for (int bank = 0; bank < 16; bank++) begin
      base = addr_t'(main_stream.range(511) * 16 + bank);
      plan_op(!bank[0], base, stride_value(one_bank[bank % 6]), 256, 4, 1'b1);
      op = plan[$];
      wait_drained();
      span = op.last_request_edge - op.first_request_edge;
      if (span != 2 * 255)
        fail($sformatf("%s takes %0d cycles from first to last request, the bank rate gives %0d", op.describe(),
                       span, 2 * 255));
    end

    // CREDITS OF AN IDLE UNIT
    // A one-bank load of 64 elements is emitted one element a cycle, because at most 34 of the 39 usable
    // entries of its bank are taken when its last element goes out. A one-element load in another bank
    // then follows at once.
    for (int bank = 0; bank < 16; bank++) begin
      operation next;
      plan_op(1'b0, addr_t'(main_stream.range(511) * 16 + bank), stride_value(16), 64, 4, 1'b1);
      op = plan[$];
      plan_op(1'b0, addr_t'(main_stream.range(511) * 16 + (bank ^ 8)), 32'd1, 1);
      next = plan[$];
      wait_drained();
      if (next.first_request_edge - op.accept_edge > 64 + 9)
        fail($sformatf("%s requested %0d cycles after the accept of %s, at most 64 + 9 with no credit stall",
                       next.describe(), next.first_request_edge - op.accept_edge, op.describe()));
    end
  endtask

  // The BIST is started while a load waits on rf_ld_ready, and an operation offered from then on must wait for its end
  task automatic run_bist();
    logic [31:0] status;
    longint pending_edge;
    longint running_edge;
    longint done_edge;
    longint accept_edge;
    int reads;
    int fault_ns;
    int fault_step_ns;
    int fault_steps;
    logic [31:0] fault_expected;
    int coupling_ns;

    plan_op(1'b1, addr_t'(200), 32'd1, 256);
    plan_op(1'b0, addr_t'(200), 32'd1, 256);
    while (scoreboard.open_ops.size() != 1 || scoreboard.open_ops[0].store)
      @(posedge vclk);
    @(negedge vclk);
    ld_hold_low = 20;
    hold_ops = 1'b1;
    plan_op(1'b0, addr_t'(230), 32'd1, 32);
    ahb_write(REG_BIST_CTRL, 32'h1);

    pending_edge = -1;
    running_edge = -1;
    done_edge = -1;
    reads = 0;
    while (done_edge < 0 && reads < 3000) begin
      ahb_read(REG_STATUS, status);
      reads++;
      if (status[1] && pending_edge < 0) begin
        pending_edge = edge_count;
        hold_ops = 1'b0;
      end
      if (status[2] && running_edge < 0) begin
        running_edge = edge_count;
        count_bist_requests = 1'b1;
        if (pending_edge < 0)
          fail("BIST running without pending seen first");
      end
      if (status[3]) begin
        done_edge = edge_count;
        count_bist_requests = 1'b0;
        if (!status[4])
          fail("BIST done without pass");
      end
      if (accepted_ops > 2 && running_edge < 0)
        fail("operation accepted before the BIST ran");
    end
    if (pending_edge < 0 || running_edge < 0 || done_edge < 0)
      fail($sformatf("BIST states seen at edges pending %0d running %0d done %0d", pending_edge, running_edge,
                     done_edge));
    accept_edge = accept_edge_of.exists(2) ? accept_edge_of[2] : -1;
    $display("BIST pending seen at edge %0d, running at %0d, done at %0d, next accept at %0d", pending_edge,
             running_edge, done_edge, accept_edge);
    // Done reaches STATUS through a synchroniser and a read, well under 40 vclk cycles, so an earlier accept
    // means rf_op_ready rose while the BIST was still running.
    if (accept_edge < 0 || accept_edge <= running_edge || accept_edge > done_edge || accept_edge < done_edge - 40)
      fail($sformatf("offered operation accepted at edge %0d, BIST running at %0d and done at %0d", accept_edge,
                     running_edge, done_edge));
    if (bist_window_requests != 0)
      fail($sformatf("%0d bank requests while the BIST ran", bist_window_requests));
    ahb_expect(REG_BIST_FAIL, 32'h0);
    wait_drained();
    ahb_expect(REG_STATUS, 32'h19, 32'h1f);

    // A start against a dense stream of short operations, each of which must be refused or completed
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 300; k++) begin
        bit store;
        addr_t base;
        int stride;
        int length;
        store = main_stream.range(1);
        base = addr_t'(main_stream.range(1023));
        stride = main_stream.range(3, 1);
        length = main_stream.range(8, 1);
        plan_op(store, base, stride_value(stride), length);
      end
      cycles(30 + main_stream.range(40));
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_bist_started();
      ahb_wait_for(REG_STATUS, 32'h18, 32'h1e, 3000);
      wait_drained();
      ahb_expect(REG_BIST_FAIL, 32'h0);
    end

    // a second start as soon as the first shows done
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_wait_for(REG_STATUS, 32'h18, 32'h1e, 3000);
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_bist_started();
    ahb_wait_for(REG_STATUS, 32'h18, 32'h1e, 3000);

    // starts written while pending and while running are ignored
    plan_op(1'b0, addr_t'(400), 32'd1, 64);
    while (scoreboard.open_ops.size() == 0)
      @(posedge vclk);
    @(negedge vclk);
    ld_hold_low = 200;
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_wait_for(REG_STATUS, 32'h2, 32'h6, 20);
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_wait_for(REG_STATUS, 32'h4, 32'h6, 3000);
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_wait_for(REG_STATUS, 32'h18, 32'h1e, 3000);
    for (int k = 0; k < 400; k++)
      ahb_expect(REG_STATUS, 32'h18, 32'h1e);
    wait_drained();
    bist_start_after_dropped();
    bist_start_behind_store();

    // FAULTY RAMS
    // With +ram_fault_ns=N the RAM models each read one bit wrong from N ns on, so a BIST after that time
    // must flag all 24 RAMs. With +ram_fault_at as well, RAM i (bit i of BIST_FAIL) is faulty in step j of
    // +ram_fault_step_ns if bit j of i + 1 is set, so that five BISTs give every bit its own pattern.
    // N must lie past every other check of this run.
    if ($value$plusargs("ram_fault_ns=%d", fault_ns)) begin
      fault_steps = 1;
      fault_step_ns = 0;
      if ($test$plusargs("ram_fault_at=")) begin
        fault_steps = 5;
        if (!$value$plusargs("ram_fault_step_ns=%d", fault_step_ns))
          fail("+ram_fault_at given without +ram_fault_step_ns");
      end
      if ($realtime >= fault_ns) begin
        fail($sformatf("run reached %0.3f ns, past the RAM fault time %0d ns", $realtime, fault_ns));
      end else begin
        $display("checks ended at %0.3f ns, RAM fault at %0d ns", $realtime, fault_ns);
        for (int step = 0; step < fault_steps; step++) begin
          fault_expected = 32'h00ff_ffff;
          if (fault_steps > 1)
            for (int ram = 0; ram < 24; ram++)
              fault_expected[ram] = ((ram + 1) >> step) & 1;
          while ($realtime <= fault_ns + step * fault_step_ns)
            @(posedge vclk);
          cycles(4);
          ahb_write(REG_BIST_CTRL, 32'h1);
          wait_bist_started();
          ahb_wait_for(REG_STATUS, 32'h08, 32'h0e, 3000);
          if (fault_steps > 1) begin
            $display("RAM fault step %0d: BIST done seen at %0.3f ns, BIST_FAIL expected 0x%08h", step, $realtime,
                     fault_expected);
            if ($realtime >= fault_ns + (step + 1) * fault_step_ns)
              fail($sformatf("BIST of fault step %0d done past the step's end", step));
          end
          ahb_expect(REG_STATUS, 32'h09, 32'h1f);
          ahb_expect(REG_BIST_FAIL, fault_expected);
        end
      end
    end else begin
      $display("no +ram_fault_ns, BIST with faulty RAMs left out");
    end

    // COUPLING FAULT
    // With +ram_coupling_ns=N, from N ns on a write of 0 to row 1 clears bit 0 of row 0 in the queue RAMs, and a
    // write of 1 sets it in the ROB RAMs. Only the descending r1,w0 and r0,w1 elements of March C- read row 0
    // after such a write, so BIST_FAIL reads 0x00ffffff only if both run down.
    if ($value$plusargs("ram_coupling_ns=%d", coupling_ns)) begin
      if ($test$plusargs("ram_fault_ns=") && !$test$plusargs("ram_fault_at="))
        fail("+ram_coupling_ns needs +ram_fault_at, or the stuck bit of row 0 stays on");
      else if ($realtime >= coupling_ns || coupling_ns < fault_ns + fault_steps * fault_step_ns)
        fail($sformatf("RAM coupling fault at %0d ns, before the run's last check or the end of the stuck bit",
                       coupling_ns));
      while ($realtime <= coupling_ns)
        @(posedge vclk);
      cycles(4);
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_bist_started();
      ahb_wait_for(REG_STATUS, 32'h08, 32'h0e, 3000);
      $display("RAM coupling fault: BIST done seen at %0.3f ns, BIST_FAIL expected 0x00ffffff", $realtime);
      ahb_expect(REG_STATUS, 32'h09, 32'h1f);
      ahb_expect(REG_BIST_FAIL, 32'h00ff_ffff);
    end
  endtask

  // rf_op_ready of an idle unit is low from the cycle a BIST start becomes pending to the cycle of done
  task automatic wait_op_ready(bit level, int limit, output longint at_edge);
    at_edge = -1;
    for (int k = 0; k < limit; k++) begin
      @(negedge vclk);
      if (rf_op_ready === level) begin
        at_edge = edge_count;
        return;
      end
    end
  endtask

  // A start written while the vclk side is in reset is dropped there. A second start written as soon as the
  // reset has ended finds the first one's handshake still busy, and must wait for it rather than be lost.
  // Whether the first was dropped or not, exactly one BIST follows.
  task automatic bist_start_after_dropped();
    longint pending_edge;
    longint done_edge;
    for (int round = 0; round < 3; round++) begin
      @(negedge vclk);
      vrst_n = 1'b0;
      repeat (4 + round) @(negedge vclk);
      ahb_write(REG_BIST_CTRL, 32'h1);
      repeat (2) @(negedge vclk);
      vrst_n = 1'b1;
      repeat (2) @(posedge vclk);
      ahb_write(REG_BIST_CTRL, 32'h1);
      wait_op_ready(1'b0, 60, pending_edge);
      if (pending_edge < 0) begin
        fail($sformatf("no BIST after a start written at the end of a vclk reset, round %0d", round));
        continue;
      end
      wait_op_ready(1'b1, 1000, done_edge);
      if (done_edge < 0)
        fail($sformatf("the BIST of round %0d never ended", round));
      else
        bist_idle_span = done_edge - pending_edge;
      if (done_edge >= 0 && bist_idle_span != BIST_CYCLES)
        fail($sformatf("the BIST of round %0d took %0d cycles on an idle unit, not %0d", round, bist_idle_span,
                       BIST_CYCLES));
      wait_op_ready(1'b0, 60, pending_edge);
      if (pending_edge >= 0)
        fail($sformatf("a second BIST after the two starts of round %0d", round));
      ahb_wait_for(REG_STATUS, 32'h19, 32'h1f, 3);
    end
  endtask

  // A store behind a load completes while the load's last beat waits on rf_ld, and its done then waits for
  // that beat. A BIST start made pending in between may take the unit only once rf_st_done has been given,
  // so rf_op_ready comes back no earlier than the idle-unit span after it.
  task automatic bist_start_behind_store();
    operation op;
    longint pending_edge;
    longint ready_edge;
    longint done_before;
    if (bist_idle_span < 0) begin
      fail("no BIST span of an idle unit to compare with");
      return;
    end
    ld_hold_low = 1_000_000;
    plan_op(1'b0, addr_t'(main_stream.range(4095)), 32'd1, LANES);
    plan_op(1'b1, addr_t'(main_stream.range(4095)), 32'd1, LANES);
    op = plan[$];
    while (op.open_total != 0)
      @(posedge vclk);
    cycles(BANK_LATENCY + 6);
    done_before = last_store_done;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_op_ready(1'b0, 60, pending_edge);
    if (pending_edge < 0 || rf_ld_valid !== 1'b1 || last_store_done != done_before) begin
      fail("no BIST pending while a load beat and a store done wait on rf_ld");
      return;
    end

    ld_hold_low = 0;
    wait_op_ready(1'b1, 1000, ready_edge);
    if (last_store_done == done_before)
      fail("no store done before the end of the BIST");
    else if (ready_edge < 0 || ready_edge < last_store_done + bist_idle_span)
      fail($sformatf("rf_op_ready back at edge %0d after a store done at edge %0d, a BIST on an idle unit takes %0d",
                     ready_edge, last_store_done, bist_idle_span));
    $display("BIST behind a store: done at edge %0d, rf_op_ready back at %0d, idle span %0d", last_store_done,
             ready_edge, bist_idle_span);
    ahb_wait_for(REG_STATUS, 32'h19, 32'h1f, 3);
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    main_stream = new(seed, 1);
    driver_stream = new(seed, 2);
    scoreboard = new(seed);
    bank_memory = new(seed);

    // both resets from time zero
    vrst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (12) @(posedge vclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge vclk);
    vrst_n = 1'b1;
    repeat (20) @(posedge vclk);

    case (test_name)
      "workload": run_workload();
      "odd_stride": run_odd_stride();
      "latency": run_latency();
      "quarter": run_quarter();
      "idle": run_idle();
      "irregular": run_irregular();
      "backpressure": run_backpressure();
      "vreset": run_vreset();
      "hreset": run_hreset();
      "bank_error": run_bank_error();
      "bist": run_bist();
      "single_bank": run_single_bank();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (stream_owner.size() != 0)
      fail($sformatf("%0d store data beats never taken", stream_owner.size()));
    $display("operations %0d, bank requests %0d, vclk cycles %0d", accepted_ops, total_requests, edge_count);
    finish_run();
  end

  // RUN TIME LIMIT
  initial begin
    #200000;
    abort("run time limit");
  end

endmodule
