-- Dispatch, load request and return, store beats and the TCM, with the memory-order rules

const
  LINES: 9;
  OPS: 3;

  -- The design has 8 FIFO entries, 14 credits and about five frozen store stages. We keep
  -- the same relations at a smaller size: LOAD_LEAD at most FIFO_DEPTH, and more credits
  -- than frozen stages, or a credit freeze can never end.
  FIFO_DEPTH: 2;
  CREDITS: 2;
  STORE_STAGES: 1;
  TCM_DEPTH: 2;
  QUEUE_DEPTH: 2;

  -- cycles from a load row to the store row of its chained result
  CHAIN_DELAY: 1;

  -- A load reads its first row one cycle after its start, so a missing first beat freezes
  -- the machine as it does in the design.
  LOAD_START_DELAY: 1;

  REVIEW_PROGRAMS: 2;
  MENU: 10;
  PROGRAMS: REVIEW_PROGRAMS + MENU * MENU * MENU;
  FIRST_PROGRAM: 0;
  LAST_PROGRAM: PROGRAMS - 1;

  -- Set to true to check the line-by-line order rule of the first review instead,
  -- which must end in a deadlock on both review programs.
  LINE_ORDER: false;

type
  line_t: 0..LINES - 1;
  count_t: 0..LINES;
  op_t: 0..OPS - 1;
  op_count_t: 0..OPS;
  value_t: 0..OPS;    -- 0 before the program, k + 1 written by operation k
  kind_t: enum { LOAD, STORE };

  operation_t: record
    kind: kind_t;
    first: line_t;
    last: line_t;
    chained: boolean;   -- store data comes from an execute operation on the previous load
  end;

  beat_t: record
    op: op_t;
    line: line_t;
    value: value_t;
  end;

  request_t: record
    store: boolean;
    op: op_t;
    line: line_t;
    value: value_t;
  end;

var
  -- program
  program: array [op_t] of operation_t;
  op_count: op_count_t;
  load_lead: 1..FIFO_DEPTH;

  -- dispatch queue and sequencer
  dispatched: op_count_t;
  started: op_count_t;
  rows: array [op_t] of count_t;
  start_wait: array [op_t] of 0..LOAD_START_DELAY;

  -- load request unit and return FIFO
  posted: array [op_t] of boolean;
  requested: array [op_t] of count_t;
  return_beat: beat_t;
  fifo: array [0..FIFO_DEPTH - 1] of beat_t;
  fifo_count: 0..FIFO_DEPTH;

  -- store path
  store_stage: array [0..STORE_STAGES - 1] of beat_t;
  store_queue: array [0..CREDITS - 1] of beat_t;
  queue_count: 0..CREDITS;
  port: beat_t;
  credits: 0..CREDITS;
  accepted: array [op_t] of count_t;

  -- TCM
  tcm: array [0..TCM_DEPTH - 1] of request_t;
  tcm_count: 0..TCM_DEPTH;
  memory: array [line_t] of value_t;

-- Program helpers

function length(o: op_t): count_t;
begin
  return program[o].last - program[o].first + 1;
end;

function is_load(o: op_t): boolean;
begin
  return o < op_count & program[o].kind = LOAD;
end;

function is_store(o: op_t): boolean;
begin
  return o < op_count & program[o].kind = STORE;
end;

function covers(o: op_t; l: line_t): boolean;
begin
  return program[o].first <= l & l <= program[o].last;
end;

function overlap(a: op_t; b: op_t): boolean;
begin
  return program[a].first <= program[b].last & program[b].first <= program[a].last;
end;

-- Expected data

function value_before(o: op_count_t; l: line_t): value_t;
var v: value_t;
begin
  v := 0;
  for k: op_t do
    if k < o & is_store(k) & covers(k, l) then
      v := k + 1;
    end;
  end;
  return v;
end;

-- Progress of each operation

function running(o: op_t): boolean;
begin
  return o < started & rows[o] < length(o);
end;

function store_finished(o: op_t): boolean;
begin
  return accepted[o] = length(o);
