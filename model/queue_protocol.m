-- SIZES

const
  SQ_COUNT: 1;
  PORT_COUNT: 1;
  TAG_COUNT: 2;
  SQ_SIZE: 3;
  CQ_SIZE: 3;
  COMMAND_LIMIT: 3;
  FETCH_DEPTH: 2;
  LINK_DEPTH: 2;

type
  sq_t: scalarset(SQ_COUNT);
  port_t: scalarset(PORT_COUNT);
  tag_t: scalarset(TAG_COUNT);
  sq_slot_t: 0..SQ_SIZE-1;
  cq_slot_t: 0..CQ_SIZE-1;

  opcode_t: enum { READ, FLUSH };
  status_t: enum { SUCCESS, MEDIA_ERROR, ABORTED };
  outcome_t: enum { DISK_DONE, DISK_FAILED, DISK_DISCARDED };

-- HOST

  owner_t: enum { HOST_OWNS, BRIDGE_OWNS, BRIDGE_TOOK };

  sqe_t: record
    owner: owner_t;
    opcode: opcode_t;
    port: port_t;
  end;

  host_sq_t: record
    tail: sq_slot_t;
    head: sq_slot_t;
    slot: array[sq_slot_t] of sqe_t;
  end;

  -- outcome is written by the disk, so that the host can judge the status
  command_t: record
    busy: boolean;
    opcode: opcode_t;
    outcome: outcome_t;
    data_landed: boolean;
    write_pending: boolean;
  end;

  cqe_t: record
    phase: boolean;
    fresh: boolean;
    sq: sq_t;
    cid: sq_slot_t;
    status: status_t;
    sq_head: sq_slot_t;
  end;

  msix_t: record
    slot: cq_slot_t;
    phase: boolean;
  end;

-- BRIDGE

  queue_t: record
    tail: sq_slot_t;
    fetch: sq_slot_t;
    reported: sq_slot_t;
    skipped: boolean;
    skip_port: port_t;
  end;

  fetch_t: record
    sq: sq_t;
    slot: sq_slot_t;
    drop: boolean;
  end;

  tag_state_t: enum { TAG_FREE, TAG_HELD, TAG_ISSUED, TAG_FLUSH_WAIT, TAG_FLUSH_ISSUED, TAG_DONE };

  tag_context_t: record
    state: tag_state_t;
    sq: sq_t;
    cid: sq_slot_t;
    opcode: opcode_t;
    status: status_t;
    data_done: boolean;
    write_busy: boolean;
  end;

  port_mode_t: enum { PORT_RUN, PORT_RECOVER, PORT_FLUSH };

  bridge_port_t: record
    mode: port_mode_t;
    register_wait: boolean;
    log_sent: boolean;
    tag: array[tag_t] of tag_context_t;
  end;

  cqe_write_t: record
    busy: boolean;
    entry: cqe_t;
  end;

-- FIS FROM THE DISK

  fis_kind_t: enum { REGISTER, READ_DATA, SET_DEVICE_BITS, LOG_DATA };

  fis_t: record
    kind: fis_kind_t;
    err: boolean;
    tag: tag_t;
    done: array[tag_t] of boolean;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    fis: array[0..LINK_DEPTH-1] of fis_t;
  end;

-- DISK

  disk_tag_state_t: enum { DISK_IDLE, DISK_QUEUED, DISK_SENT_DATA };

  -- sq and cid come with the queued command for the outcome record only
  disk_tag_t: record
    state: disk_tag_state_t;
    opcode: opcode_t;
    sq: sq_t;
    cid: sq_slot_t;
  end;

  disk_t: record
    failed: boolean;
    failed_tag: tag_t;
    flushing: boolean;
    tag: array[tag_t] of disk_tag_t;
  end;

