-- Reorder and credit protocol of the network interface, one message at a time.
-- VARIANT 0 is the design. 1 clears the reorder buffer on a host reset instead
-- of draining it, 2 has no reorder storage and delivers from the receive buffer.

const
  VARIANT: 0;
  NTAG: 2;
  NDEST: 2;
  NCRED: 1;
  RXCAP: 1;
  REQQ: 1;
  RSPQ: 1;
  NDATA: 2;
  EXPMAX: REQQ + NTAG + RSPQ;

type
  tag_t: 0..NTAG-1;
  dest_t: 0..NDEST-1;
  data_t: 0..NDATA-1;
  slot_state_t: enum { FREE, PENDING, FILLED };

  request_t: record
    dest: dest_t;
    data: data_t;
  end;

  message_t: record
    tag: tag_t;
    dest: dest_t;
    data: data_t;
  end;

  slot_t: record
    state: slot_state_t;
    drop: boolean;
    data: data_t;
  end;

  target_t: record
    valid: boolean;
    message: message_t;
  end;

var
  -- host and its side of the crossings
  expected: array [0..EXPMAX-1] of data_t;
  expected_count: 0..EXPMAX;
  request_queue: array [0..REQQ-1] of request_t;
  request_count: 0..REQQ;
  response_queue: array [0..RSPQ-1] of data_t;
  response_count: 0..RSPQ;

  -- network side of the interface
  rob: array [tag_t] of slot_t;
  head: tag_t;
  tail: tag_t;
  outstanding: 0..NTAG;
  credits: 0..NCRED;
  credit_return: 0..NCRED;
  receive: array [0..RXCAP-1] of message_t;
  receive_count: 0..RXCAP;
  receive_return: 0..RXCAP;

  -- router and targets
  inject: array [0..NCRED-1] of message_t;
  inject_count: 0..NCRED;
  receive_credits: 0..RXCAP;
  target: array [dest_t] of target_t;

  resets_allowed: boolean;

procedure clear_host_side();
begin
  expected_count := 0;
  undefine expected;
  request_count := 0;
  undefine request_queue;
  response_count := 0;
  undefine response_queue;
end;

procedure clear_network();
begin
  for t: tag_t do
    rob[t].state := FREE;
    rob[t].drop := false;
    undefine rob[t].data;
  end;
  head := 0;
  tail := 0;
  outstanding := 0;
  credits := NCRED;
  credit_return := 0;
  undefine receive;
  receive_count := 0;
  receive_return := 0;
  undefine inject;
  inject_count := 0;
  receive_credits := RXCAP;
  for d: dest_t do
    target[d].valid := false;
    undefine target[d].message;
  end;
end;

function live_tags(): 0..NTAG;
var count: 0..NTAG;
begin
  count := 0;
  for t: tag_t do
    if rob[t].state != FREE & !rob[t].drop then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure deliver(data: data_t);
begin
  assert response_count < RSPQ "response queue overflow";
  response_queue[response_count] := data;
  response_count := response_count + 1;
end;

startstate
begin
  clear_host_side();
  clear_network();
  resets_allowed := true;
end;

-- host issues
ruleset d: dest_t; v: data_t do
  rule "host request"
    request_count < REQQ & expected_count < EXPMAX
  ==>
  begin
    request_queue[request_count].dest := d;
    request_queue[request_count].data := v;
    request_count := request_count + 1;
    expected[expected_count] := v;
    expected_count := expected_count + 1;
  end;
end;

-- host takes a response in order
rule "host response"
  response_count > 0
==>
begin
  assert expected_count > 0 "response with nothing outstanding";
  assert response_queue[0] = expected[0] "response out of order or with wrong data";
  for i: 0..EXPMAX-1 do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    end;
  end;
  undefine expected[expected_count - 1];
  expected_count := expected_count - 1;
  for i: 0..RSPQ-1 do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i + 1];
    end;
  end;
  undefine response_queue[response_count - 1];
  response_count := response_count - 1;
end;

-- tag and credit taken together
rule "issue"
  request_count > 0 & credits > 0 & outstanding < NTAG
==>
begin
  assert rob[tail].state = FREE "tag still owned";
  rob[tail].state := PENDING;
  rob[tail].drop := false;
  inject[inject_count].tag := tail;
  inject[inject_count].dest := request_queue[0].dest;
  inject[inject_count].data := request_queue[0].data;
  inject_count := inject_count + 1;
  credits := credits - 1;
  tail := (tail + 1) % NTAG;
  outstanding := outstanding + 1;
  for i: 0..REQQ-1 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  undefine request_queue[request_count - 1];
  request_count := request_count - 1;
end;

rule "credit back"
  credit_return > 0
