const
  NUM_OPS: 3;
  LANES: 2;
  NUM_BANKS: 2;
  ROB_BANKS: 2;
  WINDOW: 2;
  CREDITS: 3;                   -- window and a one-entry queue RAM
  LOAD_ROWS: 3;
  STORE_ROWS: 2;
  NO_ROW: 5;
  DEPTH: 5;                     -- pick at t, return write at t+5 (bank latency 1)
  SD_BUFFER: 2;
  OPQ_DEPTH: 2;

  ASM_ROWS: 2;                  -- row assembly registers
  BYPASS_NEXT: true;            -- bypass window counted from the head after this edge
  STAGING_END: true;            -- staging is busy only if it still holds data after this cycle
  FORWARD_CLEARS: true;         -- a forwarded store-data read empties its staging register
  LAST_BEAT_WAITS: true;        -- last load beat waits for the head of the operation-order FIFO

type
  op_t: 0..NUM_OPS-1;
  op_count_t: 0..NUM_OPS;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  bank_t: 0..NUM_BANKS-1;
  pos_t: 0..ROB_BANKS-1;
  win_t: 0..WINDOW-1;
  win_count_t: 0..WINDOW;
  credit_t: 0..CREDITS;
  lrow_t: 0..LOAD_ROWS-1;
  lrow_count_t: 0..LOAD_ROWS;
  srow_t: 0..STORE_ROWS-1;
  srow_count_t: 0..STORE_ROWS;
  row_t: 0..LOAD_ROWS+STORE_ROWS-1;   -- load ring rows first, then store ring rows
  asm_t: 0..ASM_ROWS-1;
  stage_t: 1..DEPTH;
  sched_t: 0..3;
  value_t: 0..NUM_OPS*LANES-1;        -- element identity, op * LANES + lane
  kind_t: 0..8;                       -- 0 no operation offered

  operation_t: record
    store: boolean;
    bank: array[lane_t] of bank_t;
    set: boolean;                     -- set-up cycle done
    done: boolean;
  end;

  entry_t: record
    valid: boolean;
    op: op_t;
    lane: lane_t;
    pos: pos_t;
    row: row_t;
    store: boolean;
    op_start: boolean;
  end;

  slice_t: record
    window: array[win_t] of entry_t;
    count: win_count_t;
    ram: entry_t;
    ram_read: entry_t;
    steer: entry_t;
    credit: credit_t;
  end;

  rob_row_t: record
    valid: boolean;
    op: op_t;
    map: array[lane_t] of pos_t;
    present: array[pos_t] of boolean;   -- load: in the ROB, store: written
    read: array[pos_t] of boolean;      -- store slot read for its bank request
    data: array[pos_t] of value_t;
  end;

  assembly_t: record
    valid: array[pos_t] of boolean;
    data: array[pos_t] of value_t;
  end;

  staging_t: record
    valid: boolean;
    row: row_t;
    data: value_t;
  end;

  drain_read_t: record
    valid: boolean;
    row: lrow_t;
    data: value_t;
  end;

  output_t: record
    valid: boolean;
    op: op_t;
    data: array[lane_t] of value_t;
  end;

var
  sched: sched_t;
  ops: array[op_t] of operation_t;
  accepted: op_count_t;
  emit_next: op_count_t;
  retire_next: op_count_t;
  emit_lane: lane_t;
  emit_row: row_t;
  sd_owed: 0..NUM_OPS;
  sd_count: 0..SD_BUFFER;

  slices: array[bank_t] of slice_t;
  stages: array[stage_t] of entry_t;

  rob: array[row_t] of rob_row_t;
  load_head: lrow_t;
  load_tail: lrow_t;
  load_used: lrow_count_t;
  store_head: srow_t;
  store_tail: srow_t;
  store_used: srow_count_t;
  assembly: array[asm_t] of assembly_t;   -- entry d holds load row load_head + d
  drain_reads: array[pos_t] of drain_read_t;
  staging: array[pos_t] of staging_t;
  output: output_t;

-- FUNCTIONS

function identity(op: op_t; lane: lane_t): value_t;
begin
  return op * LANES + lane;