end;

function load_channel_busy(): boolean;
begin
  return exists o: op_t do is_load(o) & running(o) end;
end;

function store_channel_busy(): boolean;
begin
  return exists o: op_t do is_store(o) & running(o) end;
end;

function lead(): count_t;
var n: count_t;
begin
  n := 0;
  for o: op_t do
    if is_load(o) then
      n := n + requested[o] - rows[o];
    end;
  end;
  return n;
end;

-- Memory-order rules

function load_may_post(o: op_t): boolean;
begin
  if LINE_ORDER then
    return true;
  end;
  return forall k: op_t do
    (k < o & is_store(k) & overlap(k, o)) -> store_finished(k)
  end;
end;

function store_may_start(o: op_t): boolean;
begin
  if LINE_ORDER then
    return true;
  end;
  return forall k: op_t do
    (k < o & is_load(k) & overlap(k, o)) -> requested[k] = length(k)
  end;
end;

-- First review: a line waits only for the part of an earlier access that is still outstanding.
function line_request_waits(o: op_t; l: line_t): boolean;
begin
  return exists k: op_t do
    k < o & is_store(k) & accepted[k] < length(k)
      & program[k].first + accepted[k] <= l & l <= program[k].last
  end;
end;

function line_store_waits(o: op_t; l: line_t): boolean;
begin
  return exists k: op_t do
    k < o & is_load(k) & requested[k] < length(k)
      & program[k].first + requested[k] <= l & l <= program[k].last
  end;
end;

-- Sequencer

function chain_ready(o: op_t): boolean;
begin
  -- A chained store reads the result of an execute operation on the previous load.
  if !program[o].chained then
    return true;
  end;
  return rows[o - 1] >= CHAIN_DELAY | rows[o - 1] = length(o - 1);
end;

function may_start(): boolean;
var o: op_t;
begin
  if started = op_count | started = dispatched then
    return false;
  end;
  o := started;
  if program[o].kind = LOAD then
    return posted[o] & !load_channel_busy();
  end;
  return !store_channel_busy() & store_may_start(o) & chain_ready(o) & credits > 0;
end;

function load_row_due(): boolean;
begin
  return exists o: op_t do is_load(o) & running(o) & start_wait[o] = 0 end;
end;

function frozen(): boolean;
begin
  return (load_row_due() & fifo_count = 0)
    | (store_channel_busy() & credits = 0);
end;

function stages_busy(): boolean;
begin
  return exists s: 0..STORE_STAGES - 1 do !isundefined(store_stage[s].op) end;
end;

function sequencer_work(): boolean;
begin
  return load_channel_busy() | store_channel_busy() | stages_busy() | may_start();
end;

procedure push_store_queue(b: beat_t);
begin
  if queue_count = CREDITS then
    error "store row reaches a full lane store queue";
  end;
  store_queue[queue_count] := b;
  queue_count := queue_count + 1;
end;

procedure shift_store_stages();
var s: 0..STORE_STAGES;
begin
  s := STORE_STAGES - 1;
  while s > 0 do
    store_stage[s] := store_stage[s - 1];
    s := s - 1;
  end;
  undefine store_stage[0];
end;

procedure read_load_row(o: op_t);
var l: line_t;
begin
  l := program[o].first + rows[o];
  if fifo[0].op != o | fifo[0].line != l then
    error "load row finds another beat at the head of the return FIFO";
  end;
  if fifo[0].value != value_before(o, l) then
    error "load returns stale data";
  end;
  for i := 0 to FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
  rows[o] := rows[o] + 1;
end;

procedure issue_store_row(o: op_t);
begin
  store_stage[0].op := o;
  store_stage[0].line := program[o].first + rows[o];
  store_stage[0].value := o + 1;
  credits := credits - 1;
  rows[o] := rows[o] + 1;
end;

-- One cycle of every sequenced stage. A freeze disables the whole rule.
rule "sequencer cycle"
  !frozen() & sequencer_work()
