-- DMA beat queue of the scratchpad, one core clock cycle a step, with the
-- DMA side on the rising edges of clk_dma and any grant pattern of the banks.
-- The core side hands beats and room to the DMA side only at falling edges.
-- VARIANT 0 is the design. 1 delivers read beats in the order they complete,
-- 2 raises ready with one free entry, 3 keeps the answers to beats accepted
-- before a DMA reset, 4 counts a read word done when it is granted, 5 lets the
-- DMA reset pin rise before a core clock edge has seen it.

const
  VARIANT: 0;
  SLOTS: 2;
  QUEUE: 2;
  IDS: 4;
  EXPMAX: QUEUE + 1;
  SYNC: 1;

type
  slot_t: 0..SLOTS-1;
  entry_t: 0..QUEUE-1;
  pointer_t: 0..2*QUEUE-1;
  id_t: 0..IDS-1;
  hold_t: 0..SYNC;

  entry_state_t: record
    valid: boolean;
    write: boolean;
    done: array [slot_t] of boolean;
    drop: boolean;
    id: id_t;
  end;

  -- a read word in its bank's input register or in its read cycle
  read_word_t: record
    valid: boolean;
    entry: entry_t;
    id: id_t;
  end;

  dma_in_t: record
    valid: boolean;
    write: boolean;
    id: id_t;
  end;

var
  -- core domain
  queue: array [entry_t] of entry_state_t;
  head: pointer_t;
  tail: pointer_t;
  slot_pointer: array [slot_t] of pointer_t;
  bank_stage: array [slot_t] of read_word_t;
  read_stage: array [slot_t] of read_word_t;
  phase: 0..1;
  out_valid: boolean;
  out_id: id_t;
  space: boolean;

  -- DMA domain
  dma_in: dma_in_t;
  ready: boolean;
  -- the core reset as the port's ready sees it, set at a rising edge of
  -- clk_dma once the core's synchroniser is released, cleared at once
  core_up: boolean;

  -- resets: the core's synchroniser counts edges left until release,
  -- dma_run's stages sample the DMA reset pin on the core clock, and the
  -- DMA side's reset follows dma_run one core edge later
  core_hold: hold_t;
  dma_pin: boolean;
  dma_pin_seen: boolean;
  dma_run_first: boolean;
  dma_run: boolean;
  dma_side_reset: boolean;

  -- ghost: the read beats that the DMA master waits for, in order
  expected: array [0..EXPMAX-1] of id_t;
  expected_count: 0..EXPMAX;
  next_id: id_t;
  -- ghost: the master's pin has fallen and the next rising edge of clk_dma
  -- belongs to the old traffic
  dma_dropping: boolean;

  resets_allowed: boolean;

function count(): 0..QUEUE;
begin
  return (tail + 2*QUEUE - head) % (2*QUEUE);
end;

procedure clear_word(var word: read_word_t);
begin
  word.valid := false;
  undefine word.entry;
  undefine word.id;
end;

procedure free_entry(e: entry_t);
begin
  queue[e].valid := false;
  undefine queue[e].write;
  undefine queue[e].done;
  undefine queue[e].drop;
  undefine queue[e].id;
end;

procedure clear_out();
begin
  out_valid := false;
  undefine out_id;
end;

procedure clear_core();
begin
  clear_out();
  space := false;
  for e: entry_t do
    free_entry(e);
  end;
  head := 0;
  tail := 0;
  for s: slot_t do
    slot_pointer[s] := 0;
    clear_word(bank_stage[s]);
    clear_word(read_stage[s]);
  end;
end;

procedure clear_dma_in();
begin
  dma_in.valid := false;
  undefine dma_in.write;
  undefine dma_in.id;
end;

procedure clear_expected();
begin
  expected_count := 0;
  undefine expected;
end;

function complete(e: entry_t): boolean;
begin
  return queue[e].valid & forall s: slot_t do queue[e].done[s] endforall;
end;

procedure deliver(id: id_t);
begin
  assert expected_count > 0 "read beat delivered that nobody waits for";
  assert expected[0] = id "read beats delivered out of order";
  for i: 0..EXPMAX-1 do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    endif;
  end;
  undefine expected[expected_count - 1];
  expected_count := expected_count - 1;
