-- SIZES

const
  CQ_COUNT: 2;
  CQ_SIZE_MAX: 3;
  COMMAND_MAX: 4;
  DOORBELL_DEPTH: 2;

type
  cq_t: 0..CQ_COUNT-1;
  cq_slot_t: 0..CQ_SIZE_MAX-1;
  count_t: 0..COMMAND_MAX;
  kind_t: enum { COMPLETION, HEAD_DOORBELL };

  pointer_t: record
    tail: cq_slot_t;
    phase: boolean;
    head: cq_slot_t;
  end;

  -- data is the word read in S1, and the record to write in S2 and S3
  stage_t: record
    valid: boolean;
    kind: kind_t;
    cq: cq_t;
    head: cq_slot_t;
    data: pointer_t;
  end;

  cqe_t: record
    phase: boolean;
    fresh: boolean;
  end;

  doorbell_t: record
    cq: cq_t;
    head: cq_slot_t;
  end;

-- TABLES

var
  pointer: array[cq_t] of pointer_t;
  full: array[cq_t] of boolean;
  ready: array[cq_t] of count_t;

-- PIPELINE

var
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;

-- HOST

var
  outstanding: array[cq_t] of count_t;
  cq_memory: array[cq_t] of array[cq_slot_t] of cqe_t;
  host_head: array[cq_t] of cq_slot_t;
  host_phase: array[cq_t] of boolean;
  rung_head: array[cq_t] of cq_slot_t;
  doorbell: array[0..DOORBELL_DEPTH-1] of doorbell_t;
  doorbell_count: 0..DOORBELL_DEPTH;

-- REFERENCE RECORD

var
  expected: array[cq_t] of pointer_t;

-- CONFIGURATION

-- CQ 0 has three slots and CQ 1 two, and each can be offered two completions more than it holds.
function cq_size(cq: cq_t): cq_slot_t;
begin
  if cq = 0 then
    return 3;
  else
    return 2;
  end;
end;

function command_limit(cq: cq_t): count_t;
begin
  return cq_size(cq) + 1;
end;

function next_slot(cq: cq_t; slot: cq_slot_t): cq_slot_t;
begin
  if slot + 1 = cq_size(cq) then
    return 0;
  else
    return slot + 1;
  end;
end;

function is_full(cq: cq_t; word: pointer_t): boolean;
begin
  return next_slot(cq, word.tail) = word.head;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- CQE WRITE

procedure post(cq: cq_t; slot: cq_slot_t; phase: boolean);
begin
  assert !cq_memory[cq][slot].fresh "CQE written over an entry the host has not consumed";
  assert slot = expected[cq].tail & phase = expected[cq].phase "CQE out of slot order or with a wrong phase";
  cq_memory[cq][slot].phase := phase;
  cq_memory[cq][slot].fresh := true;
  expected[cq].tail := next_slot(cq, slot);
  if expected[cq].tail = 0 then
    expected[cq].phase := !expected[cq].phase;
  end;
end;

-- ONE CLK_CORE CYCLE

procedure clock(entering: stage_t);
var
  word: pointer_t;
  result: stage_t;
  incoming: stage_t;
begin
  clear_stage(result);
  incoming := entering;

  -- S1: data from the register file, forwarding from S2 then S3
  if stage1.valid then
    word := stage1.data;
    if stage3.valid & stage3.cq = stage1.cq then
      word := stage3.data;
    end;
    if stage2.valid & stage2.cq = stage1.cq then
      word := stage2.data;
    end;

    if stage1.kind = HEAD_DOORBELL then
      word.head := stage1.head;
    elsif is_full(stage1.cq, word) then
      -- Admitted before the full flag was set, so it goes back to wait.
      ready[stage1.cq] := ready[stage1.cq] + 1;
    else
      post(stage1.cq, word.tail, word.phase);
      word.tail := next_slot(stage1.cq, word.tail);
      if word.tail = 0 then
        word.phase := !word.phase;
      end;
    end;
    full[stage1.cq] := is_full(stage1.cq, word);

    result.valid := true;
    result.kind := stage1.kind;
    result.cq := stage1.cq;
    result.data := word;
  end;

  -- S0 read sees the word before this cycle's write
  if incoming.valid then
    incoming.data := pointer[incoming.cq];
  end;

  -- S2 write back
  if stage2.valid then
    pointer[stage2.cq] := stage2.data;
  end;

  stage3 := stage2;
  stage2 := result;
  stage1 := incoming;