==>
var
  start: boolean;
  stores_due: boolean;
begin
  start := may_start();
  stores_due := store_channel_busy();

  -- lane pipeline into the store queue
  if !isundefined(store_stage[STORE_STAGES - 1].op) then
    push_store_queue(store_stage[STORE_STAGES - 1]);
  end;
  shift_store_stages();

  -- load channel
  for o: op_t do
    if is_load(o) & running(o) then
      if start_wait[o] = 0 then
        read_load_row(o);
      else
        start_wait[o] := start_wait[o] - 1;
      end;
    end;
  end;

  -- store channel
  if stores_due then
    for o: op_t do
      if is_store(o) & running(o) then
        issue_store_row(o);
      end;
    end;
  end;

  -- start the next operation
  if start then
    if program[started].kind = LOAD then
      start_wait[started] := LOAD_START_DELAY - 1;
    else
      issue_store_row(started);
    end;
    started := started + 1;
  end;
end;

-- Dispatch port

rule "dispatch"
  dispatched < op_count & dispatched - started < QUEUE_DEPTH
==>
begin
  dispatched := dispatched + 1;
end;

-- Load request unit

ruleset o: op_t do
  rule "post load"
    is_load(o) & o < dispatched & !posted[o]
    & (forall k: op_t do (k < o & is_load(k)) -> posted[k] end)
    & load_may_post(o)
  ==>
  begin
    posted[o] := true;
  end;

  rule "load request"
    is_load(o) & posted[o] & requested[o] < length(o)
    & (forall k: op_t do (k < o & is_load(k)) -> requested[k] = length(k) end)
    & lead() < load_lead & tcm_count < TCM_DEPTH
    & !(LINE_ORDER & line_request_waits(o, program[o].first + requested[o]))
  ==>
  begin
    tcm[tcm_count].store := false;
    tcm[tcm_count].op := o;
    tcm[tcm_count].line := program[o].first + requested[o];
    tcm_count := tcm_count + 1;
    requested[o] := requested[o] + 1;
  end;
end;

-- TCM, serving accepted requests in order

procedure pop_tcm();
begin
  for i := 0 to TCM_DEPTH - 2 do
    tcm[i] := tcm[i + 1];
  end;
  undefine tcm[TCM_DEPTH - 1];
  tcm_count := tcm_count - 1;
end;

rule "TCM reads a line"
  tcm_count > 0 & !tcm[0].store & isundefined(return_beat.op)
==>
begin
  return_beat.op := tcm[0].op;
  return_beat.line := tcm[0].line;
  return_beat.value := memory[tcm[0].line];
  pop_tcm();
end;

rule "TCM writes a line"
  tcm_count > 0 & tcm[0].store
==>
begin
  memory[tcm[0].line] := tcm[0].value;
  pop_tcm();
end;

-- Load return port

rule "load return"
  !isundefined(return_beat.op) & fifo_count < FIFO_DEPTH
==>
begin
  fifo[fifo_count] := return_beat;
  fifo_count := fifo_count + 1;
  undefine return_beat;
end;

-- Store port

rule "store port register"
  queue_count > 0 & isundefined(port.op)
==>
begin
  port := store_queue[0];
  for i := 0 to CREDITS - 2 do
    store_queue[i] := store_queue[i + 1];
  end;
  undefine store_queue[CREDITS - 1];
  queue_count := queue_count - 1;
  if credits = CREDITS then
    error "store credit returned with none outstanding";
  end;
  credits := credits + 1;
end;

rule "store beat"
  !isundefined(port.op) & tcm_count < TCM_DEPTH
  & !(LINE_ORDER & line_store_waits(port.op, port.line))
==>
var
  expected: op_count_t;
begin
  expected := op_count;
  for k: op_t do
    if expected = op_count & is_store(k) & !store_finished(k) then
      expected := k;
    end;
  end;
  if expected = op_count | port.op != expected
     | port.line != program[expected].first + accepted[expected] then
    error "store beat out of program order";
  end;
  tcm[tcm_count].store := true;
  tcm[tcm_count].op := port.op;
  tcm[tcm_count].line := port.line;
  tcm[tcm_count].value := port.value;
  tcm_count := tcm_count + 1;
  accepted[port.op] := accepted[port.op] + 1;
  undefine port;