var
  host_sq: array[sq_t] of host_sq_t;
  command: array[sq_t] of array[sq_slot_t] of command_t;
  cq_memory: array[cq_slot_t] of cqe_t;
  host_cq_head: cq_slot_t;
  host_phase: boolean;
  head_doorbell_valid: boolean;
  head_doorbell: cq_slot_t;
  msix_valid: boolean;
  msix: msix_t;

  queue: array[sq_t] of queue_t;
  fetch: array[0..FETCH_DEPTH-1] of fetch_t;
  fetch_count: 0..FETCH_DEPTH;
  port: array[port_t] of bridge_port_t;
  cq_tail: cq_slot_t;
  cq_phase: boolean;
  cq_head: cq_slot_t;
  cqe_write: array[cq_slot_t] of cqe_write_t;

  from_disk: array[port_t] of link_t;
  disk: array[port_t] of disk_t;

-- HELPERS

function next_sq_slot(slot: sq_slot_t): sq_slot_t;
begin
  return (slot + 1) % SQ_SIZE;
end;

function next_cq_slot(slot: cq_slot_t): cq_slot_t;
begin
  return (slot + 1) % CQ_SIZE;
end;

function sq_distance(older: sq_slot_t; newer: sq_slot_t): sq_slot_t;
begin
  return (newer + SQ_SIZE - older) % SQ_SIZE;
end;

function outstanding_commands(): 0..COMMAND_LIMIT;
var
  count: 0..COMMAND_LIMIT;
begin
  count := 0;
  for q: sq_t do
    for c: sq_slot_t do
      if command[q][c].busy then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function port_has_free_tag(p: port_t): boolean;
begin
  return exists t: tag_t do port[p].tag[t].state = TAG_FREE endexists;
end;

function port_has_flush(p: port_t): boolean;
begin
  return exists t: tag_t do
    port[p].tag[t].state = TAG_FLUSH_WAIT | port[p].tag[t].state = TAG_FLUSH_ISSUED
  endexists;
end;

function port_has_queued(p: port_t): boolean;
begin
  return exists t: tag_t do port[p].tag[t].state = TAG_ISSUED endexists;
end;

function link_has_room(p: port_t): boolean;
begin
  return from_disk[p].count < LINK_DEPTH;
end;

procedure send_fis(p: port_t; fis: fis_t);
begin
  from_disk[p].fis[from_disk[p].count] := fis;
  from_disk[p].count := from_disk[p].count + 1;
end;

procedure send_register(p: port_t; err: boolean);
var
  fis: fis_t;
begin
  undefine fis;
  fis.kind := REGISTER;
  fis.err := err;
  send_fis(p, fis);
end;

procedure pop_fetch();
begin
  for i: 0..FETCH_DEPTH-2 do
    fetch[i] := fetch[i + 1];
  end;
  undefine fetch[FETCH_DEPTH - 1];
  fetch_count := fetch_count - 1;
end;

procedure free_tag(p: port_t; t: tag_t);
begin
  undefine port[p].tag[t];
  port[p].tag[t].state := TAG_FREE;
end;

procedure finish_tag(p: port_t; t: tag_t; status: status_t);
begin
  port[p].tag[t].state := TAG_DONE;
  port[p].tag[t].status := status;
end;

procedure idle_disk_tag(p: port_t; t: tag_t);
begin
  undefine disk[p].tag[t];
  disk[p].tag[t].state := DISK_IDLE;
end;

procedure record_outcome(p: port_t; t: tag_t; outcome: outcome_t);
begin
  command[disk[p].tag[t].sq][disk[p].tag[t].cid].outcome := outcome;
  idle_disk_tag(p, t);
end;

-- START

startstate
begin
  for q: sq_t do
    host_sq[q].tail := 0;
    host_sq[q].head := 0;
    for s: sq_slot_t do
      undefine host_sq[q].slot[s];
      host_sq[q].slot[s].owner := HOST_OWNS;
      undefine command[q][s];
      command[q][s].busy := false;
    end;
    undefine queue[q];
    queue[q].tail := 0;
    queue[q].fetch := 0;
    queue[q].reported := 0;
    queue[q].skipped := false;
  end;

  for s: cq_slot_t do
    undefine cq_memory[s];
    cq_memory[s].phase := false;
    cq_memory[s].fresh := false;
    undefine cqe_write[s];
    cqe_write[s].busy := false;
  end;
  host_cq_head := 0;
  host_phase := true;
  undefine head_doorbell;
  head_doorbell_valid := false;
  undefine msix;
  msix_valid := false;

  undefine fetch;
  fetch_count := 0;
  cq_tail := 0;
  cq_phase := true;
  cq_head := 0;

  for p: port_t do
    port[p].mode := PORT_RUN;
    port[p].register_wait := false;
    port[p].log_sent := false;
    undefine from_disk[p].fis;
    from_disk[p].count := 0;
    disk[p].failed := false;
    undefine disk[p].failed_tag;
    disk[p].flushing := false;
    for t: tag_t do
      free_tag(p, t);
      idle_disk_tag(p, t);
    end;
  end;
