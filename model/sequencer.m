-- Start unit, sequencer, bank-port calendar, scoreboard and freeze pipeline, cycle by cycle

const
  OPS: 3;
  REGS: 4;
  ROWS_PER_REG: 8;
  MAX_ROWS: 12;
  HORIZON: 48;

  -- lane cycles of a row: 1 at 64-bit lanes, 2 at 32-bit lanes, where a stream steps through
  -- the banks every second cycle and a bank phase is taken mod 8
  ROW_CYCLES: 1;
  PHASES: 4 * ROW_CYCLES;
  REGISTER_CYCLES: ROWS_PER_REG * ROW_CYCLES;

  -- stream offsets from the lane cycle of each row
  VS2_READ: 1;
  VS1_READ: 2;
  VD_READ: 3;
  CAPTURE: 5;
  RESULT: 10;
  LATE_WRITE: 12;
  LOAD_WRITE: 1;
  STORE_READ: 1;
  STORE_DATA: 3;
  -- A store takes the word of a result with its low half, at 32-bit lanes with the high half
  -- from the result register's input
  STORE_CAPTURE: STORE_DATA;

  -- start unit and channels, in cycles
  START_STEPS: 3;
  EXECUTE_MIN_DELAY: 5;
  LOAD_MIN_DELAY: 13;
  CHANNEL_LEAD: 4;
  STRIDED_WRITE: 5;

  -- A freeze stops every sequenced stage at once and so adds no new order of events. We
  -- therefore freeze only in the review programs, which keeps the menu under a minute.
  REVIEW_PROGRAMS: 6;
  MENU: 9;
  PROGRAMS: REVIEW_PROGRAMS + MENU * MENU * MENU;
  FIRST_PROGRAM: 0;
  LAST_PROGRAM: PROGRAMS - 1;

  -- Earlier rules. Each must give a counterexample when set.
  EARLY_VV_WRITE: false;
  WORD_WRITE_AT_RESULT: false;
  GROUP_BYPASS: false;
  STRIDED_BUSY_FOR_READERS: false;

type
  op_t: 0..OPS - 1;
  op_count_t: 0..OPS;
  -- 0 before the program, k + 1 written by operation k, OPS + 1 bytes that nobody wrote
  version_t: 0..OPS + 1;
  reg_t: 0..REGS - 1;
  row_t: 0..ROWS_PER_REG - 1;
  half_t: 0..1;
  bank_t: 0..3;
  phase_t: 0..PHASES - 1;
  offset_t: 0..HORIZON;
  halves_t: 1..2 * MAX_ROWS;
  row_count_t: 0..MAX_ROWS;
  calendar_row_t: 0..(1 << HORIZON) - 1;

  kind_t: enum { LOAD, STRIDED_LOAD, EXECUTE, STORE };
  select_t: enum { NONE, BANK, LOAD_BYPASS, RESULT_BYPASS };
  channel_t: enum { LOAD_CHANNEL, EXECUTE_CHANNEL, STORE_CHANNEL };

  operation_t: record
    kind: kind_t;
    vd: reg_t;
    vs2: reg_t;
    vs1: reg_t;
    vv: boolean;
    macc: boolean;
    sew: 0..1;
    halves: halves_t;    -- active bytes in 16-byte half rows
  end;

  operand_t: record
    select: select_t;
    producer: op_t;
  end;

  progress_t: record
    age: offset_t;       -- cycles since the start
    delay: offset_t;     -- lane cycle of row 0 (U0) minus the start cycle
    done: boolean;
    vs2: operand_t;
    vs1: operand_t;
    vd: operand_t;
    rows_entered: row_count_t;
    assembled: boolean;
  end;

  strided_row_t: record
    op: op_t;
    row: row_count_t;
  end;

  register_t: record
    write_count: offset_t;
    read_count: offset_t;
    bypass_count: offset_t;
    bypass: select_t;
    writer: op_t;
    busy: boolean;
  end;

