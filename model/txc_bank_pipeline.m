-- Bank pipeline, one rule firing per clock cycle

-- One set of two ways, three lines so that a fill has to evict. A fill always
-- carries the data of the line that missed (txc_l2_protocol.m checks that).
const
  LINES: 3;
  WAYS: 2;
  IN_DEPTH: 4;
  OUT_DEPTH: 3;
  LAND_DEPTH: 3;
  SEQS: IN_DEPTH + OUT_DEPTH + LAND_DEPTH + 1;

  -- earliest fill write, in cycles after the cycle in which miss_valid is
  -- high
  FILL_GAP: 1;

  -- cycles from the fill write to the replay's tag read
  REPLAY_GAP: 1;

  -- A bypassed entry is written into the input queue as issued, because it
  -- has to be replayed if it misses.
  BYPASS_KEEPS_ENTRY: true;

type
  line_id: 0..LINES-1;
  way_id: 0..WAYS-1;
  seq_id: 0..SEQS-1;
  in_count: 0..IN_DEPTH;
  out_count: 0..OUT_DEPTH;
  land_count: 0..LAND_DEPTH;
  gap_count: 0..FILL_GAP;
  replay_count: 0..REPLAY_GAP;
  room_count: 0..OUT_DEPTH+4;

  entry: record
    valid: boolean;
    line: line_id;
    seq: seq_id;
  end;

  tag_stage: record
    e: entry;
    queued: boolean;
    match: array [way_id] of boolean;
  end;

  way_stage: record
    e: entry;
    way: way_id;
  end;

  data_stage: record
    e: entry;
    data: line_id;
  end;

var
  -- port registers
  in_reg: entry;
  fill_reg: boolean;
  rsp_credit_reg: boolean;
  flush_credit_reg: boolean;
  miss_reg: boolean;
  rsp_reg: boolean;

  -- input queue, slot 0 is the oldest, the first issued_count slots are issued
  queue: array [0..IN_DEPTH-1] of entry;
  queue_count: in_count;
  issued_count: in_count;

  -- pipeline
  tag_out: tag_stage;
  compare: way_stage;
  data_out: data_stage;
  selected: data_stage;
  weight: data_stage;

  out_queue: array [0..OUT_DEPTH-1] of data_stage;
  out_queue_count: out_count;
  rsp_credits: land_count;

  -- tables
  tag: array [way_id] of line_id;
  tag_valid: array [way_id] of boolean;
  data: array [way_id] of line_id;
  lru: way_id;

  -- miss
  missing: boolean;
  miss_entry: entry;
  victim: way_id;
  fill_wait: gap_count;
  replay_wait: replay_count;

  -- outside the bank
  flush_credits: in_count;
  landing_count: land_count;
  next_seq: seq_id;

-- helpers

procedure clear_entry(var e: entry);
begin
  e.valid := false;
  undefine e.line;
  undefine e.seq;
end;

procedure clear_tag_stage(var s: tag_stage);
begin
  clear_entry(s.e);
  undefine s.queued;
  undefine s.match;
end;

procedure clear_way_stage(var s: way_stage);
begin
  clear_entry(s.e);
  undefine s.way;
end;

procedure clear_data_stage(var s: data_stage);
begin
  clear_entry(s.e);
  undefine s.data;
end;

procedure step_seq(var e: entry);
begin
  if e.valid then
    assert e.seq > 0 "response out of order";
    e.seq := e.seq - 1;
  endif;
end;

-- Keep the oldest entry at sequence 0 so that the state does not carry a
-- free-running count.
procedure retire_seq();
begin
  step_seq(in_reg);
  for i: 0..IN_DEPTH-1 do step_seq(queue[i]); endfor;
  step_seq(tag_out.e);
  step_seq(compare.e);
  step_seq(data_out.e);
  step_seq(selected.e);
  step_seq(weight.e);
  for i: 0..OUT_DEPTH-1 do step_seq(out_queue[i].e); endfor;
  step_seq(miss_entry);
  next_seq := next_seq - 1;
end;

procedure send_response(r: data_stage);
begin
  assert r.data = r.e.line "response with the data of another line";
  assert r.e.seq = 0 "response out of order";
  rsp_reg := true;
  rsp_credits := rsp_credits - 1;
  retire_seq();
end;

function line_present(line: line_id): boolean;
begin
  return exists w: way_id do tag_valid[w] & tag[w] = line endexists;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if tag_out.e.valid then n := n + 1; endif;
  if compare.e.valid then n := n + 1; endif;
  if data_out.e.valid then n := n + 1; endif;
  if selected.e.valid then n := n + 1; endif;
  if weight.e.valid then n := n + 1; endif;
  return n;