end;

function distance(row: lrow_t; head: lrow_t): lrow_t;
begin
  return (row + LOAD_ROWS - head) % LOAD_ROWS;
end;

function eligible(b: bank_t; i: win_t): boolean;
var in_oldest: boolean;
var older_store: boolean;
begin
  in_oldest := true;
  older_store := false;
  for m: win_t do
    if m <= i then
      if m > 0 & slices[b].window[m].op_start then in_oldest := false; endif;
      if m < i & slices[b].window[m].store then older_store := true; endif;
    endif;
  endfor;
  return in_oldest | (!slices[b].window[i].store & !older_store);
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_assembly(var a: assembly_t);
begin
  undefine a;
  for s: pos_t do a.valid[s] := false; endfor;
end;

procedure append(b: bank_t; e: entry_t);
begin
  if slices[b].count = WINDOW then error "window overflow"; endif;
  slices[b].window[slices[b].count] := e;
  slices[b].count := slices[b].count + 1;
end;

procedure free_row(r: row_t);
begin
  undefine rob[r];
  rob[r].valid := false;
end;

-- ONE CYCLE

ruleset kind: kind_t; sd_valid: boolean; ld_ready: boolean do
  rule "clock"
    (kind = 0 | (accepted < NUM_OPS & accepted - emit_next < OPQ_DEPTH)) &
    (!sd_valid | sd_owed > 0) &
    (ld_ready | output.valid)
  ==>
  var head: lrow_t;
  var bypass_head: lrow_t;
  var transfer: boolean;
  var take: boolean;
  var d: lrow_t;
  var write_busy: array[pos_t] of boolean;
  var read_busy: array[pos_t] of boolean;
  var read_row: array[pos_t] of 0..NO_ROW;
  var staging_start: boolean;
  var counts: array[bank_t] of win_count_t;
  var released: array[bank_t] of boolean;
  var new_reads: array[pos_t] of drain_read_t;
  var e: entry_t;
  var p: entry_t;
  var k: pos_t;
  var b: bank_t;
  var r: row_t;
  var found: boolean;
  var arrived: boolean;
  var ok: boolean;
  var arrival: 0..5;
  var rot: pos_t;
  var lanes: lane_count_t;
  var j: op_t;
  var late_write: boolean;
  var late_pos: pos_t;
  var late_data: value_t;
  var sd_start: 0..SD_BUFFER;
  begin
    head := load_head;
    late_write := false;
    undefine late_pos;
    undefine late_data;
    sd_start := sd_count;
    staging_start := exists s: pos_t do staging[s].valid endexists;
    for s: pos_t do
      write_busy[s] := false;
      read_busy[s] := false;
      read_row[s] := NO_ROW;
      undefine new_reads[s];
      new_reads[s].valid := false;
    endfor;
    for bb: bank_t do
      counts[bb] := slices[bb].count;
      released[bb] := false;
    endfor;

    -- OUTPUT REGISTER
    transfer := output.valid & ld_ready;
    if transfer then
      for l: lane_t do
        if output.data[l] != identity(output.op, l) then error "load data in the wrong lane"; endif;
      endfor;
      for i: op_t do
        if i < output.op & !ops[i].done then error "last load beat before an older operation completed"; endif;
      endfor;
      ops[output.op].done := true;
      undefine output;
      output.valid := false;
    endif;
    take := false;
    if rob[head].valid & !output.valid then
      take := forall l: lane_t do assembly[0].valid[rob[head].map[l]] endforall;
      if take & LAST_BEAT_WAITS then
        take := forall i: op_t do i < rob[head].op -> ops[i].done endforall;
      endif;
    endif;

    -- STORE-DATA READ (pick + 1), forwarded while the staging register holds the row
    p := stages[1];
    if p.valid & p.store then
      k := p.pos;
      read_busy[k] := true;
      read_row[k] := p.row;
      if !rob[p.row].valid then error "store read of a free row"; endif;
      if rob[p.row].op != p.op then error "store read of a row it does not own"; endif;
      if rob[p.row].read[k] then error "store slot read twice"; endif;
      if staging[k].valid & staging[k].row = p.row then
        if staging[k].data != identity(p.op, p.lane) then error "wrong forwarded store data"; endif;
        if FORWARD_CLEARS then
          undefine staging[k];
          staging[k].valid := false;
        endif;
      elsif rob[p.row].present[k] then
        if rob[p.row].data[k] != identity(p.op, p.lane) then error "wrong store data"; endif;
      else
        error "store data read before it was staged";
      endif;
      rob[p.row].read[k] := true;
    endif;

    -- LOAD RETURN (pick + 5), into an assembly register or the ROB
    bypass_head := head;
    if BYPASS_NEXT & take then bypass_head := (head + 1) % LOAD_ROWS; endif;
    p := stages[DEPTH];
    if p.valid & !p.store then
      k := p.pos;
      if !rob[p.row].valid then error "return to a free row"; endif;
      if rob[p.row].op != p.op then error "return to a row it does not own"; endif;
      d := distance(p.row, bypass_head);
      if d < ASM_ROWS then
        -- with the head leaving at this edge, the row is one entry further from it now
        if bypass_head != head & d = ASM_ROWS - 1 then
          late_write := true;
          late_pos := k;
          late_data := identity(p.op, p.lane);
        else
          if bypass_head != head then d := d + 1; endif;
          if assembly[d].valid[k] then error "assembly position overwritten while owned"; endif;
          assembly[d].valid[k] := true;
          assembly[d].data[k] := identity(p.op, p.lane);
        endif;
      else
        if rob[p.row].present[k] then error "ROB slot overwritten while owned"; endif;
        write_busy[k] := true;
        rob[p.row].present[k] := true;
        rob[p.row].data[k] := identity(p.op, p.lane);
      endif;
    endif;

    -- DRAIN READ DATA from last cycle
    for s: pos_t do
      if drain_reads[s].valid then
        d := distance(drain_reads[s].row, head);
        if d >= ASM_ROWS then error "drain read lands outside the assembly registers"; endif;
        if assembly[d].valid[s] then error "assembly position overwritten by a drain read"; endif;
        assembly[d].valid[s] := true;
        assembly[d].data[s] := drain_reads[s].data;
      endif;
    endfor;

    -- STAGING WRITES on free write ports
    for s: pos_t do
      if staging[s].valid & !write_busy[s] then
        write_busy[s] := true;
        if read_row[s] = staging[s].row then error "ROB read and write of one row in one cycle"; endif;
        if rob[staging[s].row].valid then
          if rob[staging[s].row].present[s] then error "staging write over staged data"; endif;
          if !rob[staging[s].row].read[s] then
            rob[staging[s].row].present[s] := true;
            rob[staging[s].row].data[s] := staging[s].data;
          endif;
        endif;
        undefine staging[s];
        staging[s].valid := false;
      endif;
    endfor;

    -- DRAIN READS on free read ports
    for dd: asm_t do
      r := (head + dd) % LOAD_ROWS;
      if rob[r].valid & !(take & dd = 0) then
        for s: pos_t do
          if rob[r].present[s] & !assembly[dd].valid[s] & !read_busy[s] then
            read_busy[s] := true;
            new_reads[s].valid := true;
            new_reads[s].row := r;
            new_reads[s].data := rob[r].data[s];
            rob[r].present[s] := false;
            undefine rob[r].data[s];
          endif;
        endfor;
      endif;
    endfor;
    drain_reads := new_reads;

    -- HEAD ROW INTO THE OUTPUT REGISTER
    if take then
      output.valid := true;
      output.op := rob[head].op;
      for l: lane_t do
        output.data[l] := assembly[0].data[rob[head].map[l]];
      endfor;
      free_row(head);
      load_head := (head + 1) % LOAD_ROWS;
      load_used := load_used - 1;
      for dd: asm_t do
        if dd < ASM_ROWS - 1 then assembly[dd] := assembly[dd + 1]; endif;
      endfor;
      clear_assembly(assembly[ASM_ROWS - 1]);
      if late_write then
        assembly[ASM_ROWS - 1].valid[late_pos] := true;
        assembly[ASM_ROWS - 1].data[late_pos] := late_data;
      endif;
      for s: pos_t do
        if drain_reads[s].valid & drain_reads[s].row = head then error "drain read of a row leaving"; endif;
      endfor;
    endif;

    -- PICK: bank sched[0] with ROB bank sched[1]
    b := sched % 2;
    k := sched / 2;
    found := false;
    for i: win_t do
      if !found & i < slices[b].count then
        if eligible(b, i) & slices[b].window[i].pos = k then
          found := true;
          e := slices[b].window[i];
          for m: win_t do
            if m < i then
              if slices[b].window[m].op != e.op & (slices[b].window[m].store | e.store) then
                error "entry passes an older entry of another operation";
              endif;
            endif;
          endfor;
          for m: win_t do
            if m >= i & m < slices[b].count - 1 then
              slices[b].window[m] := slices[b].window[m + 1];
            endif;
          endfor;
          clear_entry(slices[b].window[slices[b].count - 1]);
          slices[b].count := slices[b].count - 1;
          released[b] := true;
        endif;
      endif;
    endfor;
    for s: stage_t do
      if s < DEPTH then
        stages[DEPTH - s + 1] := stages[DEPTH - s];
      endif;
    endfor;
    if found then
      stages[1] := e;
    else
      clear_entry(stages[1]);
    endif;

    -- SLICES: RAM read data, next RAM read, steering
    for bb: bank_t do
      arrived := slices[bb].ram_read.valid;
      if arrived then
        append(bb, slices[bb].ram_read);
        clear_entry(slices[bb].ram_read);
      endif;
      if slices[bb].ram.valid & !arrived & counts[bb] < WINDOW then
        slices[bb].ram_read := slices[bb].ram;
        clear_entry(slices[bb].ram);
      elsif slices[bb].ram.valid & arrived & counts[bb] + 1 < WINDOW then
        slices[bb].ram_read := slices[bb].ram;
        clear_entry(slices[bb].ram);
      endif;
      if slices[bb].steer.valid then
        if !slices[bb].ram.valid & !slices[bb].ram_read.valid & !arrived & counts[bb] < WINDOW then
          append(bb, slices[bb].steer);
        else
          if slices[bb].ram.valid then error "queue RAM overflow"; endif;
          slices[bb].ram := slices[bb].steer;
        endif;
        clear_entry(slices[bb].steer);
      endif;
    endfor;

    -- ADDRESS GENERATOR: emission, row allocation, staging
    if emit_next < accepted then
      j := emit_next;
      ok := ops[j].set;
      lanes := LANES - emit_lane;
      if emit_lane = 0 & ops[j].bank[0] = ops[j].bank[1] then lanes := 1; endif;
      if ok then
        for l: lane_t do
          if l >= emit_lane & l < emit_lane + lanes then
            if slices[ops[j].bank[l]].credit = 0 then ok := false; endif;
          endif;
        endfor;
      endif;
      if ok & emit_lane = 0 then
        if ops[j].store then
          if sd_count = 0 | store_used = STORE_ROWS then ok := false; endif;
          if STAGING_END then
            if exists s: pos_t do staging[s].valid endexists then ok := false; endif;
          elsif staging_start then
            ok := false;
          endif;
        else
          if load_used = LOAD_ROWS then ok := false; endif;
        endif;
      endif;

      if ok then
        if emit_lane = 0 then
          arrival := sched + 2;
          rot := (arrival / 2) % 2;
          if arrival % 2 = 1 & (ops[j].bank[0] = 0 | ops[j].bank[1] = 0) then rot := (rot + 1) % 2; endif;
          if ops[j].store then
            emit_row := LOAD_ROWS + store_tail;
            store_tail := (store_tail + 1) % STORE_ROWS;
            store_used := store_used + 1;
            sd_count := sd_count - 1;
          else
            emit_row := load_tail;
            load_tail := (load_tail + 1) % LOAD_ROWS;
            load_used := load_used + 1;
          endif;
          if rob[emit_row].valid then error "row allocated while owned"; endif;
          rob[emit_row].valid := true;
          rob[emit_row].op := j;
          for l: lane_t do
            k := (l + rot) % ROB_BANKS;
            rob[emit_row].map[l] := k;
            rob[emit_row].present[k] := false;
            rob[emit_row].read[k] := false;
            if ops[j].store then
              if staging[k].valid then error "staging register loaded while owned"; endif;
              staging[k].valid := true;
              staging[k].row := emit_row;
              staging[k].data := identity(j, l);
            endif;
          endfor;
        endif;

        for l: lane_t do
          if l >= emit_lane & l < emit_lane + lanes then
            b := ops[j].bank[l];
            e.valid := true;
            e.op := j;
            e.lane := l;
            e.pos := rob[emit_row].map[l];
            e.row := emit_row;
            e.store := ops[j].store;
            e.op_start := l = 0 | ops[j].bank[0] != b;
            slices[b].steer := e;
            slices[b].credit := slices[b].credit - 1;
          endif;
        endfor;
        if emit_lane + lanes = LANES then
          emit_lane := 0;
          emit_next := emit_next + 1;
        else
          emit_lane := emit_lane + lanes;
        endif;
      endif;
    endif;

    for bb: bank_t do
      if released[bb] then slices[bb].credit := slices[bb].credit + 1; endif;
    endfor;

    -- STORE RING: rows free in order once every element is read
    if store_used > 0 then
      r := LOAD_ROWS + store_head;
      if forall l: lane_t do rob[r].read[rob[r].map[l]] endforall then
        ops[rob[r].op].done := true;
        free_row(r);
        store_head := (store_head + 1) % STORE_ROWS;
        store_used := store_used - 1;
      endif;
    endif;

    -- OPERATION-ORDER FIFO
    if retire_next < accepted then
      if ops[retire_next].done then retire_next := retire_next + 1; endif;
    endif;

    -- SET-UP, ACCEPT AND STORE DATA
    for i: op_t do
      if i < accepted then ops[i].set := true; endif;
    endfor;
    if sd_valid & sd_start < SD_BUFFER then
      sd_count := sd_count + 1;
      sd_owed := sd_owed - 1;
    endif;
    if kind > 0 then
      j := accepted;
      ops[j].store := (kind - 1) / 4 = 1;
      ops[j].bank[0] := ((kind - 1) / 2) % 2;
      ops[j].bank[1] := (((kind - 1) / 2) + (kind - 1)) % 2;
      ops[j].set := false;
      ops[j].done := false;
      if ops[j].store then sd_owed := sd_owed + 1; endif;
      accepted := accepted + 1;
    endif;

    sched := (sched + 1) % 4;
  end;