var
  program: array [op_t] of operation_t;
  op_count: op_count_t;

  -- decoded operations and the start unit
  arrived: op_count_t;
  started: op_count_t;
  start_steps: 0..START_STEPS;
  kept_delay: offset_t;
  last_load: op_t;
  last_execute: op_t;

  -- sequencer channels
  progress: array [op_t] of progress_t;
  channel_free: array [channel_t] of offset_t;
  strided_active: boolean;
  strided_pipe: array [1..STRIDED_WRITE] of strided_row_t;

  -- scoreboard and calendar
  scoreboard: array [reg_t] of register_t;
  calendar: array [phase_t] of calendar_row_t;
  cycle_phase: phase_t;
  execute_row_before: boolean;

  -- freeze pipeline
  freeze_allowed: boolean;
  freeze_top: boolean;
  freeze_lane: boolean;

  -- lanes
  bank: array [reg_t] of array [row_t] of array [half_t] of version_t;

  -- per-cycle checks, cleared at the end of every cycle
  bank_used: array [bank_t] of boolean;
  channel_used: array [channel_t] of boolean;

-- Program helpers

function rows(o: op_t): row_count_t;
begin
  return (program[o].halves + 1) / 2;
end;

function group_regs(o: op_t): 1..REGS;
begin
  return (rows(o) + ROWS_PER_REG - 1) / ROWS_PER_REG;
end;

function writes_vd(o: op_t): boolean;
begin
  return program[o].kind != STORE;
end;

function write_offset(o: op_t): offset_t;
begin
  switch program[o].kind
    case LOAD: return LOAD_WRITE;
    case EXECUTE:
      if ROW_CYCLES = 2 then
        -- the word is whole with the high half in RESULT + 1
        if WORD_WRITE_AT_RESULT then
          return RESULT + 1;
        end;
        return LATE_WRITE;
      end;
      if program[o].vv & !EARLY_VV_WRITE then
        return LATE_WRITE;
      end;
      return RESULT;
  else
    error "no fixed write offset";
  end;
end;

function last_offset(o: op_t): offset_t;
begin
  switch program[o].kind
    case LOAD: return LOAD_WRITE;
    case EXECUTE: return write_offset(o);
    case STORE: return STORE_DATA;
  else
    error "strided loads have no fixed timeline";
  end;
end;

function channel(o: op_t): channel_t;
begin
  switch program[o].kind
    case LOAD, STRIDED_LOAD: return LOAD_CHANNEL;
    case EXECUTE: return EXECUTE_CHANNEL;
  else
    return STORE_CHANNEL;
  end;
end;

function max(a: offset_t; b: offset_t): offset_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- Expected data: the last earlier write of each half row

function writes_half(p: op_t; r: reg_t; m: row_t; h: half_t): boolean;
var i: 0..REGS * ROWS_PER_REG;
begin
  if p >= op_count | !writes_vd(p) | r < program[p].vd then
    return false;
  end;
  i := (r - program[p].vd) * ROWS_PER_REG + m;
  return 2 * i + h < program[p].halves;
end;

function expected(o: op_count_t; r: reg_t; m: row_t; h: half_t): version_t;
var v: version_t;
begin
  v := 0;
  for p: op_t do
    if p < o & writes_half(p, r, m, h) then
      v := p + 1;
    end;
  end;
  return v;
end;

-- Lane side: bank accesses and the data they carry

procedure use_bank(b: bank_t);
begin
  if bank_used[b] then
    error "two requests to one bank in one cycle";
  end;
  bank_used[b] := true;
  if calendar[(cycle_phase + PHASES - ROW_CYCLES * b) % PHASES] % 2 = 0 then
    error "bank access without a booking";
  end;
end;

procedure use_channel(c: channel_t);
begin
  if channel_used[c] then
    error "two rows on one channel in one cycle";
  end;
  channel_used[c] := true;
  if ROW_CYCLES = 2 & c = EXECUTE_CHANNEL & execute_row_before then
    error "execute rows closer than two cycles";
  end;
end;

procedure bank_read(o: op_t; base: reg_t; i: row_count_t);
var r: reg_t; m: row_t;
begin
  r := base + i / ROWS_PER_REG;
  m := i % ROWS_PER_REG;
  use_bank(i % 4);
  for h: half_t do
    if 2 * i + h < program[o].halves & bank[r][m][h] != expected(o, r, m, h) then
      error "bank read does not see the last earlier write";
    end;
  end;
end;