end;

-- HOST

-- The host uses the slot number as the CID, so it reuses a slot only once the command in it has completed.
ruleset q: sq_t; opcode: opcode_t; p: port_t do
  rule "host submits a command and writes the SQ tail doorbell"
    next_sq_slot(host_sq[q].tail) != host_sq[q].head
    & !command[q][host_sq[q].tail].busy
    & outstanding_commands() < COMMAND_LIMIT
  ==>
  var
    slot: sq_slot_t;
  begin
    slot := host_sq[q].tail;
    assert host_sq[q].slot[slot].owner = HOST_OWNS "host writes a slot it does not own";
    host_sq[q].slot[slot].owner := BRIDGE_OWNS;
    host_sq[q].slot[slot].opcode := opcode;
    host_sq[q].slot[slot].port := p;

    command[q][slot].busy := true;
    command[q][slot].opcode := opcode;
    command[q][slot].data_landed := false;
    command[q][slot].write_pending := false;

    host_sq[q].tail := next_sq_slot(slot);
    queue[q].tail := host_sq[q].tail;
  end;
endruleset;

rule "host consumes a CQE"
  cq_memory[host_cq_head].phase = host_phase & !head_doorbell_valid
==>
var
  entry: cqe_t;
  slot: sq_slot_t;
begin
  entry := cq_memory[host_cq_head];
  assert entry.fresh "host took a stale CQE";

  alias done: command[entry.sq][entry.cid] do
    assert done.busy "CQE for a command that is not outstanding";
    assert !done.write_pending "CQE visible while data is still being written to the buffer";
    if done.opcode = FLUSH then
      assert entry.status = SUCCESS "flush completed with an error";
    else
      assert !isundefined(done.outcome) "read completed without reaching the disk";
      switch done.outcome
      case DISK_DONE:
        assert entry.status = SUCCESS "read done at the disk completed with an error";
        assert done.data_landed "read completed ahead of its data";
      case DISK_FAILED:
        assert entry.status = MEDIA_ERROR "failed tag completed without its mapped status";
      case DISK_DISCARDED:
        assert entry.status = ABORTED "discarded tag completed without the abort status";
      endswitch;
    end;
    undefine done;
    done.busy := false;
  endalias;

  alias sq: host_sq[entry.sq] do
    assert sq_distance(sq.head, entry.sq_head) <= sq_distance(sq.head, sq.tail) "SQ head outside the host's entries";
    slot := sq.head;
    while slot != entry.sq_head do
      assert sq.slot[slot].owner = BRIDGE_TOOK "SQ head passes an entry the bridge has not taken";
      undefine sq.slot[slot];
      sq.slot[slot].owner := HOST_OWNS;
      slot := next_sq_slot(slot);
    end;
    sq.head := entry.sq_head;
  endalias;

  undefine cq_memory[host_cq_head];
  cq_memory[host_cq_head].phase := host_phase;
  cq_memory[host_cq_head].fresh := false;
  host_cq_head := next_cq_slot(host_cq_head);
  if host_cq_head = 0 then
    host_phase := !host_phase;
  end;
  head_doorbell := host_cq_head;
  head_doorbell_valid := true;
end;

rule "host takes an MSI-X request"
  msix_valid
==>
begin
  assert cq_memory[msix.slot].phase = msix.phase "MSI-X ahead of its CQE";
  undefine msix;
  msix_valid := false;
end;

-- INTAKE

rule "intake takes the CQ head doorbell"
  head_doorbell_valid