endruleset;

startstate "reset"
begin
  sched := 0;
  undefine ops;
  accepted := 0;
  emit_next := 0;
  retire_next := 0;
  emit_lane := 0;
  undefine emit_row;
  sd_owed := 0;
  sd_count := 0;
  for b: bank_t do
    for i: win_t do clear_entry(slices[b].window[i]); endfor;
    slices[b].count := 0;
    clear_entry(slices[b].ram);
    clear_entry(slices[b].ram_read);
    clear_entry(slices[b].steer);
    slices[b].credit := CREDITS;
  endfor;
  for s: stage_t do clear_entry(stages[s]); endfor;
  for r: row_t do free_row(r); endfor;
  load_head := 0;
  load_tail := 0;
  load_used := 0;
  store_head := 0;
  store_tail := 0;
  store_used := 0;
  for a: asm_t do clear_assembly(assembly[a]); endfor;
  for s: pos_t do
    undefine drain_reads[s];
    drain_reads[s].valid := false;
    undefine staging[s];
    staging[s].valid := false;
  endfor;
  undefine output;
  output.valid := false;
end;

-- PROPERTIES

invariant "credits match the entries held"
  forall b: bank_t do
    slices[b].credit + slices[b].count
      + (slices[b].ram.valid ? 1 : 0) + (slices[b].ram_read.valid ? 1 : 0)
      + (slices[b].steer.valid ? 1 : 0) = CREDITS
  endforall;

liveness "every operation retires"
  retire_next = NUM_OPS;