procedure bypass_read(o: op_t; base: reg_t; p: op_t; i: row_count_t);
var r: reg_t; m: row_t; j: 0..REGS * ROWS_PER_REG; due: offset_t; v: version_t;
begin
  r := base + i / ROWS_PER_REG;
  m := i % ROWS_PER_REG;
  if r < program[p].vd then
    error "bypass from a producer of another register";
  end;
  j := (r - program[p].vd) * ROWS_PER_REG + m;
  if isundefined(progress[p].age) then
    error "bypass taken in a cycle in which the producer offers no such row";
  end;
  if program[p].kind = LOAD then
    due := progress[p].delay + ROW_CYCLES * j + LOAD_WRITE;
  else
    due := progress[p].delay + ROW_CYCLES * j + RESULT;
  end;
  if progress[p].age != due | j >= rows(p) then
    error "bypass taken in a cycle in which the producer offers no such row";
  end;
  for h: half_t do
    if 2 * i + h < program[o].halves then
      if 2 * j + h < program[p].halves then
        v := p + 1;
      else
        v := OPS + 1;
      end;
      if v != expected(o, r, m, h) then
        error "bypass gives bytes that the producer did not write";
      end;
    end;
  end;
end;

procedure bank_write(o: op_t; i: row_count_t);
var r: reg_t; m: row_t;
begin
  r := program[o].vd + i / ROWS_PER_REG;
  m := i % ROWS_PER_REG;
  use_bank(i % 4);
  for h: half_t do
    if 2 * i + h < program[o].halves then
      if bank[r][m][h] != expected(o, r, m, h) then
        error "write lands out of order";
      end;
      bank[r][m][h] := o + 1;
    end;
  end;
end;

-- Row whose access is now, for a stream whose row 0 is at this age, or MAX_ROWS
function row_from(o: op_t; first: offset_t): 0..MAX_ROWS;
begin
  if progress[o].age < first then
    return MAX_ROWS;
  end;
  if (progress[o].age - first) % ROW_CYCLES != 0 then
    return MAX_ROWS;
  end;
  if (progress[o].age - first) / ROW_CYCLES >= rows(o) then
    return MAX_ROWS;
  end;
  return (progress[o].age - first) / ROW_CYCLES;
end;

-- Row of operation o whose stream at this offset is active now, or MAX_ROWS
function row_at(o: op_t; offset: offset_t): 0..MAX_ROWS;
begin
  return row_from(o, progress[o].delay + offset);
end;

-- Channel row of operation o in this cycle, or MAX_ROWS
function channel_row(o: op_t): 0..MAX_ROWS;
begin
  return row_from(o, progress[o].delay - CHANNEL_LEAD);
end;

procedure operand_access(o: op_t; x: operand_t; base: reg_t; read_offset: offset_t; capture_offset: offset_t);
var i: 0..MAX_ROWS;
begin
  if x.select = BANK then
    i := row_at(o, read_offset);
    if i < MAX_ROWS then
      bank_read(o, base, i);
    end;
  elsif x.select = LOAD_BYPASS | x.select = RESULT_BYPASS then
    i := row_at(o, capture_offset);
    if i < MAX_ROWS then
      bypass_read(o, base, x.producer, i);
    end;
  end;
end;

procedure lane_cycle();
var i: 0..MAX_ROWS; r: reg_t;
begin
  for o: op_t do
    if !isundefined(progress[o].age) then
      alias x: progress[o]; op: program[o] do
        if channel_row(o) < MAX_ROWS then
          use_channel(channel(o));
        end;
        switch op.kind
          case EXECUTE:
            operand_access(o, x.vs2, op.vs2, VS2_READ, CAPTURE);
            operand_access(o, x.vs1, op.vs1, VS1_READ, CAPTURE);
            operand_access(o, x.vd, op.vd, VD_READ, CAPTURE);
            i := row_at(o, write_offset(o));
            if i < MAX_ROWS then
              bank_write(o, i);
            end;
          case LOAD:
            i := row_at(o, LOAD_WRITE);
            if i < MAX_ROWS then
              bank_write(o, i);
            end;
          case STORE:
            operand_access(o, x.vd, op.vd, STORE_READ, STORE_DATA);
        end;
      end;
    end;
  end;

  -- strided row write, and the end of the strided load after its last row
  alias w: strided_pipe[STRIDED_WRITE] do
    if !isundefined(w.op) then
      bank_write(w.op, w.row);
      if w.row = rows(w.op) - 1 then
        for k := 0 to group_regs(w.op) - 1 do
          r := program[w.op].vd + k;
          scoreboard[r].busy := false;
        end;
        strided_active := false;
        progress[w.op].done := true;
        undefine progress[w.op].rows_entered;
        undefine progress[w.op].assembled;
      end;
    end;
  end;
end;

-- Calendar