end;

function live_reads(): 0..EXPMAX;
var total: 0..EXPMAX;
begin
  total := 0;
  if phase = 1 & dma_in.valid & !dma_in.write then total := total + 1; endif;
  if out_valid then total := total + 1; endif;
  for e: entry_t do
    if queue[e].valid & !queue[e].write & !queue[e].drop then total := total + 1; endif;
  end;
  return total;
end;

function dma_takes(): boolean;
begin
  return dma_run & phase = 0 & !dma_side_reset & ready & core_up;
end;

startstate
begin
  clear_core();
  clear_dma_in();
  clear_expected();
  phase := 0;
  ready := false;
  core_up := true;
  core_hold := 0;
  dma_pin := false;
  dma_pin_seen := false;
  dma_run_first := true;
  dma_run := true;
  dma_side_reset := false;
  next_id := 0;
  dma_dropping := false;
  resets_allowed := true;
end;

-- One edge of the core clock. grant0 and grant1 say whether each slot's
-- request is served in this cycle. The DMA offers nothing (0), a read beat (1)
-- or a write beat (2), which is taken only at a rising edge of clk_dma with
-- ready high.
ruleset grant0: 0..1; grant1: 0..1; dma_op: 0..2 do
  rule "clock"
    (grant0 = 0 | slot_pointer[0] != tail) & (grant1 = 0 | slot_pointer[1] != tail)
    & (dma_op = 0 | dma_takes())
  ==>
  var
    grant: array [slot_t] of boolean;
    next_bank_stage: array [slot_t] of read_word_t;
    core_running: boolean;
    dma_edge: boolean;
    dma_up: boolean;
    accept: boolean;
    found: boolean;
    e: entry_t;
  begin
    core_running := core_hold = 0;
    dma_up := !dma_side_reset;
    dma_edge := dma_run & phase = 0;
    grant[0] := grant0 = 1;
    grant[1] := grant1 = 1;

    -- read words return two edges after their grant
    for s: slot_t do
      if read_stage[s].valid then
        e := read_stage[s].entry;
        assert queue[e].valid & !queue[e].write & queue[e].id = read_stage[s].id
          "read word returns to a beat that does not own it";
        assert VARIANT = 4 | !queue[e].done[s] "read word returns twice";
        queue[e].done[s] := true;
      endif;
    end;
    read_stage := bank_stage;

    -- granted words leave their slots
    for s: slot_t do
      clear_word(next_bank_stage[s]);
      if grant[s] then
        e := slot_pointer[s] % QUEUE;
        if queue[e].write | VARIANT = 4 then
          queue[e].done[s] := true;
        endif;
        if !queue[e].write then
          next_bank_stage[s].valid := true;
          next_bank_stage[s].entry := e;
          next_bank_stage[s].id := queue[e].id;
        endif;
        slot_pointer[s] := (slot_pointer[s] + 1) % (2*QUEUE);
      endif;
    end;
    bank_stage := next_bank_stage;

    -- a DMA reset drops the answers to what was accepted before it
    if !dma_run & VARIANT != 3 then
      for e2: entry_t do
        if queue[e2].valid then
          queue[e2].drop := true;
        endif;
      end;
    endif;

    -- the oldest beat is freed once complete, a read beat only into the
    -- handoff register, which is loaded at every falling edge of clk_dma
    if phase = 1 then
      clear_out();
    endif;
    if VARIANT = 1 then
      found := false;
      for e2: entry_t do
        if !found & complete(e2) & !queue[e2].write & !queue[e2].drop & phase = 1 & dma_run then
          found := true;
          out_valid := true;
          out_id := queue[e2].id;
          free_entry(e2);
        endif;
      end;
      while count() > 0 & !queue[head % QUEUE].valid do
        head := (head + 1) % (2*QUEUE);
      end;
    endif;
    if count() > 0 then
      e := head % QUEUE;
      if complete(e) then
        if queue[e].write | queue[e].drop then
          free_entry(e);
          head := (head + 1) % (2*QUEUE);
        elsif phase = 1 & dma_run & !out_valid then
          out_valid := true;
          out_id := queue[e].id;
          free_entry(e);
          head := (head + 1) % (2*QUEUE);
        endif;
      endif;
    endif;

    -- a beat taken at the last rising edge of clk_dma enters at the falling one
    if phase = 1 & dma_in.valid & core_running then
      assert count() < QUEUE "DMA queue overflow";
      e := tail % QUEUE;
      queue[e].valid := true;
      queue[e].write := dma_in.write;
      queue[e].drop := !dma_run & VARIANT != 3;
      queue[e].id := dma_in.id;
      for s: slot_t do
        queue[e].done[s] := false;
      end;
      tail := (tail + 1) % (2*QUEUE);
    endif;

    -- room for a beat taken at the next rising edge and for the one that
    -- ready then lets in
    if !dma_run then
      space := false;
    elsif phase = 1 then
      if VARIANT = 2 then
        space := core_running & count() < QUEUE;
      else
        space := core_running & count() + (ready ? 1 : 0) < QUEUE;
      endif;
    endif;
    if !dma_run then
      clear_out();
    endif;

    -- DMA side at the rising edge of clk_dma. The only edge in its reset is
    -- the one that releases it. The master drops the beat and the answer of
    -- the first edge after its pin falls.
    if dma_edge then
      if dma_up then
        if out_valid & !dma_dropping then
          deliver(out_id);
        endif;
        accept := ready & core_up & dma_op != 0;
        if accept then
          dma_in.valid := true;
          dma_in.write := dma_op = 2;
          dma_in.id := next_id;
          next_id := (next_id + 1) % IDS;
          if dma_op = 1 & !dma_dropping then
            assert expected_count < EXPMAX "DMA master waits for too many beats";
            expected[expected_count] := dma_in.id;
            expected_count := expected_count + 1;
          endif;
        else
          clear_dma_in();
        endif;
      else
        assert !space & !out_valid "DMA side released while its inputs are high";
        clear_dma_in();
      endif;
      ready := space;
      core_up := core_running;
      clear_out();
      dma_dropping := false;
    endif;

    -- the DMA side's reset, where clk_dma has just fallen or stopped
    dma_side_reset := !dma_run;
    if dma_side_reset then
      ready := false;
    endif;

    -- clock divider and dma_run, which takes the pin at this edge
    if dma_run then
      phase := 1 - phase;
    else
      phase := 0;
    endif;
    dma_run := dma_run_first;
    dma_run_first := !dma_pin;
    if dma_pin then
      dma_pin_seen := true;
    endif;

    if core_hold > 0 then
      core_hold := core_hold - 1;
    endif;
  end;
