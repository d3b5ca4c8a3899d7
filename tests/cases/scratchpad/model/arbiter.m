-- Bank arbitration of the scratchpad's crossbar, one core clock cycle a step.
-- VARIANT 0 is the design. 1 serves each bank in fixed requester order
-- without age, 2 serves it round-robin.

const
  VARIANT: 0;
  REQS: 4;
  BANKS: 2;

type
  req_t: 0..REQS-1;
  bank_t: 0..BANKS-1;

  request_t: record
    valid: boolean;
    bank: bank_t;
  end;

var
  request: array [req_t] of request_t;
  waiting: array [req_t] of boolean;
  before: array [req_t] of array [req_t] of boolean;
  last: array [bank_t] of req_t;

  -- ghost: cycles that each request has waited
  age: array [req_t] of 0..REQS;

-- i is served before j at a bank they share
function ahead(i: req_t; j: req_t): boolean;
begin
  if VARIANT = 1 then return i < j; endif;
  if VARIANT = 2 then return (i + REQS - last[request[i].bank] - 1) % REQS < (j + REQS - last[request[j].bank] - 1) % REQS; endif;
  if waiting[i] & waiting[j] then return before[i][j]; endif;
  if waiting[i] then return true; endif;
  if waiting[j] then return false; endif;
  return i < j;
end;

function wins(r: req_t): boolean;
begin
  if !request[r].valid then return false; endif;
  for j: req_t do
    if j != r & request[j].valid then
      if request[j].bank = request[r].bank & !ahead(r, j) then return false; endif;
    endif;
  end;
  return true;
end;

startstate
begin
  for r: req_t do
    request[r].valid := false;
    undefine request[r].bank;
    waiting[r] := false;
    age[r] := 0;
  end;
  undefine before;
  for b: bank_t do
    last[b] := REQS - 1;
  end;
end;

-- A requester holds its request until it is served and may then offer the
-- next one at once: op 0 offers nothing, op b+1 a request to bank b.
ruleset op0: 0..BANKS; op1: 0..BANKS; op2: 0..BANKS; op3: 0..BANKS do
  rule "clock"
    (op0 = 0 | !request[0].valid | wins(0)) & (op1 = 0 | !request[1].valid | wins(1))
    & (op2 = 0 | !request[2].valid | wins(2)) & (op3 = 0 | !request[3].valid | wins(3))
  ==>
  var
    grant: array [req_t] of boolean;
    next_waiting: array [req_t] of boolean;
    next_before: array [req_t] of array [req_t] of boolean;
    winner: 0..REQS;
    op: 0..BANKS;
  begin
    for r: req_t do
      grant[r] := wins(r);
    end;

    -- each bank serves its oldest request, ties in requester order
    for b: bank_t do
      winner := REQS;
      for r: req_t do
        if grant[r] & request[r].bank = b then
          assert winner = REQS "two grants at one bank";
          winner := r;
        endif;
      end;
      for r: req_t do
        if request[r].valid & request[r].bank = b then
          assert winner != REQS "a bank with requests serves none";
          if r != winner then
            assert age[winner] > age[r] | (age[winner] = age[r] & winner < r)
              "a request served ahead of an older one, or of a tie in lower requester order";
          endif;
        endif;
      end;
      if VARIANT = 2 & winner != REQS then
        last[b] := winner;
      endif;
    end;

    for r: req_t do
      next_waiting[r] := request[r].valid & !grant[r];
    end;
    undefine next_before;
    for i: req_t do
      for j: req_t do
        if i != j & next_waiting[i] & next_waiting[j] then
          next_before[i][j] := ahead(i, j);
        endif;
      end;
    end;

    for r: req_t do
      if next_waiting[r] then
        assert age[r] < REQS - 1 "a request waits longer than the other requesters can take";
        age[r] := age[r] + 1;
      else
        age[r] := 0;
      endif;
    end;

    for r: req_t do
      switch r
        case 0: op := op0;
        case 1: op := op1;
        case 2: op := op2;
        else op := op3;
      endswitch;
      if grant[r] | !request[r].valid then
        request[r].valid := op != 0;
        if op != 0 then request[r].bank := op - 1; else undefine request[r].bank; endif;
      endif;
    end;
    waiting := next_waiting;
    before := next_before;
  end;
end;

-- the design's pair bits order the waiting requests totally, by their ages
invariant "waiting requests ordered by age"
  VARIANT != 0 |
  forall i: req_t do forall j: req_t do
    (i != j & waiting[i] & waiting[j]) ->
      (before[i][j] = !before[j][i]
       & (before[i][j] -> (age[i] > age[j] | (age[i] = age[j] & i < j))))
  endforall endforall;