-- Bit k of a phase row is lane cycle k from now. Each row shifts right by one every unfrozen cycle.
-- A stream of n rows takes one bit every ROW_CYCLES cycles.
function bits_free(row: calendar_row_t; offset: offset_t; n: row_count_t): boolean;
begin
  for i := 0 to n - 1 do
    if (row >> (offset + ROW_CYCLES * i)) % 2 = 1 then
      return false;
    end;
  end;
  return true;
end;

procedure set_bits(var row: calendar_row_t; offset: offset_t; n: row_count_t);
var k: 0..HORIZON;
begin
  for i := 0 to n - 1 do
    k := offset + ROW_CYCLES * i;
    if (row >> k) % 2 = 0 then
      row := row + (1 << k);
    end;
  end;
end;

function stream_free(offset: offset_t; n: row_count_t): boolean;
begin
  return bits_free(calendar[(cycle_phase + offset) % PHASES], offset, n);
end;

procedure book(offset: offset_t; n: row_count_t);
begin
  if offset + ROW_CYCLES * (n - 1) + 1 > HORIZON then
    error "booking past the calendar horizon";
  end;
  set_bits(calendar[(cycle_phase + offset) % PHASES], offset, n);
end;

-- Scoreboard tests

-- Bypass rule without its timing: same base register, same SEW, vl no larger, and the
-- producer is still the last started load or execute operation and the last writer.
function bypass_allowed(c: op_t; base: reg_t; load_too: boolean): boolean;
var p: op_t; r: reg_t;
begin
  if isundefined(scoreboard[base].writer) then
    return false;
  end;
  p := scoreboard[base].writer;
  if program[p].sew != program[c].sew | program[c].halves > program[p].halves then
    return false;
  end;
  if !GROUP_BYPASS & program[p].vd != base then
    return false;
  end;
  if scoreboard[base].bypass = LOAD_BYPASS then
    if !load_too | isundefined(last_load) | last_load != p then
      return false;
    end;
  elsif isundefined(last_execute) | last_execute != p then
    return false;
  end;
  for k := 0 to group_regs(c) - 1 do
    r := base + k;
    if isundefined(scoreboard[r].writer) | scoreboard[r].writer != p | scoreboard[r].busy then
      return false;
    end;
  end;
  return true;
end;

function bypass_on_time(c: op_t; base: reg_t; delay: offset_t; capture_offset: offset_t): boolean;
begin
  for k := 0 to group_regs(c) - 1 do
    if scoreboard[base + k].bypass_count != delay + capture_offset + REGISTER_CYCLES * k then
      return false;
    end;
  end;
  return true;
end;

function landed(c: op_t; base: reg_t; delay: offset_t; read_offset: offset_t): boolean;
var r: reg_t;
begin
  for k := 0 to group_regs(c) - 1 do
    r := base + k;
    if scoreboard[r].busy | scoreboard[r].write_count + 1 > delay + read_offset + REGISTER_CYCLES * k then
      return false;
    end;
  end;
  return true;
end;

function write_allowed(c: op_t; w: offset_t): boolean;
var r: reg_t;
begin
  for k := 0 to group_regs(c) - 1 do
    r := program[c].vd + k;
    if scoreboard[r].busy & !STRIDED_BUSY_FOR_READERS then
      return false;
    end;
    if scoreboard[r].write_count >= w + REGISTER_CYCLES * k
       | scoreboard[r].read_count >= w + REGISTER_CYCLES * k then
      return false;
    end;
  end;
  return true;
end;

-- The exact bypass cycle of the first source that can still meet it
procedure bypass_candidate(c: op_t; base: reg_t; capture_offset: offset_t; load_too: boolean;
                           earliest: offset_t; var candidate: offset_t; var found: boolean);
begin
  if !found & bypass_allowed(c, base, load_too)
     & scoreboard[base].bypass_count >= earliest + capture_offset then
    candidate := scoreboard[base].bypass_count - capture_offset;
    found := true;
  end;
end;

procedure choose_source(c: op_t; base: reg_t; delay: offset_t; read_offset: offset_t;
                        capture_offset: offset_t; load_too: boolean;
                        var x: operand_t; var ok: boolean);
begin
  if bypass_allowed(c, base, load_too) & bypass_on_time(c, base, delay, capture_offset) then
    x.producer := scoreboard[base].writer;
    x.select := scoreboard[base].bypass;
  elsif landed(c, base, delay, read_offset) then
    x.select := BANK;
  else
    ok := false;
  end;
end;

