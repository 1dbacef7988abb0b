-- Miss and fill protocol between the banks, txc_l2 and the L2

-- Time moves in ticks, and any number of other steps can happen between two
-- ticks. The L2 answers within L2_LATENCY ticks, and the drain is a count of
-- DRAIN_TICKS ticks, as in txc_l2.
const
  BANKS: 2;
  LINES_PER_BANK: 2;
  L2_DEPTH: 2;
  L2_LATENCY: 2;
  DRAIN_TICKS: 3;

  -- A bank takes its reset two registers after txc_l2. Were rst_n low at no
  -- rising edge, a miss pulse of the old run could reach txc_l2 after its own
  -- reset. The interface rules that out, and OLD_MISS_IGNORED stands for it.
  OLD_MISS_IGNORED: true;

type
  bank_id: 0..BANKS-1;
  line_id: 0..BANKS*LINES_PER_BANK-1;
  slot_id: 0..L2_DEPTH-1;
  tick_count: 0..DRAIN_TICKS;
  age_count: 0..L2_LATENCY;

  bank_state: enum { BANK_IDLE, BANK_WAIT };

  bank_record: record
    state: bank_state;
    line: line_id;
    in_reset: boolean;
    fill_valid: boolean;
    fill_line: line_id;
    fill_ticks: 0..1;
  end;

  l2_entry: record
    valid: boolean;
    id: bank_id;
    line: line_id;
    age: age_count;
  end;

var
  bank: array [bank_id] of bank_record;

  pending: array [bank_id] of boolean;
  pending_line: array [bank_id] of line_id;
  outstanding: array [bank_id] of boolean;
  next_bank: bank_id;
  drain: tick_count;

  req_valid: boolean;
  req_id: bank_id;
  req_line: line_id;

  port_valid: boolean;
  port_id: bank_id;
  port_line: line_id;

  l2: array [slot_id] of l2_entry;

  resets_allowed: boolean;

-- helpers

function bank_of(line: line_id): bank_id;
begin
  return line / LINES_PER_BANK;
end;

function any_bank_in_reset(): boolean;
begin
  return exists b: bank_id do bank[b].in_reset endexists;
end;

procedure clear_bank(b: bank_id);
begin
  bank[b].state := BANK_IDLE;
  undefine bank[b].line;
  bank[b].in_reset := false;
  bank[b].fill_valid := false;
  undefine bank[b].fill_line;
  undefine bank[b].fill_ticks;
end;

procedure clear_l2_control();
begin
  for b: bank_id do
    pending[b] := false;
    undefine pending_line[b];
    outstanding[b] := false;
    bank[b].fill_valid := false;
    undefine bank[b].fill_line;
    undefine bank[b].fill_ticks;
  endfor;
  next_bank := 0;
  req_valid := false;
  undefine req_id;
  undefine req_line;
  port_valid := false;
  undefine port_id;
  undefine port_line;
end;

startstate
  for b: bank_id do
    clear_bank(b);
  endfor;
  clear_l2_control();
  drain := 0;
  for s: slot_id do
    l2[s].valid := false;
    undefine l2[s].id;
    undefine l2[s].line;
    undefine l2[s].age;
  endfor;
  resets_allowed := true;
endstartstate;

-- bank misses

ruleset b: bank_id; line: line_id do
  rule "bank miss"
    bank[b].state = BANK_IDLE & bank_of(line) = b
  ==>
  begin
    bank[b].state := BANK_WAIT;
    bank[b].line := line;
    if !(OLD_MISS_IGNORED & bank[b].in_reset) then
      assert !pending[b] & !outstanding[b]
             "miss pulse while a miss is outstanding";
      pending[b] := true;
      pending_line[b] := line;
      outstanding[b] := true;
    endif;
  end;
endruleset;

-- request arbitration