end;

function bank_idle(): boolean;
begin
  return !in_reg.valid & queue_count = 0 & in_flight() = 0 &
         out_queue_count = 0 & !missing & !fill_reg & !rsp_reg &
         !flush_credit_reg & !rsp_credit_reg & !miss_reg;
end;

procedure pop_queue();
begin
  for i: 0..IN_DEPTH-1 do
    if i + 1 < IN_DEPTH then queue[i] := queue[i + 1]; endif;
  endfor;
  clear_entry(queue[IN_DEPTH-1]);
  queue_count := queue_count - 1;
end;

startstate
  clear_entry(in_reg);
  fill_reg := false;
  rsp_credit_reg := false;
  flush_credit_reg := false;
  miss_reg := false;
  rsp_reg := false;
  for i: 0..IN_DEPTH-1 do clear_entry(queue[i]); endfor;
  queue_count := 0;
  issued_count := 0;
  clear_tag_stage(tag_out);
  clear_way_stage(compare);
  clear_data_stage(data_out);
  clear_data_stage(selected);
  clear_data_stage(weight);
  for i: 0..OUT_DEPTH-1 do clear_data_stage(out_queue[i]); endfor;
  out_queue_count := 0;
  rsp_credits := LAND_DEPTH;
  for w: way_id do
    undefine tag[w];
    tag_valid[w] := false;
    undefine data[w];
  endfor;
  lru := 0;
  missing := false;
  clear_entry(miss_entry);
  undefine victim;
  undefine fill_wait;
  undefine replay_wait;
  flush_credits := IN_DEPTH;
  landing_count := 0;
  next_seq := 0;
endstartstate;

-- one clock edge

