const
  NUM_OPS: 3;
  NUM_ELEMS: 2;                 -- elements per operation, one row each
  NUM_BANKS: 2;
  QUEUE_DEPTH: 4;               -- window entries per bank
  BANK_FIFO: 2;                 -- requests in flight per bank
  LOAD_ROWS: 2;
  STORE_ROWS: 1;
  OPQ_DEPTH: 2;
  SD_BUFFER: 2;
  NO_STORE: NUM_OPS;
  LAST_BEAT_WAITS: true;        -- last load beat waits for the head of the operation-order FIFO

type
  op_t: 0..NUM_OPS-1;
  op_count_t: 0..NUM_OPS;
  elem_t: 0..NUM_ELEMS-1;
  bank_t: 0..NUM_BANKS-1;
  qidx_t: 0..QUEUE_DEPTH-1;
  qcount_t: 0..QUEUE_DEPTH;
  fidx_t: 0..BANK_FIFO-1;
  fcount_t: 0..BANK_FIFO;
  load_row_t: 0..LOAD_ROWS-1;
  store_row_t: 0..STORE_ROWS-1;
  lrow_count_t: 0..LOAD_ROWS;
  srow_count_t: 0..STORE_ROWS;
  value_t: 0..NUM_OPS*NUM_ELEMS;    -- 0 is the reset content, else 1 + op*NUM_ELEMS + elem

  operation_t: record
    store: boolean;
    bank: array[elem_t] of bank_t;
    expect: array[elem_t] of op_count_t;   -- youngest older store to that bank
    data_in: boolean;                       -- store data beat taken from rf_sd
    emitted: boolean;
    row: 0..LOAD_ROWS-1;
    done: boolean;
  end;

  entry_t: record
    op: op_t;
    elem: elem_t;
    store: boolean;
    op_start: boolean;
  end;

  slot_state_t: enum { EMPTY, WAITING, FILLED, STAGED, READ };

  row_t: record
    busy: boolean;
    op: op_t;
    state: array[elem_t] of slot_state_t;
    data: array[elem_t] of value_t;
  end;

  request_t: record
    write: boolean;
    row: load_row_t;
    srow: store_row_t;
    elem: elem_t;
    data: value_t;
  end;

  staging_t: record
    valid: boolean;
    row: store_row_t;
    data: value_t;
  end;

var
  ops: array[op_t] of operation_t;
  accepted: op_count_t;
  emit_next: op_count_t;
  retire_next: op_count_t;
  last_store: array[bank_t] of op_count_t;

  queue: array[bank_t] of array[qidx_t] of entry_t;
  queue_count: array[bank_t] of qcount_t;

  bank_fifo: array[bank_t] of array[fidx_t] of request_t;
  bank_count: array[bank_t] of fcount_t;
  return_fifo: array[bank_t] of array[fidx_t] of request_t;
  return_count: array[bank_t] of fcount_t;
  memory: array[bank_t] of value_t;

  load_rows: array[load_row_t] of row_t;
  load_head: load_row_t;
  load_tail: load_row_t;
  load_used: lrow_count_t;
  store_rows: array[store_row_t] of row_t;
  store_head: store_row_t;
  store_tail: store_row_t;
  store_used: srow_count_t;
  staging: array[elem_t] of staging_t;

-- FUNCTIONS

function encode(op: op_t; elem: elem_t): value_t;
begin
  return 1 + op * NUM_ELEMS + elem;
end;

function sd_buffered(): 0..NUM_OPS;
var count: 0..NUM_OPS;
begin
  count := 0;
  for j: op_t do
    if j < accepted & ops[j].store & ops[j].data_in & !ops[j].emitted then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function staging_busy(): boolean;
begin
  return exists s: elem_t do staging[s].valid endexists;
end;

function needed(op: op_t; b: bank_t): 0..NUM_ELEMS;
var count: 0..NUM_ELEMS;
begin
  count := 0;
  for e: elem_t do
    if ops[op].bank[e] = b then count := count + 1; endif;
  endfor;
  return count;
end;

-- Eligibility as the selector computes it from the op_start bits alone
function eligible(b: bank_t; i: qidx_t): boolean;
var in_oldest: boolean;
var older_store: boolean;
begin
  in_oldest := true;
  older_store := false;
  for k: qidx_t do
    if k <= i then
      if k > 0 & queue[b][k].op_start then in_oldest := false; endif;
      if k < i & queue[b][k].store then older_store := true; endif;
    endif;
  endfor;
  return in_oldest | (!queue[b][i].store & !older_store);
end;

procedure remove_entry(b: bank_t; i: qidx_t);
begin
  for k: qidx_t do
    if k >= i & k < queue_count[b] - 1 then
      queue[b][k] := queue[b][k + 1];
    endif;
  endfor;
  undefine queue[b][queue_count[b] - 1];
  queue_count[b] := queue_count[b] - 1;
end;

procedure push_request(b: bank_t; r: request_t);
begin
  bank_fifo[b][bank_count[b]] := r;
  bank_count[b] := bank_count[b] + 1;