procedure note_read(c: op_t; base: reg_t; offset: offset_t);
var r: reg_t;
begin
  for k := 0 to group_regs(c) - 1 do
    r := base + k;
    scoreboard[r].read_count := max(scoreboard[r].read_count, offset + REGISTER_CYCLES * k);
  end;
end;

procedure note_write(c: op_t; delay: offset_t);
var r: reg_t;
begin
  for k := 0 to group_regs(c) - 1 do
    r := program[c].vd + k;
    if program[c].kind = STRIDED_LOAD then
      scoreboard[r].busy := true;
      scoreboard[r].bypass := NONE;
      scoreboard[r].bypass_count := 0;
      undefine scoreboard[r].writer;
    else
      scoreboard[r].write_count := delay + write_offset(c) + REGISTER_CYCLES * k;
      scoreboard[r].writer := c;
      if program[c].kind = LOAD then
        scoreboard[r].bypass := LOAD_BYPASS;
        scoreboard[r].bypass_count := delay + LOAD_WRITE + REGISTER_CYCLES * k;
      else
        scoreboard[r].bypass := RESULT_BYPASS;
        scoreboard[r].bypass_count := delay + RESULT + REGISTER_CYCLES * k;
      end;
    end;
  end;
end;

-- An operation of this channel has started and its first row has not left yet.
function channel_waiting(ch: channel_t): boolean;
begin
  return exists o: op_t do
    !isundefined(progress[o].age) & channel(o) = ch
    & progress[o].age < progress[o].delay - CHANNEL_LEAD
  end | (ch = LOAD_CHANNEL & exists o: op_t do
    o < started & program[o].kind = STRIDED_LOAD & !progress[o].done
    & !isundefined(progress[o].rows_entered) & progress[o].rows_entered = 0
  end);
end;

-- Start step for operation c
procedure try_start(c: op_t);
var
  ok: boolean;
  found: boolean;
  earliest: offset_t;
  delay: offset_t;
  vs2: operand_t;
  vs1: operand_t;
  vd: operand_t;
  op: operation_t;
  n: row_count_t;
  streams_end: offset_t;
begin
  op := program[c];
  n := rows(c);
  ok := true;
  vs2.select := NONE;
  vs1.select := NONE;
  vd.select := NONE;
  undefine vs2.producer;
  undefine vs1.producer;
  undefine vd.producer;

  -- channel
  if channel_waiting(channel(c)) | (channel(c) = LOAD_CHANNEL & strided_active) then
    undefine kept_delay;
    return;
  end;

  -- strided loads only reserve their registers
  if op.kind = STRIDED_LOAD then
    if write_allowed(c, 1 + STRIDED_WRITE) then
      note_write(c, 0);
      strided_active := true;
      progress[c].rows_entered := 0;
      progress[c].assembled := false;
      started := started + 1;
    end;
    return;
  end;

  -- candidate lane cycle of row 0
  if op.kind = LOAD then
    earliest := max(LOAD_MIN_DELAY, channel_free[channel(c)]);
  else
    earliest := max(EXECUTE_MIN_DELAY, channel_free[channel(c)]);
  end;
  found := false;
  if !isundefined(kept_delay) then
    delay := kept_delay;
    found := true;
  else
    switch op.kind
      case EXECUTE:
        bypass_candidate(c, op.vs2, CAPTURE, true, earliest, delay, found);
        if op.vv then
          bypass_candidate(c, op.vs1, CAPTURE, true, earliest, delay, found);
        end;
        if op.macc then
          bypass_candidate(c, op.vd, CAPTURE, true, earliest, delay, found);
        end;
      case STORE:
        bypass_candidate(c, op.vd, STORE_CAPTURE, false, earliest, delay, found);
    end;
  end;
  if !found then
    delay := earliest;
  end;
  undefine kept_delay;

  -- sources
  switch op.kind
    case EXECUTE:
      choose_source(c, op.vs2, delay, VS2_READ, CAPTURE, true, vs2, ok);
      if op.vv then
        choose_source(c, op.vs1, delay, VS1_READ, CAPTURE, true, vs1, ok);
      end;
      if op.macc then
        choose_source(c, op.vd, delay, VD_READ, CAPTURE, true, vd, ok);
      end;
    case STORE:
      choose_source(c, op.vd, delay, STORE_READ, STORE_CAPTURE, false, vd, ok);
  end;

  -- destination
  if ok & writes_vd(c) then
    ok := write_allowed(c, delay + write_offset(c));
  end;

  -- horizon
  streams_end := delay + last_offset(c) + ROW_CYCLES * (n - 1) + 1;
  if streams_end > HORIZON then
    ok := false;
  end;
  if !ok then
    return;
  end;

  -- calendar: a collision keeps the candidate, so the retry is one cycle later
  if vs2.select = BANK then ok := ok & stream_free(delay + VS2_READ, n); end;
  if vs1.select = BANK then ok := ok & stream_free(delay + VS1_READ, n); end;
  if vd.select = BANK & op.kind = STORE then ok := ok & stream_free(delay + STORE_READ, n); end;
  if vd.select = BANK & op.kind = EXECUTE then ok := ok & stream_free(delay + VD_READ, n); end;
  if writes_vd(c) then ok := ok & stream_free(delay + write_offset(c), n); end;
  if !ok then
    kept_delay := delay;
    return;
  end;

  -- book and start
  if vs2.select = BANK then
    book(delay + VS2_READ, n);
    note_read(c, op.vs2, delay + VS2_READ);
  end;
  if vs1.select = BANK then
    book(delay + VS1_READ, n);
    note_read(c, op.vs1, delay + VS1_READ);
  end;
  if vd.select = BANK & op.kind = STORE then
    book(delay + STORE_READ, n);
    note_read(c, op.vd, delay + STORE_READ);
  end;
  if vd.select = BANK & op.kind = EXECUTE then
    book(delay + VD_READ, n);
    note_read(c, op.vd, delay + VD_READ);
  end;
  if writes_vd(c) then
    book(delay + write_offset(c), n);
    note_write(c, delay);
  end;
  if op.kind = LOAD then
    last_load := c;
  elsif op.kind = EXECUTE then
    last_execute := c;
  end;

  progress[c].vs2 := vs2;
  progress[c].vs1 := vs1;
  progress[c].vd := vd;
  progress[c].age := 0;
  progress[c].delay := delay;
  channel_free[channel(c)] := delay + ROW_CYCLES * n;
  started := started + 1;