end;

-- START

startstate
begin
  for cq: cq_t do
    pointer[cq].tail := 0;
    pointer[cq].phase := true;
    pointer[cq].head := 0;
    expected[cq] := pointer[cq];
    full[cq] := false;
    ready[cq] := 0;
    outstanding[cq] := 0;
    host_head[cq] := 0;
    host_phase[cq] := true;
    rung_head[cq] := 0;
    for slot: cq_slot_t do
      cq_memory[cq][slot].phase := false;
      cq_memory[cq][slot].fresh := false;
    end;
  end;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  undefine doorbell;
  doorbell_count := 0;
end;

-- PORTS

ruleset cq: cq_t do
  rule "command for the CQ completes at its disk"
    outstanding[cq] < command_limit(cq)
  ==>
  begin
    outstanding[cq] := outstanding[cq] + 1;
    ready[cq] := ready[cq] + 1;
  end;
endruleset;

-- CLOCK

rule "cycle, doorbell enters"
  doorbell_count > 0
==>
var
  entering: stage_t;
begin
  undefine entering;
  entering.valid := true;
  entering.kind := HEAD_DOORBELL;
  entering.cq := doorbell[0].cq;
  entering.head := doorbell[0].head;
  expected[entering.cq].head := entering.head;
  for index: 0..DOORBELL_DEPTH-2 do
    doorbell[index] := doorbell[index + 1];
  end;
  undefine doorbell[DOORBELL_DEPTH - 1];
  doorbell_count := doorbell_count - 1;
  clock(entering);
end;

ruleset cq: cq_t do
  rule "cycle, completion enters"
    doorbell_count = 0 & ready[cq] > 0 & !full[cq]
  ==>
  var
    entering: stage_t;
  begin
    undefine entering;
    entering.valid := true;
    entering.kind := COMPLETION;
    entering.cq := cq;
    ready[cq] := ready[cq] - 1;
    clock(entering);
  end;
endruleset;

rule "cycle, nothing enters"
  doorbell_count = 0
==>
var
  entering: stage_t;
begin
  clear_stage(entering);
  clock(entering);
end;

-- HOST

ruleset cq: cq_t do
  rule "host consumes a CQE"
    cq_memory[cq][host_head[cq]].phase = host_phase[cq]
  ==>
  begin
    assert cq_memory[cq][host_head[cq]].fresh "host took a stale CQE";
    outstanding[cq] := outstanding[cq] - 1;
    cq_memory[cq][host_head[cq]].fresh := false;
    host_head[cq] := next_slot(cq, host_head[cq]);
    if host_head[cq] = 0 then
      host_phase[cq] := !host_phase[cq];
    end;
  end;

  rule "host writes the CQ head doorbell"
    rung_head[cq] != host_head[cq] & doorbell_count < DOORBELL_DEPTH
  ==>
  begin
    doorbell[doorbell_count].cq := cq;
    doorbell[doorbell_count].head := host_head[cq];
    doorbell_count := doorbell_count + 1;
    rung_head[cq] := host_head[cq];
  end;
endruleset;

-- PROPERTIES

invariant "pointer record is current once no update is in flight"
  forall cq: cq_t do
    (stage1.valid & stage1.cq = cq) | (stage2.valid & stage2.cq = cq) | pointer[cq] = expected[cq]
  end;

invariant "full flag matches the record once no update is in flight"
  forall cq: cq_t do
    (stage1.valid & stage1.cq = cq) | (stage2.valid & stage2.cq = cq) | full[cq] = is_full(cq, expected[cq])
  end;

liveness "every completion can reach the host"
  forall cq: cq_t do
    outstanding[cq] = 0
  end;