==>
begin
  cq_head := head_doorbell;
  undefine head_doorbell;
  head_doorbell_valid := false;
end;

-- FETCH ARBITER

ruleset q: sq_t do
  rule "arbiter grants an SQ"
    queue[q].fetch != queue[q].tail
    & fetch_count < FETCH_DEPTH
    & (!queue[q].skipped | port_has_free_tag(queue[q].skip_port))
  ==>
  begin
    fetch[fetch_count].sq := q;
    fetch[fetch_count].slot := queue[q].fetch;
    fetch[fetch_count].drop := false;
    fetch_count := fetch_count + 1;
    queue[q].fetch := next_sq_slot(queue[q].fetch);
    queue[q].skipped := false;
    undefine queue[q].skip_port;
  end;
endruleset;

-- TRANSLATOR

rule "translator drops a marked SQE"
  fetch_count > 0 & fetch[0].drop
==>
begin
  pop_fetch();
end;

ruleset t: tag_t do
  rule "translator takes an SQE into a free tag"
    fetch_count > 0
    & !fetch[0].drop
    & port[host_sq[fetch[0].sq].slot[fetch[0].slot].port].tag[t].state = TAG_FREE
  ==>
  var
    q: sq_t;
    slot: sq_slot_t;
  begin
    q := fetch[0].sq;
    slot := fetch[0].slot;
    alias entry: host_sq[q].slot[slot] do
      assert entry.owner = BRIDGE_OWNS "bridge fetched a slot the host has not handed over";
      assert slot = queue[q].reported "SQE taken out of slot order";
      alias context: port[entry.port].tag[t] do
        context.sq := q;
        context.cid := slot;
        context.opcode := entry.opcode;
        context.data_done := false;
        context.write_busy := false;
        if entry.opcode = FLUSH then
          context.state := TAG_FLUSH_WAIT;
        else
          context.state := TAG_HELD;
        end;
      endalias;
      entry.owner := BRIDGE_TOOK;
    endalias;
    queue[q].reported := next_sq_slot(slot);
    pop_fetch();
  end;
endruleset;

rule "translator finds no free tag"
  fetch_count > 0
  & !fetch[0].drop
  & !port_has_free_tag(host_sq[fetch[0].sq].slot[fetch[0].slot].port)
==>
var
  q: sq_t;
begin
  q := fetch[0].sq;
  assert host_sq[q].slot[fetch[0].slot].owner = BRIDGE_OWNS "bridge fetched a slot the host has not handed over";
  queue[q].fetch := fetch[0].slot;
  queue[q].skipped := true;
  queue[q].skip_port := host_sq[q].slot[fetch[0].slot].port;
  for i: 1..FETCH_DEPTH-1 do
    if i < fetch_count & fetch[i].sq = q then
      fetch[i].drop := true;
    end;
  end;
  pop_fetch();
end;

-- PORT ISSUE

-- The disk takes each command FIS as it is sent. The port sends one command at a
-- time and waits for the D2H Register FIS, so a queue towards the disk would add
-- only delay.
ruleset p: port_t; t: tag_t do
  rule "port issues READ FPDMA QUEUED"
    port[p].tag[t].state = TAG_HELD
    & port[p].mode = PORT_RUN
    & !port[p].register_wait
    & !port_has_flush(p)
    & link_has_room(p)
  ==>
  begin
    port[p].tag[t].state := TAG_ISSUED;
    port[p].register_wait := true;

    alias target: disk[p].tag[t] do
      if disk[p].failed then
        -- A queued command that meets the NCQ error state is aborted.
        command[port[p].tag[t].sq][port[p].tag[t].cid].outcome := DISK_DISCARDED;
        send_register(p, true);
      else
        assert !disk[p].flushing "queued command during FLUSH CACHE EXT";
        assert target.state = DISK_IDLE "queued command on a tag the disk still runs";
        target.state := DISK_QUEUED;
        target.opcode := port[p].tag[t].opcode;
        target.sq := port[p].tag[t].sq;
        target.cid := port[p].tag[t].cid;
        send_register(p, false);
      end;
    endalias;
  end;
endruleset;