ruleset b: bank_id do
  rule "send request"
    drain = 0 & !req_valid & pending[b] &
    forall k: bank_id do
      (k != b & pending[k]) ->
        (b + BANKS - next_bank) % BANKS < (k + BANKS - next_bank) % BANKS
    endforall
  ==>
  begin
    req_valid := true;
    req_id := b;
    req_line := pending_line[b];
    pending[b] := false;
    undefine pending_line[b];
    next_bank := (b + 1) % BANKS;
  end;
endruleset;

ruleset s: slot_id do
  rule "L2 accepts request"
    req_valid & !l2[s].valid &
    forall t: slot_id do t < s -> l2[t].valid endforall
  ==>
  begin
    assert forall t: slot_id do !(l2[t].valid & l2[t].id = req_id) endforall
           "L2 holds two requests of one bank";
    l2[s].valid := true;
    l2[s].id := req_id;
    l2[s].line := req_line;
    l2[s].age := 0;
    req_valid := false;
    undefine req_id;
    undefine req_line;
  end;
endruleset;

-- fills, in any order

ruleset s: slot_id do
  rule "L2 answers"
    l2[s].valid & !port_valid
  ==>
  begin
    port_valid := true;
    port_id := l2[s].id;
    port_line := l2[s].line;
    l2[s].valid := false;
    undefine l2[s].id;
    undefine l2[s].line;
    undefine l2[s].age;
  end;
endruleset;

rule "txc_l2 takes fill"
  port_valid
==>
begin
  if drain = 0 & outstanding[port_id] then
    assert !pending[port_id] "fill for a miss whose request was not sent";
    assert !bank[port_id].fill_valid "second fill for one miss";
    bank[port_id].fill_valid := true;
    bank[port_id].fill_line := port_line;
    bank[port_id].fill_ticks := 0;
    outstanding[port_id] := false;
  endif;
  port_valid := false;
  undefine port_id;
  undefine port_line;
end;

ruleset b: bank_id do
  rule "bank takes fill"
    bank[b].fill_valid
  ==>
  begin
    assert bank[b].state = BANK_WAIT "fill with no miss outstanding";
    assert bank[b].fill_line = bank[b].line
           "line written with the data of another line";
    bank[b].state := BANK_IDLE;
    undefine bank[b].line;
    bank[b].fill_valid := false;
    undefine bank[b].fill_line;
    undefine bank[b].fill_ticks;
  end;
endruleset;

-- reset of the cache alone

rule "reset"
  resets_allowed
==>
begin
  clear_l2_control();
  drain := DRAIN_TICKS;
  for b: bank_id do
    bank[b].in_reset := true;
  endfor;
end;

ruleset b: bank_id do
  rule "bank reset"
    bank[b].in_reset
  ==>
  begin
    clear_bank(b);
  end;
endruleset;

-- The liveness check below would be met by a reset alone. Resets can be
-- switched off for good, so every state also has to reach idle without one.
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- time

-- A fill taken for a south bank passes the south stage and reaches the bank
-- a tick later. Every bank may take that path here, so a taken fill stays on
-- its way across at most one tick.
rule "tick"
  !port_valid & !any_bank_in_reset() &
  forall b: bank_id do !bank[b].fill_valid | bank[b].fill_ticks = 0 endforall &
  forall s: slot_id do !l2[s].valid | l2[s].age < L2_LATENCY endforall
==>
begin
  for s: slot_id do
    if l2[s].valid then
      l2[s].age := l2[s].age + 1;
    endif;
  endfor;
  if drain > 0 then
    drain := drain - 1;
  endif;
  for b: bank_id do
    if bank[b].fill_valid then
      bank[b].fill_ticks := 1;
    endif;
  endfor;
end;

-- properties

invariant "txc_l2 tracks exactly the misses of the banks"
  forall b: bank_id do
    !bank[b].in_reset ->
      ((bank[b].state = BANK_WAIT) = (outstanding[b] | bank[b].fill_valid))
  endforall;

liveness "every miss is answered"
  forall b: bank_id do bank[b].state = BANK_IDLE endforall &
  forall s: slot_id do !l2[s].valid endforall &
  !req_valid & !port_valid;