end;

-- Programs

procedure set_op(o: op_t; kind: kind_t; first: line_t; last: line_t; chained: boolean);
begin
  program[o].kind := kind;
  program[o].first := first;
  program[o].last := last;
  program[o].chained := chained;
  op_count := o + 1;
end;

-- Ten operations on lines 0 to 2, taken three at a time
procedure set_menu_op(o: op_t; m: 0..MENU - 1);
begin
  switch m
    case 0: set_op(o, LOAD, 0, 0, false);
    case 1: set_op(o, LOAD, 0, 1, false);
    case 2: set_op(o, LOAD, 1, 2, false);
    case 3: set_op(o, LOAD, 0, 2, false);
    case 4: set_op(o, STORE, 0, 0, false);
    case 5: set_op(o, STORE, 0, 1, false);
    case 6: set_op(o, STORE, 1, 2, false);
    case 7: set_op(o, STORE, 0, 2, false);
    case 8: set_op(o, STORE, 1, 2, true);
    case 9: set_op(o, STORE, 0, 2, true);
  end;
end;

procedure set_program(p: 0..PROGRAMS - 1);
var m: 0..PROGRAMS - 1;
begin
  switch p
    case 0:
      -- load 64 beats from 0x1000, vmacc.vx, store to 0x1500
      set_op(0, LOAD, 0, 5, false);
      set_op(1, STORE, 5, 8, true);
    case 1:
      -- store 64 beats to 0x1000, then load from 0x1700
      set_op(0, STORE, 0, 1, false);
      set_op(1, LOAD, 1, 2, false);
    else
      m := p - REVIEW_PROGRAMS;
      set_menu_op(0, m % MENU);
      set_menu_op(1, (m / MENU) % MENU);
      set_menu_op(2, m / (MENU * MENU));
  end;
end;

function program_valid(): boolean;
begin
  return forall o: op_t do
    (o < op_count & program[o].chained) -> (o > 0 & program[o - 1].kind = LOAD)
  end;
end;

ruleset p: FIRST_PROGRAM..LAST_PROGRAM; lead_setting: 1..FIFO_DEPTH do
  startstate "program"
  begin
    undefine program;
    op_count := 0;
    set_program(p);
    load_lead := lead_setting;
    dispatched := 0;
    started := 0;
    for o: op_t do
      rows[o] := 0;
      start_wait[o] := 0;
      posted[o] := false;
      requested[o] := 0;
      accepted[o] := 0;
    end;
    undefine return_beat;
    undefine fifo;
    fifo_count := 0;
    undefine store_stage;
    undefine store_queue;
    queue_count := 0;
    undefine port;
    credits := CREDITS;
    undefine tcm;
    tcm_count := 0;
    for l: line_t do
      memory[l] := 0;
    end;
  end;
end;

assume "chained stores follow a load" program_valid();

-- Checks

function all_done(): boolean;
begin
  return started = op_count
    & (forall o: op_t do o < op_count -> (rows[o] = length(o) & (is_store(o) -> store_finished(o))) end)
    & fifo_count = 0 & queue_count = 0 & tcm_count = 0
    & isundefined(return_beat.op) & isundefined(port.op) & !stages_busy();
end;

function beats_in_flight(): count_t;
var n: count_t;
begin
  n := fifo_count;
  if !isundefined(return_beat.op) then
    n := n + 1;
  end;
  for i: 0..TCM_DEPTH - 1 do
    if i < tcm_count & !tcm[i].store then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "requested beats always fit in the return FIFO"
  beats_in_flight() <= FIFO_DEPTH;

invariant "memory holds the last store to each line"
  all_done() -> forall l: line_t do memory[l] = value_before(op_count, l) end;

liveness "every operation completes" all_done();