end;

-- RULES

-- Operation accept with any type and any banks
ruleset store: boolean; b0: bank_t; b1: bank_t do
  rule "accept"
    accepted < NUM_OPS & accepted - emit_next < OPQ_DEPTH
  ==>
  var j: op_t;
  begin
    j := accepted;
    ops[j].store := store;
    ops[j].bank[0] := b0;
    ops[j].bank[1] := b1;
    ops[j].data_in := false;
    ops[j].emitted := false;
    ops[j].done := false;
    for e: elem_t do
      if store then
        ops[j].expect[e] := NO_STORE;
      else
        ops[j].expect[e] := last_store[ops[j].bank[e]];
      endif;
    endfor;
    if store then
      for e: elem_t do last_store[ops[j].bank[e]] := j; endfor;
    endif;
    accepted := accepted + 1;
  end;
endruleset;

-- Store data beat, in store order, after the store is accepted
rule "store data"
  sd_buffered() < SD_BUFFER &
  exists j: op_t do j < accepted & ops[j].store & !ops[j].data_in endexists
==>
var found: boolean;
begin
  found := false;
  for j: op_t do
    if !found & j < accepted then
      if ops[j].store & !ops[j].data_in then
        ops[j].data_in := true;
        found := true;
      endif;
    endif;
  endfor;
end;

-- Address generator: one row per operation, row allocation, steering
rule "emit"
  emit_next < accepted
==>
var j: op_t;
var ok: boolean;
var first: boolean;
begin
  j := emit_next;
  ok := true;
  for b: bank_t do
    if queue_count[b] + needed(j, b) > QUEUE_DEPTH then ok := false; endif;
  endfor;
  if ops[j].store then
    if !ops[j].data_in | store_used = STORE_ROWS | staging_busy() then ok := false; endif;
  else
    if load_used = LOAD_ROWS then ok := false; endif;
  endif;

  if ok then
    if ops[j].store then
      if store_rows[store_tail].busy then error "store row allocated while owned"; endif;
      store_rows[store_tail].busy := true;
      store_rows[store_tail].op := j;
      for e: elem_t do
        store_rows[store_tail].state[e] := EMPTY;
        staging[e].valid := true;
        staging[e].row := store_tail;
        staging[e].data := encode(j, e);
      endfor;
      ops[j].row := store_tail;
      store_tail := (store_tail + 1) % STORE_ROWS;
      store_used := store_used + 1;
    else
      if load_rows[load_tail].busy then error "load row allocated while owned"; endif;
      load_rows[load_tail].busy := true;
      load_rows[load_tail].op := j;
      for e: elem_t do load_rows[load_tail].state[e] := WAITING; endfor;
      ops[j].row := load_tail;
      load_tail := (load_tail + 1) % LOAD_ROWS;
      load_used := load_used + 1;
    endif;

    for e: elem_t do
      first := true;
      for k: elem_t do
        if k < e & ops[j].bank[k] = ops[j].bank[e] then first := false; endif;
      endfor;
      queue[ops[j].bank[e]][queue_count[ops[j].bank[e]]].op := j;
      queue[ops[j].bank[e]][queue_count[ops[j].bank[e]]].elem := e;
      queue[ops[j].bank[e]][queue_count[ops[j].bank[e]]].store := ops[j].store;
      queue[ops[j].bank[e]][queue_count[ops[j].bank[e]]].op_start := first;
      queue_count[ops[j].bank[e]] := queue_count[ops[j].bank[e]] + 1;
    endfor;
    ops[j].emitted := true;
    emit_next := emit_next + 1;
  endif;
end;

-- Staging register writes its ROB slot
ruleset s: elem_t do
  rule "staging write"
    staging[s].valid
  ==>
  begin
    if store_rows[staging[s].row].busy then
      if store_rows[staging[s].row].state[s] = EMPTY then
        store_rows[staging[s].row].state[s] := STAGED;
        store_rows[staging[s].row].data[s] := staging[s].data;
      elsif store_rows[staging[s].row].state[s] != READ then
        error "staging write to a slot already staged";
      endif;
    endif;
    undefine staging[s];
    staging[s].valid := false;
  end;
endruleset;

-- Selector: any entry that the window rule allows
ruleset b: bank_t; i: qidx_t do
  rule "pick"
    i < queue_count[b] & bank_count[b] < BANK_FIFO & eligible(b, i)
  ==>
  var en: entry_t;
  var r: request_t;
  var row: store_row_t;
  begin
    en := queue[b][i];

    -- the ordering rule itself, from operation numbers
    for k: qidx_t do
      if k < i & queue[b][k].op != en.op & (queue[b][k].store | en.store) then
        error "entry passes an older entry of another operation";
      endif;
    endfor;

    remove_entry(b, i);
    r.elem := en.elem;
    r.write := en.store;
    if en.store then
      row := ops[en.op].row;
      if !store_rows[row].busy | store_rows[row].op != en.op then
        error "store read of a row it does not own";
      endif;
      if store_rows[row].state[en.elem] = STAGED then
        r.data := store_rows[row].data[en.elem];
      elsif store_rows[row].state[en.elem] = EMPTY & staging[en.elem].valid & staging[en.elem].row = row then
        r.data := staging[en.elem].data;
        undefine staging[en.elem];
        staging[en.elem].valid := false;
      else
        error "store data read before it was staged";
      endif;
      if r.data != encode(en.op, en.elem) then error "wrong store data"; endif;
      store_rows[row].state[en.elem] := READ;
      undefine store_rows[row].data[en.elem];
      r.srow := row;
    else
      r.row := ops[en.op].row;
    endif;
    push_request(b, r);
  end;
