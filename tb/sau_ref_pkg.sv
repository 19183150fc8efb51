// Reference model of the strided access unit for the testbench scoreboard.
`ifndef SAU_REF_PKG_SV
`define SAU_REF_PKG_SV

package sau_ref_pkg;

  typedef logic [38:0] addr_t;
  typedef logic [63:0] word_t;
  typedef logic [511:0] beat_t;

  localparam int NUM_BANKS = 16;
  localparam int LANES = 8;
  localparam int BANK_LATENCY = 8;

  // ELEMENT ADDRESSES

  function automatic addr_t element_address(addr_t base, logic [31:0] stride, int index);
    addr_t step;
    addr_t count;
    step = {{7{stride[31]}}, stride};
    count = addr_t'(index);
    return base + step * count;
  endfunction

  function automatic int bank_of(addr_t address);
    return int'(address[3:0]);
  endfunction

  function automatic int beat_count(int length);
    return (length + LANES - 1) / LANES;
  endfunction

  function automatic logic [7:0] beat_mask(int length, int beat);
    int lanes;
    lanes = length - beat * LANES;
    if (lanes >= LANES)
      return 8'hff;
    return 8'((1 << lanes) - 1);
  endfunction

  // SplitMix64 output step
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Memory contents before any store, a hash of the address and the run seed
  function automatic word_t initial_word(int unsigned seed, addr_t address);
    logic [63:0] z;
    z = {25'd0, address} ^ {seed, 32'h7f4a_7c15};
    return mix(z + 64'h9e37_79b9_7f4a_7c15);
  endfunction

  // STIMULUS GENERATOR

  // The stimulus comes from this SplitMix64 generator and not from $urandom, whose sequence differs between
  // simulators. Each process that draws keeps a stream of its own.
  class random_stream;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = mix({seed, stream});
    endfunction

    function logic [63:0] next();
      state = state + 64'h9e37_79b9_7f4a_7c15;
      return mix(state);
    endfunction

    function int unsigned word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Bounds in either order, as in $urandom_range. The remainder of a 64-bit draw is taken, whose bias
    // stays under 2^-32 for any range.
    function int unsigned range(int unsigned high, int unsigned low = 0);
      int unsigned bottom;
      logic [63:0] span;
      bottom = (low < high) ? low : high;
      span = 64'((low < high) ? high - low : low - high) + 64'd1;
      return bottom + 32'(next() % span);
    endfunction
  endclass

  // SEQUENTIAL MEMORY

  class memory_model;
    word_t words[addr_t];
    int unsigned seed;

    function new(int unsigned seed);
      this.seed = seed;
    endfunction

    function word_t read(addr_t address);
      if (words.exists(address))
        return words[address];
      return initial_word(seed, address);
    endfunction

    function void write(addr_t address, word_t data);
      words[address] = data;
    endfunction

    function void copy_from(memory_model other);
      words = other.words;
    endfunction
  endclass

  // OPERATION RECORD

  class operation;
    int number;
    bit store;
    addr_t base;
    logic [31:0] stride;
    int length;
    addr_t address[];
    word_t data[];
    longint request_edge[];
    int open_at[addr_t][$];                 // element indices still owing a bank request
    int open_in_bank[NUM_BANKS];
    int open_total;
    word_t written[addr_t];                 // last data written to each address by this store
    int beats_done;
    int data_beats;                         // store data beats taken by the unit
    longint accept_edge;
    longint first_request_edge;
    longint last_request_edge;
    longint last_beat_edge;

    function new(int number, bit store, addr_t base, logic [31:0] stride, int length);
      this.number = number;
      this.store = store;
      this.base = base;
      this.stride = stride;
      this.length = length;
      address = new[length];
      data = new[length];
      request_edge = new[length];
      foreach (open_in_bank[b])
        open_in_bank[b] = 0;
      for (int i = 0; i < length; i++) begin
        address[i] = element_address(base, stride, i);
        data[i] = '0;
        request_edge[i] = -1;
        open_at[address[i]].push_back(i);
        open_in_bank[bank_of(address[i])]++;
      end
      open_total = length;
      beats_done = 0;
      data_beats = 0;
      accept_edge = -1;
      first_request_edge = -1;
      last_request_edge = -1;
      last_beat_edge = -1;
    endfunction

    function int beats();
      return beat_count(length);
    endfunction

    function beat_t store_beat(int beat, beat_t filler);
      beat_t value;
      value = filler;
      for (int lane = 0; lane < LANES; lane++)
        if (beat * LANES + lane < length)
          value[64*lane +: 64] = data[beat * LANES + lane];
      return value;
    endfunction

    function string describe();
      return $sformatf("op %0d (%s base 0x%010h stride %0d length %0d)", number, store ? "store" : "load",
                       base, $signed(stride), length);
    endfunction
  endclass

  // SCOREBOARD CORE

  // Operations stay open from accept until their completion event (last load beat or store done).
  // Completion events must come in operation order, so the head of open_ops is always the next to complete.
  class reference;
    memory_model memory;                    // state after every completed operation, in operation order
    operation open_ops[$];
    longint requests;
    longint completed;
    operation last_op;                      // element of the last request taken
    int last_index;

    function new(int unsigned seed);
      memory = new(seed);
      requests = 0;
      completed = 0;
    endfunction

    function void accept(operation op);
      open_ops.push_back(op);
    endfunction

    // A read goes to the oldest open load owing that address, a write to the oldest open store.
    // Any legal order gives the same data under this choice, and an illegal one is still caught
    // by the ordering check on some request of the pair.
    function string bank_request(int bank, bit write, addr_t address, word_t wdata, longint at_edge);
      int position;
      int element;
      int candidates[$];
      operation op;
      if (bank_of(address) != bank)
        return $sformatf("bank %0d request for address 0x%010h of bank %0d", bank, address, bank_of(address));
      position = -1;
      foreach (open_ops[p])
        if (position < 0 && open_ops[p].store == write && open_ops[p].open_at.exists(address))
          position = p;
      if (position < 0)
        return $sformatf("bank %0d %s of row 0x%09h matches no open element", bank, write ? "write" : "read",
                         address[38:4]);
      op = open_ops[position];
      element = -1;
      candidates = op.open_at[address];
      foreach (candidates[k])
        if (element < 0 && (!write || op.data[candidates[k]] == wdata))
          element = k;
      if (element < 0)
        return $sformatf("bank %0d write of row 0x%09h data 0x%016h matches no element data of %s", bank,
                         address[38:4], wdata, op.describe());
      for (int p = 0; p < position; p++)
        if (open_ops[p].open_in_bank[bank] != 0 && (open_ops[p].store || op.store))
          return $sformatf("bank %0d request of %s passes an open request of older %s", bank, op.describe(),
                           open_ops[p].describe());
      begin
        int index;
        index = op.open_at[address][element];
        op.open_at[address].delete(element);
        if (op.open_at[address].size() == 0)
          op.open_at.delete(address);
        op.request_edge[index] = at_edge;
        last_op = op;
        last_index = index;
      end
      op.open_in_bank[bank]--;
      op.open_total--;
      if (op.first_request_edge < 0)
        op.first_request_edge = at_edge;
      op.last_request_edge = at_edge;
      if (write)
        op.written[address] = wdata;
      requests++;
      return "";
    endfunction

    // A load sees the youngest older open store that wrote the address, else the memory
    function word_t expected_word(int position, addr_t address);
      for (int p = position - 1; p >= 0; p--)
        if (open_ops[p].store && open_ops[p].written.exists(address))
          return open_ops[p].written[address];
      return memory.read(address);
    endfunction

    function int current_load();
      foreach (open_ops[p])
        if (!open_ops[p].store)
          return p;
      return -1;
    endfunction

    // The beat is taken even when it is wrong, so that one fault gives one report
    function string load_beat(longint at_edge, beat_t data, logic [7:0] mask, logic last);
      int position;
      operation op;
      int beat;
      logic [7:0] want_mask;
      logic want_last;
      string problem;
      position = current_load();
      if (position < 0)
        return "load beat with no open load";
      op = open_ops[position];
      beat = op.beats_done;
      want_mask = beat_mask(op.length, beat);
      want_last = (beat == op.beats() - 1);
      problem = "";
      if (mask !== want_mask || last !== want_last)
        problem = $sformatf("beat %0d of %s has mask %02h last %0b, expected %02h %0b", beat, op.describe(), mask,
                            last, want_mask, want_last);
      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        word_t want;
        index = beat * LANES + lane;
        if (problem == "" && index < op.length) begin
          want = expected_word(position, op.address[index]);
          if (op.request_edge[index] < 0 || op.request_edge[index] + BANK_LATENCY >= at_edge)
            problem = $sformatf("beat %0d lane %0d of %s leaves before its bank response", beat, lane,
                                op.describe());
          else if (data[64*lane +: 64] !== want)
            problem = $sformatf("beat %0d lane %0d of %s (address 0x%010h) is 0x%016h, expected 0x%016h", beat,
                                lane, op.describe(), op.address[index], data[64*lane +: 64], want);
        end
      end
      op.beats_done++;
      op.last_beat_edge = at_edge;
      if (want_last) begin
        if (position != 0 && problem == "")
          problem = $sformatf("last beat of %s before completion of older %s", op.describe(),
                              open_ops[0].describe());
        open_ops.delete(position);
        completed++;
      end
      return problem;
    endfunction

    function string store_done(longint at_edge);
      operation op;
      if (open_ops.size() == 0)
        return "store done with no open operation";
      op = open_ops[0];
      if (!op.store)
        return $sformatf("store done while the oldest open operation is %s", op.describe());
      if (op.open_total != 0)
        return $sformatf("store done for %s with %0d elements not requested", op.describe(), op.open_total);
      if (op.last_request_edge >= at_edge)
        return $sformatf("store done for %s in the cycle of its last request", op.describe());
      foreach (op.written[address])
        memory.write(address, op.written[address]);
      void'(open_ops.pop_front());
      completed++;
      return "";
    endfunction

    // After a vclk reset the open operations are dropped and the banks' contents become the reference
    function void flush(memory_model banks);
      open_ops.delete();
      memory.copy_from(banks);
    endfunction
  endclass

endpackage

`endif
