const
  -- symbol shape
  D: 2;
  M: 5;
  C: (M + 1) / 2;
  W: D * C;
  TONES: D * M;

  -- queue and input pipeline
  QDEPTH: 5;
  ROOM: 4;
  PIPE: 2;

  -- symbol numbers wrap at IDS, so D^IDS must be 1 modulo W - 1
  IDS: 4;

  -- 1 lets either port pause any cycle, 0 runs both at full rate
  STALLS: 1;

  -- 0 none, 1 no hazard check, 2 read starts before the last write
  FAULT: 0;

type
  id_t: 0..IDS - 1;
  word_t: 0..W - 1;
  count_t: 0..W;
  tone_t: 0..TONES - 1;
  tones_t: 0..TONES;
  column_t: 0..C - 1;
  row_t: 0..D - 1;
  bank_t: 0..1;
  queue_count_t: 0..QDEPTH;

  tone_rec: record
    id: id_t;
    t: tone_t;
  end;

  half_rec: record
    id: id_t;
    c: column_t;
  end;

  word_rec: record
    id: id_t;
    j: word_t;
  end;

  entry_rec: record
    id: id_t;
    q: word_t;
    j: word_t;
    addr: word_t;
  end;

var
  -- input side
  in_active: boolean;
  in_id: id_t;
  in_t: tones_t;
  room_reg: boolean;
  ready_reg: boolean;
  pipe: array [0..PIPE - 1] of tone_rec;

  -- pairing buffer, one slot per row
  pairing: array [row_t] of half_rec;

  -- write queue, head at 0
  queue: array [0..QDEPTH - 1] of entry_rec;
  queue_count: queue_count_t;
  wr_q: word_t;
  wr_addr: word_t;
  wr_last: id_t;

  -- both banks, by physical word
  mem: array [word_t] of word_rec;

  -- read side
  rd_active: boolean;
  rd_id: id_t;
  rd_count: count_t;
  rd_addr: word_t;
  done_id: id_t;

-- read step of a symbol; its write step is the previous symbol's read step, 1 for symbol 0
function stride(id: id_t): word_t;
var
  s: word_t;
  n: 0..IDS;
begin
  s := D % (W - 1);
  n := 0;
  while n < id do
    s := (s * D) % (W - 1);
    n := n + 1;
  end;
  return s;
end;

function previous(id: id_t): id_t;
begin
  return (id + IDS - 1) % IDS;
end;

function next(id: id_t): id_t;
begin
  return (id + 1) % IDS;
end;

function bank_of(addr: word_t): bank_t;
begin
  return (addr % 2 + (addr / 2) % 2 + (addr / 4) % 2) % 2;
end;

function step(addr: word_t; id: id_t): word_t;
begin
  return (addr + stride(id)) % (W - 1);
end;

function hazard_clear(e: entry_rec): boolean;
begin
  if FAULT = 1 then
    return true;
  end;
  if done_id = previous(e.id) then
    return true;
  end;
  return rd_active & rd_id = previous(e.id) & rd_count > e.q;
end;

function in_flight(): 0..IDS;
begin
  return (in_id + IDS - done_id) % IDS;
end;

startstate
begin
  assert stride(IDS - 1) = 1 "symbol numbers must wrap with the stride";
  in_active := false;
  in_id := IDS - 1;
  in_t := 0;
  room_reg := true;
  ready_reg := true;
  undefine pipe;
  undefine pairing;
  undefine queue;
  queue_count := 0;
  wr_q := 0;
  wr_addr := 0;
  wr_last := IDS - 1;
  undefine mem;
  rd_active := false;
  undefine rd_id;
  undefine rd_count;
  undefine rd_addr;
  done_id := IDS - 1;
end;

ruleset tone_offered: boolean; read_requested: boolean do
rule "cycle"
  true
==>
var
  read_fire: boolean;
  write_fire: boolean;
  start_read: boolean;
  start_symbol: boolean;
  head: entry_rec;
  tone: tone_rec;
  row: row_t;
  column: 0..M - 1;
  word: entry_rec;
  room_next: boolean;
  stage: 0..PIPE - 1;