==>
begin
  credits := credits + 1;
  credit_return := credit_return - 1;
end;

-- router forwards to the target and frees the input slot
rule "route request"
  inject_count > 0 & !target[inject[0].dest].valid
==>
begin
  target[inject[0].dest].valid := true;
  target[inject[0].dest].message := inject[0];
  for i: 0..NCRED-1 do
    if i + 1 < inject_count then
      inject[i] := inject[i + 1];
    end;
  end;
  undefine inject[inject_count - 1];
  inject_count := inject_count - 1;
  credit_return := credit_return + 1;
end;

-- targets answer in any order
ruleset d: dest_t do
  rule "target response"
    target[d].valid & receive_credits > 0
  ==>
  begin
    receive[receive_count] := target[d].message;
    receive_count := receive_count + 1;
    receive_credits := receive_credits - 1;
    target[d].valid := false;
    undefine target[d].message;
  end;
end;

rule "receive credit back"
  receive_return > 0
==>
begin
  receive_credits := receive_credits + 1;
  receive_return := receive_return - 1;
end;

-- response into its reserved slot
rule "receive"
  VARIANT != 2 & receive_count > 0
==>
begin
  assert rob[receive[0].tag].state = PENDING "response for a tag that is not pending";
  rob[receive[0].tag].state := FILLED;
  rob[receive[0].tag].data := receive[0].data;
  for i: 0..RXCAP-1 do
    if i + 1 < receive_count then
      receive[i] := receive[i + 1];
    end;
  end;
  undefine receive[receive_count - 1];
  receive_count := receive_count - 1;
  receive_return := receive_return + 1;
end;

rule "deliver in order"
  VARIANT != 2 & rob[head].state = FILLED & (rob[head].drop | response_count < RSPQ)
==>
begin
  if !rob[head].drop then
    deliver(rob[head].data);
  end;
  rob[head].state := FREE;
  rob[head].drop := false;
  undefine rob[head].data;
  head := (head + 1) % NTAG;
  outstanding := outstanding - 1;
end;

-- no reorder storage: only the oldest tag may leave the receive buffer
rule "deliver from receive buffer"
  VARIANT = 2 & receive_count > 0 & receive[0].tag = head
  & (rob[head].drop | response_count < RSPQ)
==>
begin
  assert rob[head].state = PENDING "response for a tag that is not pending";
  if !rob[head].drop then
    deliver(receive[0].data);
  end;
  rob[head].state := FREE;
  rob[head].drop := false;
  head := (head + 1) % NTAG;
  outstanding := outstanding - 1;
  for i: 0..RXCAP-1 do
    if i + 1 < receive_count then
      receive[i] := receive[i + 1];
    end;
  end;
  undefine receive[receive_count - 1];
  receive_count := receive_count - 1;
  receive_return := receive_return + 1;
end;

-- host domain reset alone
rule "host reset"
  resets_allowed
==>
begin
  clear_host_side();
  if VARIANT = 1 then
    for t: tag_t do
      rob[t].state := FREE;
      rob[t].drop := false;
      undefine rob[t].data;
    end;
    head := 0;
    tail := 0;
    outstanding := 0;
  else
    for t: tag_t do
      if rob[t].state != FREE then
        rob[t].drop := true;
      end;
    end;
  end;
end;

-- router domain reset, network-wide
rule "router reset"
  resets_allowed
==>
begin
  clear_host_side();
  clear_network();
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- ownership
invariant "injection credits conserved"
  credits + credit_return + inject_count = NCRED;

invariant "receive credits conserved"
  receive_credits + receive_count + receive_return = RXCAP;

invariant "each pending tag has exactly one message"
  forall t: tag_t do
    (rob[t].state = PENDING) =
      ((exists i: 0..NCRED-1 do i < inject_count & inject[i].tag = t endexists)
      | (exists d: dest_t do target[d].valid & target[d].message.tag = t endexists)
      | (exists i: 0..RXCAP-1 do i < receive_count & receive[i].tag = t endexists))
  endforall;

invariant "no tag in two places"
  forall t: tag_t do
    forall d: dest_t do
      forall e: dest_t do
        (d != e & target[d].valid & target[e].valid)
          -> target[d].message.tag != target[e].message.tag
      endforall
    endforall
  endforall;

invariant "outstanding tags lie between head and tail"
  forall t: tag_t do
    (rob[t].state != FREE) = (((t + NTAG - head) % NTAG) < outstanding)
  endforall;

-- the host waits for every live request, once
invariant "host expectations match what is in flight"
  expected_count = request_count + live_tags() + response_count;

-- drained with no reset pending
liveness "traffic drains"
  !resets_allowed & expected_count = 0 & outstanding = 0;