end;

-- Strided rows enter the sequencer once assembled and once the bank cycle of their write is free.
procedure strided_cycle(assemble: boolean; var entered: strided_row_t);
var i: row_count_t; p: phase_t;
begin
  for o: op_t do
    if o < started & program[o].kind = STRIDED_LOAD & !progress[o].done
       & !isundefined(progress[o].rows_entered) then
      alias x: progress[o] do
        if x.rows_entered < rows(o) then
          i := x.rows_entered;
          p := (cycle_phase + STRIDED_WRITE + PHASES * MAX_ROWS - ROW_CYCLES * i) % PHASES;
          if x.assembled & bits_free(calendar[p], STRIDED_WRITE, 1)
             & channel_free[LOAD_CHANNEL] <= CHANNEL_LEAD then
            set_bits(calendar[p], STRIDED_WRITE, 1);
            entered.op := o;
            entered.row := i;
            x.rows_entered := i + 1;
            x.assembled := false;
            use_channel(LOAD_CHANNEL);
            channel_free[LOAD_CHANNEL] := CHANNEL_LEAD + 1;
          elsif assemble then
            x.assembled := true;
          end;
        end;
      end;
    end;
  end;
end;

-- Everything that moves on an unfrozen cycle
procedure advance();
var s: 0..STRIDED_WRITE;
begin
  for o: op_t do
    if !isundefined(progress[o].age) then
      if progress[o].age = progress[o].delay + last_offset(o) + ROW_CYCLES * (rows(o) - 1) then
        undefine progress[o].age;
        undefine progress[o].delay;
        progress[o].done := true;
      else
        progress[o].age := progress[o].age + 1;
      end;
    end;
  end;

  -- strided row pipeline
  s := STRIDED_WRITE;
  while s > 1 do
    strided_pipe[s] := strided_pipe[s - 1];
    s := s - 1;
  end;
  undefine strided_pipe[1];

  -- scoreboard counters
  for r: reg_t do
    alias x: scoreboard[r] do
      if x.write_count > 0 then x.write_count := x.write_count - 1; end;
      if x.read_count > 0 then x.read_count := x.read_count - 1; end;
      if x.bypass_count > 0 then
        x.bypass_count := x.bypass_count - 1;
      end;
      if x.bypass_count = 0 then
        x.bypass := NONE;
        undefine x.writer;
      end;
    end;
  end;

  -- channels
  for c: channel_t do
    if channel_free[c] > 0 then
      channel_free[c] := channel_free[c] - 1;
    end;
  end;

  -- calendar
  for p: phase_t do
    calendar[p] := calendar[p] >> 1;
  end;
  cycle_phase := (cycle_phase + 1) % PHASES;