begin
  -- decisions from the registered state
  read_fire := (read_requested | STALLS = 0) & rd_active;
  start_read := !rd_active & wr_last = next(done_id);
  if FAULT = 2 then
    start_read := !rd_active & exists a: word_t do !isundefined(mem[a].id) & mem[a].id = next(done_id) end;
  end;

  -- read wins its bank, the queue head writes if its bank is free and the hazard rule allows
  write_fire := false;
  if queue_count > 0 then
    head := queue[0];
    if hazard_clear(head) & !(read_fire & bank_of(rd_addr) = bank_of(head.addr)) then
      write_fire := true;
    end;
  end;

  -- bank read
  if read_fire then
    assert !isundefined(mem[rd_addr].id) "data: read of a word that holds no symbol";
    assert mem[rd_addr].id = rd_id "data: read returns another symbol";
    assert mem[rd_addr].j = rd_count "order: read out of codeword order";
    undefine mem[rd_addr];
    rd_count := rd_count + 1;
    if rd_count = W then
      done_id := rd_id;
      rd_active := false;
      undefine rd_id;
      undefine rd_count;
      undefine rd_addr;
    elsif rd_count = W - 1 then
      rd_addr := W - 1;
    else
      rd_addr := step(rd_addr, rd_id);
    end;
  end;

  -- bank write
  if write_fire then
    assert isundefined(mem[head.addr].id) "ownership: write overtakes the read of its word";
    mem[head.addr].id := head.id;
    mem[head.addr].j := head.j;
    if head.q = W - 1 then
      wr_last := head.id;
    end;
    for i := 0 to QDEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QDEPTH - 1];
    queue_count := queue_count - 1;
  end;

  -- read symbol start
  if start_read then
    rd_active := true;
    rd_id := next(done_id);
    rd_count := 0;
    rd_addr := 0;
  end;

  -- tone into the pairing buffer
  if !isundefined(pipe[PIPE - 1].id) then
    tone := pipe[PIPE - 1];
    row := tone.t % D;
    column := tone.t / D;
    undefine word;
    if column % 2 = 0 & column < M - 1 then
      assert isundefined(pairing[row].id) "pairing slot still full";
      pairing[row].id := tone.id;
      pairing[row].c := column / 2;
    elsif column % 2 = 1 then
      assert !isundefined(pairing[row].id) "odd tone without its pair";
      assert pairing[row].id = tone.id & pairing[row].c = column / 2 "odd tone paired with a wrong tone";
      undefine pairing[row];
      word.id := tone.id;
      word.j := row * C + column / 2;
    else
      word.id := tone.id;
      word.j := row * C + column / 2;
    end;

    -- push, with the write address stepping by the previous symbol's stride
    if !isundefined(word.id) then
      assert queue_count < QDEPTH "write queue overflow";
      word.q := wr_q;
      if wr_q = W - 1 then
        word.addr := W - 1;
        wr_q := 0;
        wr_addr := 0;
      else
        word.addr := wr_addr;
        wr_q := wr_q + 1;
        wr_addr := step(wr_addr, previous(word.id));
      end;
      queue[queue_count] := word;
      queue_count := queue_count + 1;
    end;
  end;

  -- pipeline and detector
  stage := PIPE - 1;
  while stage > 0 do
    pipe[stage] := pipe[stage - 1];
    stage := stage - 1;
  end;
  undefine pipe[0];
  start_symbol := !in_active & in_flight() <= 1;
  if (tone_offered | STALLS = 0) & ready_reg & (in_active | start_symbol) then
    if !in_active then
      in_active := true;
      in_id := next(in_id);
      in_t := 0;
    end;
    pipe[0].id := in_id;
    pipe[0].t := in_t;
    in_t := in_t + 1;
    if in_t = TONES then
      in_active := false;
      in_t := 0;
    end;
  end;

  -- registered room and ready
  room_next := QDEPTH - queue_count >= ROOM;
  ready_reg := room_reg;
  room_reg := room_next;
end;
end;

invariant "at most two symbols in the pair"
  in_flight() <= 2;

invariant "input never held at full rate"
  STALLS = 1 | room_reg;

-- at full rate the detector never stops, so the drain check applies only with stalls
liveness "symbols in flight complete"
  STALLS = 0 | !in_active & queue_count = 0 & !rd_active & done_id = in_id
  & forall i: 0..PIPE - 1 do isundefined(pipe[i].id) end;