ruleset p: port_t do
  rule "port issues FLUSH CACHE EXT"
    port[p].mode = PORT_RUN
    & !port[p].register_wait
    & (exists t: tag_t do port[p].tag[t].state = TAG_FLUSH_WAIT endexists)
    & !port_has_queued(p)
  ==>
  begin
    for t: tag_t do
      if port[p].tag[t].state = TAG_FLUSH_WAIT then
        port[p].tag[t].state := TAG_FLUSH_ISSUED;
      end;
    end;
    port[p].mode := PORT_FLUSH;
    port[p].register_wait := true;

    assert !disk[p].failed & !disk[p].flushing "FLUSH CACHE EXT in the wrong disk state";
    assert forall t: tag_t do disk[p].tag[t].state = DISK_IDLE end "FLUSH CACHE EXT with NCQ commands outstanding";
    disk[p].flushing := true;
  end;

  rule "port sends READ LOG EXT"
    port[p].mode = PORT_RECOVER
    & !port[p].log_sent
    & !port[p].register_wait
    & link_has_room(p)
  ==>
  var
    fis: fis_t;
  begin
    port[p].log_sent := true;

    assert disk[p].failed "READ LOG EXT with no NCQ error";
    undefine fis;
    fis.kind := LOG_DATA;
    fis.tag := disk[p].failed_tag;
    send_fis(p, fis);
    disk[p].failed := false;
    undefine disk[p].failed_tag;
  end;
endruleset;

-- PORT RECEIVE

ruleset p: port_t do
  rule "port takes a FIS from the disk"
    from_disk[p].count > 0
  ==>
  var
    fis: fis_t;
  begin
    fis := from_disk[p].fis[0];
    for i: 0..LINK_DEPTH-2 do
      from_disk[p].fis[i] := from_disk[p].fis[i + 1];
    end;
    undefine from_disk[p].fis[LINK_DEPTH - 1];
    from_disk[p].count := from_disk[p].count - 1;

    switch fis.kind
    case REGISTER:
      assert port[p].register_wait "D2H Register FIS with no command waiting";
      port[p].register_wait := false;
      if port[p].mode = PORT_FLUSH then
        assert !fis.err "flush failed at the disk";
        for t: tag_t do
          if port[p].tag[t].state = TAG_FLUSH_ISSUED then
            finish_tag(p, t, SUCCESS);
          end;
        end;
        port[p].mode := PORT_RUN;
      elsif fis.err & port[p].mode = PORT_RUN then
        port[p].mode := PORT_RECOVER;
        port[p].log_sent := false;
      end;

    case READ_DATA:
      assert port[p].mode = PORT_RUN "read data outside normal running";
      alias context: port[p].tag[fis.tag] do
        assert context.state = TAG_ISSUED & context.opcode = READ & !context.data_done "read data for a tag with no read outstanding";
        context.data_done := true;
        context.write_busy := true;
        command[context.sq][context.cid].write_pending := true;
      endalias;

    case SET_DEVICE_BITS:
      assert port[p].mode = PORT_RUN "Set Device Bits outside normal running";
      if fis.err then
        port[p].mode := PORT_RECOVER;
        port[p].log_sent := false;
      end;
      for t: tag_t do
        if fis.done[t] then
          assert port[p].tag[t].state = TAG_ISSUED & port[p].tag[t].data_done "Set Device Bits for a tag that is not outstanding";
          finish_tag(p, t, SUCCESS);
        end;
      end;

    case LOG_DATA:
      assert port[p].mode = PORT_RECOVER & port[p].log_sent "log data with no READ LOG EXT";
      assert port[p].tag[fis.tag].state = TAG_ISSUED "log names a tag that is not outstanding";
      for t: tag_t do
        if t = fis.tag then
          finish_tag(p, t, MEDIA_ERROR);
        elsif port[p].tag[t].state = TAG_ISSUED then
          finish_tag(p, t, ABORTED);
        end;
      end;
      port[p].mode := PORT_RUN;
      port[p].log_sent := false;
    endswitch;
  end;
endruleset;

-- WALKER