end;

function all_done(): boolean;
begin
  return started = op_count & forall o: op_t do o < op_count -> progress[o].done end;
end;

procedure final_check();
begin
  for r: reg_t do
    for m: row_t do
      for h: half_t do
        if bank[r][m][h] != expected(op_count, r, m, h) then
          error "register does not end with its last write";
        end;
      end;
    end;
  end;
end;

function strided_waiting(): boolean;
begin
  return exists o: op_t do
    o < started & program[o].kind = STRIDED_LOAD & !progress[o].done
    & !isundefined(progress[o].assembled) & !progress[o].assembled
    & progress[o].rows_entered < rows(o)
  end;
end;

-- Only load and store rows can cause a freeze.
function memory_rows_pending(): boolean;
begin
  return exists o: op_t do
    o < started & !progress[o].done & program[o].kind != EXECUTE
  end;
end;

-- One clock cycle. Decoded operations arrive during a freeze, every sequenced stage stops.
ruleset freeze_request: boolean; arrive: boolean; assemble: boolean do
  rule "cycle"
    !all_done()
    & (freeze_request -> freeze_allowed & memory_rows_pending())
    & (arrive -> arrived < op_count)
    & (assemble -> strided_waiting())
  ==>
  var entered: strided_row_t; before: op_count_t;
  begin
    if !freeze_lane then
      lane_cycle();
      undefine entered;
      strided_cycle(assemble, entered);
      if started < arrived then
        if start_steps < START_STEPS then
          start_steps := start_steps + 1;
        else
          before := started;
          try_start(started);
          if started != before then
            start_steps := 0;
          end;
        end;
      end;
      advance();
      strided_pipe[1] := entered;
      if all_done() then
        final_check();
      end;
    end;
    freeze_lane := freeze_top;
    freeze_top := freeze_request;
    if arrive then
      arrived := arrived + 1;
    end;
    if ROW_CYCLES = 2 & !freeze_lane then
      execute_row_before := channel_used[EXECUTE_CHANNEL];
    end;
    for b: bank_t do
      bank_used[b] := false;
    end;
    for c: channel_t do
      channel_used[c] := false;
    end;
  end;
end;

-- Programs

procedure set_op(o: op_t; kind: kind_t; vd: reg_t; vs2: reg_t; vs1: reg_t; vv: boolean; macc: boolean; sew: 0..1; halves: halves_t);
begin
  program[o].kind := kind;
  program[o].vd := vd;
  program[o].vs2 := vs2;
  program[o].vs1 := vs1;
  program[o].vv := vv;
  program[o].macc := macc;
  program[o].sew := sew;
  program[o].halves := halves;
  if kind != EXECUTE then
    undefine program[o].vs2;
  end;
  if kind != EXECUTE | !vv then
    undefine program[o].vs1;
  end;
  op_count := o + 1;
end;

procedure set_menu_op(o: op_t; m: 0..MENU - 1);
begin
  switch m
    case 0: set_op(o, LOAD, 0, 0, 0, false, false, 0, 4);          -- vle v0, 2 rows
    case 1: set_op(o, LOAD, 1, 0, 0, false, false, 0, 3);          -- vle v1, 1.5 rows
    case 2: set_op(o, STRIDED_LOAD, 1, 0, 0, false, false, 0, 4);  -- vlse v1, 2 rows
    case 3: set_op(o, EXECUTE, 1, 0, 0, false, true, 0, 4);        -- vmacc.vx v1, x, v0
    case 4: set_op(o, EXECUTE, 2, 1, 0, true, false, 0, 4);        -- vadd.vv v2, v1, v0
    case 5: set_op(o, EXECUTE, 1, 1, 0, false, false, 1, 3);       -- vadd.vx v1, v1, x at SEW 16
    case 6: set_op(o, EXECUTE, 0, 1, 1, true, true, 0, 2);         -- vmacc.vv v0, v1, v1, 1 row
    case 7: set_op(o, STORE, 1, 0, 0, false, false, 0, 4);         -- vse v1, 2 rows
    case 8: set_op(o, STORE, 0, 0, 0, false, false, 0, 17);        -- vse v0 at LMUL 2, 8.5 rows
  end;
end;