end;

-- core reset alone, from the edge at which its synchroniser asserts, over one
-- more edge at least
rule "core reset"
  resets_allowed
==>
begin
  core_hold := SYNC;
  core_up := false;
  clear_core();
  clear_expected();
end;

-- DMA reset alone: the master drops the reads it waits for, dma_run stops
-- clk_dma two core edges later and the DMA side takes the reset at the third.
-- The pin stays low over one core edge at least.
rule "dma reset"
  resets_allowed & !dma_pin
==>
begin
  dma_pin := true;
  dma_pin_seen := false;
  dma_dropping := true;
  clear_expected();
end;

rule "dma reset ends"
  dma_pin & (dma_pin_seen | VARIANT = 5)
==>
begin
  dma_pin := false;
  dma_pin_seen := false;
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

invariant "slots lie between head and tail"
  forall s: slot_t do
    (slot_pointer[s] + 2*QUEUE - head) % (2*QUEUE) <= count()
  endforall;

invariant "entries valid exactly between head and tail"
  VARIANT = 1 |
  forall e: entry_t do
    queue[e].valid = (((e + 2*QUEUE - head) % QUEUE) < count())
  endforall;

-- once both domains run, the DMA master waits for exactly the live read beats
invariant "wait list matches the live reads"
  core_hold > 0 | dma_pin | dma_dropping | !dma_run_first | !dma_run | dma_side_reset
  | expected_count = live_reads();

liveness "traffic drains"
  !resets_allowed & !dma_pin & count() = 0 & expected_count = 0 & !out_valid;