ruleset p: port_t; t: tag_t do
  rule "read data lands in host memory"
    port[p].tag[t].state != TAG_FREE & port[p].tag[t].write_busy
  ==>
  begin
    port[p].tag[t].write_busy := false;
    command[port[p].tag[t].sq][port[p].tag[t].cid].data_landed := true;
    command[port[p].tag[t].sq][port[p].tag[t].cid].write_pending := false;
  end;
endruleset;

-- COMPLETION POSTER

ruleset p: port_t; t: tag_t do
  rule "poster writes a CQE"
    port[p].tag[t].state = TAG_DONE
    & !port[p].tag[t].write_busy
    & next_cq_slot(cq_tail) != cq_head
  ==>
  begin
    assert next_cq_slot(cq_tail) != host_cq_head "CQE posted into a full CQ";
    assert !cqe_write[cq_tail].busy & !cq_memory[cq_tail].fresh "CQE written over an entry the host has not consumed";
    alias write: cqe_write[cq_tail] do
      write.busy := true;
      write.entry.phase := cq_phase;
      write.entry.fresh := true;
      write.entry.sq := port[p].tag[t].sq;
      write.entry.cid := port[p].tag[t].cid;
      write.entry.status := port[p].tag[t].status;
      write.entry.sq_head := queue[port[p].tag[t].sq].reported;
    endalias;
    free_tag(p, t);
    cq_tail := next_cq_slot(cq_tail);
    if cq_tail = 0 then
      cq_phase := !cq_phase;
    end;
  end;
endruleset;

ruleset s: cq_slot_t do
  rule "CQE lands and its write response returns"
    cqe_write[s].busy & !msix_valid
  ==>
  begin
    cq_memory[s] := cqe_write[s].entry;
    undefine cqe_write[s];
    cqe_write[s].busy := false;
    msix.slot := s;
    msix.phase := cq_memory[s].phase;
    msix_valid := true;
  end;
endruleset;

-- DISK

ruleset p: port_t; t: tag_t do
  rule "disk sends read data"
    !disk[p].failed
    & disk[p].tag[t].state = DISK_QUEUED
    & link_has_room(p)
  ==>
  var
    fis: fis_t;
  begin
    undefine fis;
    fis.kind := READ_DATA;
    fis.tag := t;
    send_fis(p, fis);
    disk[p].tag[t].state := DISK_SENT_DATA;
  end;

  rule "disk fails a tag"
    !disk[p].failed
    & disk[p].tag[t].state != DISK_IDLE
    & link_has_room(p)
  ==>
  var
    fis: fis_t;
  begin
    undefine fis;
    fis.kind := SET_DEVICE_BITS;
    fis.err := true;
    for u: tag_t do
      fis.done[u] := false;
      if u = t then
        record_outcome(p, u, DISK_FAILED);
      elsif disk[p].tag[u].state != DISK_IDLE then
        record_outcome(p, u, DISK_DISCARDED);
      end;
    end;
    send_fis(p, fis);
    disk[p].failed := true;
    disk[p].failed_tag := t;
  end;
endruleset;

ruleset p: port_t; t: tag_t; both: boolean do
  rule "disk completes tags with Set Device Bits"
    !disk[p].failed
    & disk[p].tag[t].state = DISK_SENT_DATA
    & (!both | exists u: tag_t do u != t & disk[p].tag[u].state = DISK_SENT_DATA endexists)
    & link_has_room(p)
  ==>
  var
    fis: fis_t;
  begin
    undefine fis;
    fis.kind := SET_DEVICE_BITS;
    fis.err := false;
    for u: tag_t do
      fis.done[u] := u = t | (both & disk[p].tag[u].state = DISK_SENT_DATA);
      if fis.done[u] then
        record_outcome(p, u, DISK_DONE);
      end;
    end;
    send_fis(p, fis);
  end;
endruleset;

ruleset p: port_t do
  rule "disk finishes FLUSH CACHE EXT"
    disk[p].flushing & link_has_room(p)
  ==>
  begin
    disk[p].flushing := false;
    send_register(p, false);
  end;
endruleset;

-- PROPERTIES

liveness "every command can complete"
  forall q: sq_t do
    forall c: sq_slot_t do
      !command[q][c].busy
    end
  end;