procedure set_program(p: 0..PROGRAMS - 1);
var m: 0..PROGRAMS - 1;
begin
  switch p
    case 0:
      -- vle v0, vmacc.vx v1, x, v0, vse v1
      set_op(0, LOAD, 0, 0, 0, false, false, 0, 4);
      set_op(1, EXECUTE, 1, 0, 0, false, true, 0, 4);
      set_op(2, STORE, 1, 0, 0, false, false, 0, 4);
    case 1:
      -- vmacc.vv v0, v2, v2 at LMUL 2 over 10 rows, then vse v0
      set_op(0, EXECUTE, 0, 2, 2, true, true, 0, 20);
      set_op(1, STORE, 0, 0, 0, false, false, 0, 20);
    case 2:
      -- vlse v1, then vadd.vx v1, v2, x and vse v1
      set_op(0, STRIDED_LOAD, 1, 0, 0, false, false, 0, 4);
      set_op(1, EXECUTE, 1, 2, 0, false, false, 0, 4);
      set_op(2, STORE, 1, 0, 0, false, false, 0, 4);
    case 3:
      -- vle v0 at LMUL 2 over 12 rows, then vadd.vx v2, v1, x reads the second register
      set_op(0, LOAD, 0, 0, 0, false, false, 0, 24);
      set_op(1, EXECUTE, 2, 1, 0, false, false, 0, 16);
    case 4:
      -- vle v1 of 1.5 rows, then vadd.vx v2, v1, x of 2 rows
      set_op(0, LOAD, 1, 0, 0, false, false, 0, 3);
      set_op(1, EXECUTE, 2, 1, 0, false, false, 0, 4);
    case 5:
      -- vadd.vx v1, v0, x, vadd.vx v2, v1, x, vse v2
      set_op(0, EXECUTE, 1, 0, 0, false, false, 0, 4);
      set_op(1, EXECUTE, 2, 1, 0, false, false, 0, 4);
      set_op(2, STORE, 2, 0, 0, false, false, 0, 4);
    else
      m := p - REVIEW_PROGRAMS;
      set_menu_op(0, m % MENU);
      set_menu_op(1, (m / MENU) % MENU);
      set_menu_op(2, m / (MENU * MENU));
  end;
end;

ruleset p: FIRST_PROGRAM..LAST_PROGRAM do
  startstate "program"
  begin
    undefine program;
    op_count := 0;
    set_program(p);
    arrived := 0;
    started := 0;
    start_steps := 0;
    undefine kept_delay;
    undefine last_load;
    undefine last_execute;
    for o: op_t do
      undefine progress[o];
      progress[o].done := o >= op_count;
      progress[o].vs2.select := NONE;
      progress[o].vs1.select := NONE;
      progress[o].vd.select := NONE;
    end;
    for c: channel_t do
      channel_free[c] := 0;
      channel_used[c] := false;
    end;
    strided_active := false;
    undefine strided_pipe;
    for r: reg_t do
      scoreboard[r].write_count := 0;
      scoreboard[r].read_count := 0;
      scoreboard[r].bypass_count := 0;
      scoreboard[r].bypass := NONE;
      undefine scoreboard[r].writer;
      scoreboard[r].busy := false;
      for m: row_t do
        for h: half_t do
          bank[r][m][h] := 0;
        end;
      end;
    end;
    for p: phase_t do
      calendar[p] := 0;
    end;
    for b: bank_t do
      bank_used[b] := false;
    end;
    cycle_phase := 0;
    execute_row_before := false;
    freeze_allowed := p < REVIEW_PROGRAMS;
    freeze_top := false;
    freeze_lane := false;
  end;
end;

-- Checks

liveness "every operation completes" all_done();

cover "an execute operation takes the load bypass"
  exists o: op_t do progress[o].vs2.select = LOAD_BYPASS end;

cover "an execute operation takes the result bypass"
  exists o: op_t do o < op_count & program[o].kind = EXECUTE & progress[o].vs2.select = RESULT_BYPASS end;

cover "a store takes the result register"
  exists o: op_t do o < op_count & program[o].kind = STORE & progress[o].vd.select = RESULT_BYPASS end;

cover "a chain is frozen"
  freeze_lane & exists o: op_t do !isundefined(progress[o].age) & program[o].kind = EXECUTE end;

cover "a writer waits for a strided load"
  started < arrived & writes_vd(started)
  & exists r: reg_t do scoreboard[r].busy & r = program[started].vd end;

cover "a start retries after a calendar collision"
  !isundefined(kept_delay);