-- send is the line of an entry arriving at the port, or LINES for none. fill
-- brings the fill, and take has txc_rsp take the head of the landing FIFO.
ruleset send: 0..LINES; fill: boolean; take: boolean do
  rule "clock"
    (send = LINES | flush_credits > 0) &
    (!fill | (missing & !fill_reg & fill_wait + 1 >= FILL_GAP)) &
    (!take | landing_count > 0)
  ==>
  var
    filling: boolean;
    was_missing: boolean;
    read_tag: array [way_id] of line_id;
    hit: boolean;
    missed: boolean;
    issue: boolean;
    room: room_count;
    next_tag: tag_stage;
    response: data_stage;
  begin
    filling := fill_reg;
    was_missing := missing;
    read_tag := tag;
    missed := false;

    -- outside the bank
    if rsp_reg then landing_count := landing_count + 1; endif;
    if take then landing_count := landing_count - 1; endif;
    if flush_credit_reg then flush_credits := flush_credits + 1; endif;

    -- port registers that only pulse
    rsp_reg := false;
    flush_credit_reg := false;
    miss_reg := false;
    if rsp_credit_reg then rsp_credits := rsp_credits + 1; endif;
    rsp_credit_reg := take;

    -- sum stage and output queue
    clear_data_stage(response);
    if out_queue_count > 0 & rsp_credits > 0 then
      response := out_queue[0];
      for i: 0..OUT_DEPTH-1 do
        if i + 1 < OUT_DEPTH then out_queue[i] := out_queue[i + 1]; endif;
      endfor;
      clear_data_stage(out_queue[OUT_DEPTH-1]);
      out_queue_count := out_queue_count - 1;
    endif;
    if weight.e.valid then
      if out_queue_count = 0 & !response.e.valid & rsp_credits > 0 then
        response := weight;
      else
        assert out_queue_count < OUT_DEPTH "output queue overflow";
        out_queue[out_queue_count] := weight;
        out_queue_count := out_queue_count + 1;
      endif;
    endif;
    clear_data_stage(weight);
    if response.e.valid then
      send_response(response);
    endif;

    weight := selected;
    selected := data_out;

    -- data read
    if compare.e.valid then
      assert !filling "data read in the fill cycle";
      data_out.e := compare.e;
      data_out.data := data[compare.way];
    else
      clear_data_stage(data_out);
    endif;

    -- tag compare
    clear_way_stage(compare);
    if tag_out.e.valid then
      hit := false;
      for w: way_id do
        if tag_out.match[w] & tag_valid[w] then
          assert !hit "hit in two ways";
          hit := true;
          compare.way := w;
        endif;
      endfor;
      if hit then
        assert tag[compare.way] = tag_out.e.line "hit on a stale tag";
        compare.e := tag_out.e;
        lru := (compare.way + 1) % WAYS;
        flush_credit_reg := true;
        if tag_out.queued then
          assert queue[0].seq = tag_out.e.seq "hit entry is not the oldest";
          pop_queue();
          issued_count := issued_count - 1;
        endif;
      else
        assert !line_present(tag_out.e.line) "miss on a line that is present";
        assert !missing "second miss outstanding";
        missed := true;
        missing := true;
        miss_entry := tag_out.e;
        miss_reg := true;
        fill_wait := 0;
        victim := lru;
        for w := WAYS-1 to 0 by -1 do
          if !tag_valid[w] then victim := w; endif;
        endfor;
        assert tag_out.queued "missed entry was not kept in the input queue";
        assert queue[0].seq = tag_out.e.seq "missed entry is not the oldest";
        issued_count := 0;
      endif;
    endif;

    -- fill write
    if filling then
      tag[victim] := miss_entry.line;
      data[victim] := miss_entry.line;
      tag_valid[victim] := true;
      missing := false;
      undefine victim;
      undefine fill_wait;
      if REPLAY_GAP = 0 then replay_wait := 0; else replay_wait := 1; endif;
    elsif missing & !missed & fill_wait < FILL_GAP then
      fill_wait := fill_wait + 1;
    endif;
    fill_reg := fill;

    -- issue, from the queue or bypassing it from the input register
    room := out_queue_count;
    if compare.e.valid then room := room + 1; endif;
    if data_out.e.valid then room := room + 1; endif;
    if selected.e.valid then room := room + 1; endif;
    if weight.e.valid then room := room + 1; endif;
    issue := !missed & room < OUT_DEPTH + rsp_credits &
             (issued_count < queue_count | in_reg.valid);
    if was_missing then
      issue := issue & filling & REPLAY_GAP = 0;
    elsif !isundefined(replay_wait) then
      issue := issue & replay_wait >= REPLAY_GAP;
    endif;

    clear_tag_stage(next_tag);
    if issue then
      if !isundefined(replay_wait) then
        assert issued_count = 0 & queue_count > 0 &
               queue[0].seq = miss_entry.seq
               "replay does not start with the missed entry";
        clear_entry(miss_entry);
        undefine replay_wait;
      endif;
      if issued_count < queue_count then
        next_tag.e := queue[issued_count];
        next_tag.queued := true;
        issued_count := issued_count + 1;
      else
        next_tag.e := in_reg;
        next_tag.queued := BYPASS_KEEPS_ENTRY;
        if BYPASS_KEEPS_ENTRY then
          assert queue_count < IN_DEPTH "input queue overflow";
          queue[queue_count] := in_reg;
          queue_count := queue_count + 1;
          issued_count := issued_count + 1;
        endif;
        clear_entry(in_reg);
      endif;
      for w: way_id do
        next_tag.match[w] := !isundefined(read_tag[w]) &
                             read_tag[w] = next_tag.e.line;
      endfor;
    endif;
    tag_out := next_tag;
    if !isundefined(replay_wait) & !filling & !issue then
      if replay_wait < REPLAY_GAP then replay_wait := replay_wait + 1; endif;
    endif;

    -- input register into the queue
    if in_reg.valid then
      assert queue_count < IN_DEPTH "input queue overflow";
      queue[queue_count] := in_reg;
      queue_count := queue_count + 1;
      clear_entry(in_reg);
    endif;
    if send < LINES then
      flush_credits := flush_credits - 1;
      in_reg.valid := true;
      in_reg.line := send;
      in_reg.seq := next_seq;
      next_seq := next_seq + 1;
    endif;
  end;
endruleset;

rule "invalidate"
  bank_idle() & exists w: way_id do tag_valid[w] endexists
==>
begin
  for w: way_id do
    tag_valid[w] := false;
  endfor;
end;

-- properties

invariant "a line in at most one way"
  forall v: way_id do forall w: way_id do
    (v != w & tag_valid[v] & tag_valid[w]) -> tag[v] != tag[w]
  endforall endforall;

invariant "a valid way holds the data of its tag"
  forall w: way_id do tag_valid[w] -> data[w] = tag[w] endforall;

invariant "credits match the queues"
  flush_credits + queue_count + (in_reg.valid ? 1 : 0) +
    (flush_credit_reg ? 1 : 0) +
    (tag_out.e.valid & !tag_out.queued ? 1 : 0) = IN_DEPTH &
  rsp_credits + landing_count + (rsp_reg ? 1 : 0) +
    (rsp_credit_reg ? 1 : 0) = LAND_DEPTH;

liveness "the bank drains"
  bank_idle();