endruleset;

-- Bank: requests in order, read data back at a fixed latency
ruleset b: bank_t do
  rule "bank"
    bank_count[b] > 0 & return_count[b] < BANK_FIFO
  ==>
  var r: request_t;
  begin
    r := bank_fifo[b][0];
    for k: fidx_t do
      if k < BANK_FIFO - 1 then bank_fifo[b][k] := bank_fifo[b][k + 1]; endif;
    endfor;
    undefine bank_fifo[b][BANK_FIFO - 1];
    bank_count[b] := bank_count[b] - 1;
    if r.write then
      memory[b] := r.data;
    else
      undefine r.srow;
      r.data := memory[b];
      return_fifo[b][return_count[b]] := r;
      return_count[b] := return_count[b] + 1;
    endif;
  end;

  rule "return"
    return_count[b] > 0
  ==>
  var r: request_t;
  begin
    r := return_fifo[b][0];
    for k: fidx_t do
      if k < BANK_FIFO - 1 then return_fifo[b][k] := return_fifo[b][k + 1]; endif;
    endfor;
    undefine return_fifo[b][BANK_FIFO - 1];
    return_count[b] := return_count[b] - 1;
    if !load_rows[r.row].busy | load_rows[r.row].state[r.elem] != WAITING then
      error "return to a slot that does not wait for it";
    endif;
    load_rows[r.row].state[r.elem] := FILLED;
    load_rows[r.row].data[r.elem] := r.data;
  end;
endruleset;

-- Store rows free in order once every element is read
rule "store row free"
  store_rows[store_head].busy &
  forall e: elem_t do store_rows[store_head].state[e] = READ endforall
==>
begin
  ops[store_rows[store_head].op].done := true;
  undefine store_rows[store_head];
  store_rows[store_head].busy := false;
  store_head := (store_head + 1) % STORE_ROWS;
  store_used := store_used - 1;
end;

-- Drain: the head load row goes out as one rf_ld beat
rule "drain"
  load_rows[load_head].busy &
  forall e: elem_t do load_rows[load_head].state[e] = FILLED endforall &
  (!LAST_BEAT_WAITS | forall k: op_t do k < load_rows[load_head].op -> ops[k].done endforall)
==>
var j: op_t;
var v: value_t;
begin
  j := load_rows[load_head].op;
  for e: elem_t do
    v := load_rows[load_head].data[e];
    if ops[j].expect[e] = NO_STORE then
      if v != 0 then error "load data from a younger store"; endif;
    else
      if v = 0 then error "load missed an older store"; endif;
      if (v - 1) / NUM_ELEMS != ops[j].expect[e] then error "load data from the wrong store"; endif;
    endif;
  endfor;
  for k: op_t do
    if k < j then
      if !ops[k].done then error "last load beat before an older operation completed"; endif;
    endif;
  endfor;
  ops[j].done := true;
  undefine load_rows[load_head];
  load_rows[load_head].busy := false;
  load_head := (load_head + 1) % LOAD_ROWS;
  load_used := load_used - 1;
end;

-- Operation-order FIFO: rf_st_done and last load beats in order
rule "retire"
  retire_next < accepted & ops[retire_next].done
==>
begin
  retire_next := retire_next + 1;
end;

startstate "reset"
begin
  accepted := 0;
  emit_next := 0;
  retire_next := 0;
  for j: op_t do undefine ops[j]; endfor;
  for b: bank_t do
    last_store[b] := NO_STORE;
    undefine queue[b];
    queue_count[b] := 0;
    undefine bank_fifo[b];
    bank_count[b] := 0;
    undefine return_fifo[b];
    return_count[b] := 0;
    memory[b] := 0;
  endfor;
  for r: load_row_t do
    undefine load_rows[r];
    load_rows[r].busy := false;
  endfor;
  for r: store_row_t do
    undefine store_rows[r];
    store_rows[r].busy := false;
  endfor;
  load_head := 0;
  load_tail := 0;
  load_used := 0;
  store_head := 0;
  store_tail := 0;
  store_used := 0;
  for s: elem_t do
    undefine staging[s];
    staging[s].valid := false;
  endfor;
end;

-- PROPERTIES

invariant "retired operations are done"
  forall j: op_t do j < retire_next -> ops[j].done endforall;

liveness "every operation retires"
  retire_next = NUM_OPS;
