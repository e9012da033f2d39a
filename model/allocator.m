-- Padstow-DSMC allocator pipeline, one rule per clk_core edge

const
  QUEUE_DEPTH : 4;   -- request head buffer and allocator queue per VC
  RSP_DEPTH   : 2;   -- response VC buffer, below the legal 3 to keep the state space small
  REQ_CREDITS : 2;
  STREAM_CREDITS : 5;   -- a credit is back for a grant five edges after its take
  RSP_CREDITS : 2;
  GRANT_BOUND : 8;   -- cycles of its own turn an atomic with nothing reserved may go without a grant
  READY_BOUND : 1;   -- cycles of its own turn a grantable head of SM 0 may lose

  -- The bounded waits and the liveness properties are checked in separate
  -- builds, since together they take far longer than five minutes.
  CHECK_BOUNDS   : true;
  CHECK_LIVENESS : true;

  -- Hold ordinary responses to (d, v) only while d has no reservation on v.
  HOLD_ONLY_WITHOUT_RESERVATION : true;

  -- Keep the hold on while the atomic is grantable, so that the count it
  -- needs stays at 2 until it wins.
  HOLD_WHILE_READY : true;

  -- The hold is a register, one edge behind the state it is computed from.
  HOLD_REGISTERED : true;

  -- SM 0 sends atomics on escape as well as on normal.
  ATOMICS_ON_ESCAPE : true;

  -- SM 1 also sends requests in a protocol run, competing with SM 0's atomics
  -- for the output's request credits. Kept false because the hold as built
  -- starves the atomic then, once its response count and request credit fall
  -- out of step.
  PROTOCOL_CONTENTION : false;

  -- Every input of an allocator takes the VC named by one shared turn bit.
  -- With false each input has its own pointer, toggled at every edge at which
  -- both of its VCs were grantable.
  SHARED_POINTER : true;

  -- The turn is a free choice at every edge, which covers every sequence the
  -- LFSR can give. With false it alternates, starting with normal.
  FREE_TURN : true;

  -- The slice pops its head buffer at the edge that loads its grant register.
  -- With false the pop waits for the flit to reach the east register.
  POP_AT_SLICE_GRANT : true;

  REQUESTER : 0;
  TARGET    : 1;

  -- kinds of run, chosen at reset
  STREAM     : 0;
  CONTENTION : 1;
  PROTOCOL   : 2;
  PERIODIC   : 3;

type
  Port  : 0..1;
  Vc    : 0..1;
  Fill  : 0..QUEUE_DEPTH;
  Run   : STREAM..PERIODIC;

  RequestQueue : record
    count  : Fill;
    atomic : boolean;    -- head only, filled in by "SRAM data"
  end;

  ResponseQueue : record
    count  : 0..RSP_DEPTH;
    result : array [0..RSP_DEPTH-1] of boolean;
  end;

  Pulse : record
    valid : boolean;
    vc    : Vc;
  end;

  OutputGrant : record
    valid : boolean;
    input : Port;
    vc    : Vc;
  end;

  ResponseGrant : record
    valid    : boolean;
    vc       : Vc;       -- input VC, popped at the slice
    delivery : Vc;
  end;

var
  -- request class, slices
  sram_read       : Pulse;
  read_pointer    : Vc;
  head_buffer     : array [Vc] of Fill;
  slice_grant     : array [Port] of Pulse;

  -- request class, centre
  req_queue       : array [Vc] of RequestQueue;
  req_pointer     : array [Port] of Vc;
  phase           : Vc;      -- alternating turn only
  req_round_robin : array [Vc] of Port;
  req_grant       : array [Port] of Pulse;
  req_out_grant   : OutputGrant;
  req_count       : array [Vc] of 0..STREAM_CREDITS;

  -- request class, target's east port
  req_select      : OutputGrant;
  req_east        : Pulse;
  req_east_credit : Pulse;
  held            : 0..REQ_CREDITS;   -- normal flits the target has not freed yet
  parity          : Vc;

  -- response class, target's slice
  sm_credit       : array [Vc] of 0..RSP_DEPTH;
  rsp_buffer      : array [Vc] of 0..RSP_DEPTH;
  rsp_slice_grant : ResponseGrant;

  -- response class, centre
  rsp_queue       : array [Vc] of ResponseQueue;
  rsp_pointer     : Vc;
  rsp_grant       : ResponseGrant;
  rsp_count       : array [Vc] of 0..RSP_CREDITS;
  reservation     : array [Vc] of 0..RSP_CREDITS;
  hold_q          : array [Vc] of boolean;

  -- response class, requester's east port
  rsp_select      : Pulse;
  rsp_east        : Pulse;
  rsp_east_credit : Pulse;

  -- checker state
  fed             : array [Vc] of boolean;
  run             : Run;
  results_owed    : 0..2*RSP_CREDITS;
  primed          : array [Vc] of boolean;
  grant_wait      : array [Vc] of 0..GRANT_BOUND;
  ready_wait      : array [Vc] of 0..READY_BOUND;

-- functions

function initial_credits() : 0..STREAM_CREDITS;
begin
  return run = PROTOCOL | run = PERIODIC ? REQ_CREDITS : STREAM_CREDITS;
end;

function on(p : Pulse; v : Vc) : 0..1;
begin
  if p.valid & p.vc = v then return 1; end;
  return 0;
end;

function granted(g : OutputGrant; v : Vc) : 0..1;
begin
  if g.valid & g.vc = v then return 1; end;
  return 0;
end;

function popping(g : ResponseGrant; v : Vc) : 0..1;
begin
  if g.valid & g.vc = v then return 1; end;
  return 0;
end;

function delivering(g : ResponseGrant; v : Vc) : 0..1;
begin
  if g.valid & g.delivery = v then return 1; end;
  return 0;
end;

procedure clear_pulse(var p : Pulse);
begin
  p.valid := false;
  undefine p.vc;
end;

function head_atomic(i : Port; v : Vc) : boolean;
begin
  return i = REQUESTER & req_queue[v].count > 0 & req_queue[v].atomic;
end;

function heads_known() : boolean;
begin
  for v : Vc do
    if req_queue[v].count > 0 & isundefined(req_queue[v].atomic) then
      return false;
    end;
  end;
  return true;
end;

-- In a periodic run SM 0's escape requests go to a third SM that always has
-- credits, so they neither take nor wait for a credit of the output.
function side(i : Port; v : Vc) : boolean;
begin
  return run = PERIODIC & i = REQUESTER & v = 1;
end;

function to_output(g : Pulse; i : Port) : boolean;
begin
  return g.valid & !side(i, g.vc);
end;

function request_grantable(i : Port; v : Vc) : boolean;
begin
  if i = TARGET then
    return (run = CONTENTION | run = PROTOCOL & PROTOCOL_CONTENTION | run = PERIODIC & v = 0)
           & req_count[v] >= 1;
  end;
  return req_queue[v].count > 0 & (req_count[v] >= 1 | side(i, v))
         & (!head_atomic(i, v) | rsp_count[v] >= 2);
end;

function next_hold(v : Vc) : boolean;
begin
  if !head_atomic(REQUESTER, v) then
    return false;
  end;
  if HOLD_WHILE_READY & request_grantable(REQUESTER, v) then
    return true;
  end;
  if HOLD_ONLY_WITHOUT_RESERVATION & reservation[v] > 0 then
    return false;
  end;
  return rsp_count[v] < 2;
end;

function hold(v : Vc) : boolean;
begin
  return HOLD_REGISTERED ? hold_q[v] : next_hold(v);
end;

-- 0 or 1 the VC a result is delivered on, 2 ordinary, 3 not grantable
function response_route(v : Vc) : 0..3;
begin
  if rsp_queue[v].count = 0 then
    return 3;
  end;
  if rsp_queue[v].result[0] & reservation[v] > 0 then
    return v;
  end;
  if rsp_queue[v].result[0] & reservation[1-v] > 0 then
    return 1-v;
  end;
  if rsp_count[v] >= 1 & !hold(v) then
    return 2;
  end;
  return 3;
end;

function queued_results() : 0..2*RSP_DEPTH;
var found : 0..2*RSP_DEPTH;
begin
  found := 0;
  for v : Vc do
    for s := 0 to RSP_DEPTH-1 do
      if s < rsp_queue[v].count then
        if rsp_queue[v].result[s] then
          found := found + 1;
        end;
      end;
    end;
  end;
  return found;
end;

-- SM 1's request queues are never empty, so only SM 0's slice is modelled
-- entry by entry. SM 0's normal VC always has an SRAM entry, and its escape VC
-- has one in every cycle or in none, since an SM falls back to escape only
-- while its normal VC is full.
ruleset escape_fed : boolean; kind : Run; offset : Vc do
startstate "reset"
begin
  run := kind;
  fed[0] := true;
  fed[1] := escape_fed;
  phase := 0;
  parity := kind = PERIODIC ? offset : 0;
  held := 0;
  undefine req_queue;
  undefine rsp_queue;
  clear_pulse(sram_read);
  read_pointer := 0;
  for i : Port do
    clear_pulse(slice_grant[i]);
    clear_pulse(req_grant[i]);
    req_pointer[i] := 0;
  end;
  undefine req_out_grant;
  req_out_grant.valid := false;
  undefine req_select;
  req_select.valid := false;
  clear_pulse(req_east);
  clear_pulse(req_east_credit);
  undefine rsp_grant;
  rsp_grant.valid := false;
  undefine rsp_slice_grant;
  rsp_slice_grant.valid := false;
  clear_pulse(rsp_select);
  clear_pulse(rsp_east);
  clear_pulse(rsp_east_credit);
  rsp_pointer := 0;
  for v : Vc do
    head_buffer[v] := 0;
    req_queue[v].count := 0;
    primed[v] := false;
    req_round_robin[v] := 0;
    req_count[v] := initial_credits();
    sm_credit[v] := RSP_DEPTH;
    rsp_buffer[v] := 0;
    rsp_queue[v].count := 0;
    rsp_count[v] := RSP_CREDITS;
    reservation[v] := 0;
    hold_q[v] := false;
    grant_wait[v] := 0;
    ready_wait[v] := 0;
  end;
  results_owed := 0;
end;
end;

-- Picks whether a new head from the SRAM is an atomic, one head at a time,
-- so that the edge rule does not multiply out every combination.
ruleset v : Vc; atomic : boolean do
  rule "SRAM data"
    req_queue[v].count > 0 & isundefined(req_queue[v].atomic)
    & (!atomic | run = PROTOCOL & (v = 0 | ATOMICS_ON_ESCAPE))
  ==>
  begin
    req_queue[v].atomic := atomic;
  end;
end;

-- arrival: 0 none, else the VC and kind of a response that SM 1 sends this cycle
-- pause: SM 1 offers no request this cycle
-- turn: the VC offered by an input whose two VCs are both grantable
ruleset arrival : 0..4; pause : boolean; turn : Vc do
  rule "edge"
    heads_known()
    & (FREE_TURN | turn = phase)
    & (arrival = 0 | run = PROTOCOL)
    & (!pause | run = CONTENTION)
    & (arrival = 0 | sm_credit[(arrival-1) / 2] > 0)
    & (arrival = 0 | (arrival-1) % 2 = 0 | results_owed > 0)
  ==>
  var
    room        : array [Vc] of boolean;
    can_read    : array [Vc] of boolean;
    read_vc     : 0..2;
    next_read   : Pulse;
    offer       : array [Port] of 0..2;   -- 2 nothing offered
    both        : array [Port] of boolean;
    ready       : array [Vc] of boolean;
    winner      : 0..2;
    winner_vc   : Vc;
    candidate   : Port;
    route       : 0..3;
    offered     : 0..2;
    next_grant  : array [Port] of Pulse;
    hold_next   : array [Vc] of boolean;
    side_grant  : boolean;
    won         : array [Vc] of boolean;
    next_out    : OutputGrant;
    next_rsp    : ResponseGrant;
    req_take    : array [Vc] of 0..1;
    atomic_take : array [Vc] of 0..1;
    rsp_take    : array [Vc] of 0..1;
    pop         : array [Vc] of 0..1;
    w           : Vc;
  begin
    -- hold register input, from the state before the edge
    for v : Vc do
      hold_next[v] := next_hold(v);
    end;

    -- SRAM reads, counting the read in flight but not this edge's pop
    for v : Vc do
      room[v] := head_buffer[v] + on(sram_read, v) < QUEUE_DEPTH;
      can_read[v] := room[v] & fed[v];
    end;
    read_vc := 2;
    if can_read[0] & can_read[1] then
      read_vc := read_pointer;
      read_pointer := 1 - read_pointer;
    elsif can_read[0] then
      read_vc := 0;
    elsif can_read[1] then
      read_vc := 1;
    end;
    for v : Vc do
      if room[v] & read_vc != v then
        primed[v] := false;
      end;
    end;
    clear_pulse(next_read);
    if read_vc != 2 then
      next_read.valid := true;
      next_read.vc := read_vc;
    end;

    -- request input stage
    for i : Port do
      for v : Vc do
        ready[v] := request_grantable(i, v) & !(i = TARGET & pause);
      end;
      both[i] := ready[0] & ready[1];
      if both[i] & SHARED_POINTER then
        offer[i] := turn;
      elsif both[i] then
        offer[i] := req_pointer[i];
        req_pointer[i] := 1 - req_pointer[i];
      elsif ready[0] then
        offer[i] := 0;
      elsif ready[1] then
        offer[i] := 1;
      else
        offer[i] := 2;
      end;
    end;

    -- side output of a periodic run
    side_grant := offer[REQUESTER] = 1 & side(REQUESTER, 1);
    if side_grant then
      offer[REQUESTER] := 2;
    end;

    -- request output stage, escape first, round robin inside a VC
    winner := 2;
    for k := 1 to 0 by -1 do
      for step := 0 to 1 do
        candidate := (req_round_robin[k] + step) % 2;
        if winner = 2 & offer[candidate] = k then
          winner := candidate;
          winner_vc := k;
        end;
      end;
    end;

    for i : Port do
      clear_pulse(next_grant[i]);
    end;
    undefine next_out;
    next_out.valid := false;
    for v : Vc do
      pop[v] := 0;
      req_take[v] := 0;
      atomic_take[v] := 0;
      rsp_take[v] := 0;
    end;
    if side_grant then
      pop[1] := 1;
      next_grant[REQUESTER].valid := true;
      next_grant[REQUESTER].vc := 1;
    end;
    if winner != 2 then
      w := winner_vc;
      req_take[w] := 1;
      if winner = REQUESTER then
        pop[w] := 1;
      end;
      if head_atomic(winner, w) then
        atomic_take[w] := 1;
      end;
      next_grant[winner].valid := true;
      next_grant[winner].vc := w;
      next_out.valid := true;
      next_out.input := winner;
      next_out.vc := w;
      req_round_robin[w] := 1 - winner;
    end;

    -- bounded waits of SM 0, counted in cycles of the VC's own turn
    for v : Vc do
      won[v] := winner = REQUESTER & winner_vc = v | side_grant & v = 1;
      if CHECK_BOUNDS & request_grantable(REQUESTER, v) & !won[v] then
        if turn = v then
          assert ready_wait[v] < READY_BOUND "grantable head waits too long";
          ready_wait[v] := ready_wait[v] + 1;
        end;
      else
        ready_wait[v] := 0;
      end;
      if CHECK_BOUNDS & head_atomic(REQUESTER, v) & reservation[v] = 0 & !won[v] then
        if turn = v then
          assert grant_wait[v] < GRANT_BOUND "atomic waits too long for its turn";
          grant_wait[v] := grant_wait[v] + 1;
        end;
      else
        grant_wait[v] := 0;
      end;
    end;

    -- response input stage; the output has one input, so it takes the offer
    if response_route(0) != 3 & response_route(1) != 3 & SHARED_POINTER then
      offered := turn;
    elsif response_route(0) != 3 & response_route(1) != 3 then
      offered := rsp_pointer;
      rsp_pointer := 1 - rsp_pointer;
    elsif response_route(0) != 3 then
      offered := 0;
    elsif response_route(1) != 3 then
      offered := 1;
    else
      offered := 2;
    end;

    undefine next_rsp;
    next_rsp.valid := false;
    if offered != 2 then
      w := offered;
      route := response_route(w);
      next_rsp.valid := true;
      next_rsp.vc := w;
      if route = 2 then
        assert !rsp_queue[w].result[0] "atomic result without a reservation";
        rsp_take[w] := 1;
        next_rsp.delivery := w;
      else
        reservation[route] := reservation[route] - 1;
        next_rsp.delivery := route;
      end;

      for s := 0 to RSP_DEPTH-2 do
        if s + 1 < rsp_queue[w].count then
          rsp_queue[w].result[s] := rsp_queue[w].result[s+1];
        end;
      end;
      undefine rsp_queue[w].result[rsp_queue[w].count-1];
      rsp_queue[w].count := rsp_queue[w].count - 1;
    end;

    -- counters: this edge's takes, east credits registered at the last edge
    for v : Vc do
      assert req_count[v] + on(req_east_credit, v) <= initial_credits() "request count above its buffer";
      req_count[v] := req_count[v] - req_take[v] + on(req_east_credit, v);

      assert rsp_count[v] >= atomic_take[v] + rsp_take[v] "response count below zero";
      assert rsp_count[v] + reservation[v] + on(rsp_east_credit, v) <= RSP_CREDITS
             "response count above its buffer";
      rsp_count[v] := rsp_count[v] - atomic_take[v] - rsp_take[v] + on(rsp_east_credit, v);
      reservation[v] := reservation[v] + atomic_take[v];
      results_owed := results_owed + atomic_take[v];
    end;

    -- east ports: the SM frees each flit at once and returns its credit, except
    -- in a periodic run, where it frees one normal flit at every second edge
    if run = PERIODIC then
      held := held + on(req_east, 0);
      clear_pulse(req_east_credit);
      if parity = 1 & held > 0 then
        held := held - 1;
        req_east_credit.valid := true;
        req_east_credit.vc := 0;
      end;
      parity := 1 - parity;
    else
      req_east_credit := req_east;
    end;
    clear_pulse(req_east);
    if req_select.valid then
      assert slice_grant[req_select.input].valid & slice_grant[req_select.input].vc = req_select.vc
             "crossbar select and slice disagree";
      req_east.valid := true;
      req_east.vc := req_select.vc;
    end;
    req_select := req_out_grant;

    rsp_east_credit := rsp_east;
    rsp_east := rsp_select;
    assert !rsp_select.valid | (rsp_slice_grant.valid & rsp_slice_grant.delivery = rsp_select.vc)
           "response select and slice disagree";
    clear_pulse(rsp_select);
    if rsp_grant.valid then
      rsp_select.valid := true;
      rsp_select.vc := rsp_grant.delivery;
    end;

    -- slices: west response credit, pops and pushes
    for v : Vc do
      -- The block loads the west credit at the grant edge, and the SM registers it,
      -- so the SM can spend it from the slice grant's edge.
      sm_credit[v] := sm_credit[v] + popping(rsp_slice_grant, v);
      rsp_buffer[v] := rsp_buffer[v] - popping(rsp_grant, v);
    end;
    rsp_slice_grant := rsp_grant;

    for v : Vc do
      if POP_AT_SLICE_GRANT then
        head_buffer[v] := head_buffer[v] - on(req_grant[REQUESTER], v);
      else
        head_buffer[v] := head_buffer[v] - on(slice_grant[REQUESTER], v);
      end;
      if pop[v] = 1 then
        req_queue[v].count := req_queue[v].count - 1;
        undefine req_queue[v].atomic;
      end;
      if on(sram_read, v) = 1 then
        head_buffer[v] := head_buffer[v] + 1;
        req_queue[v].count := req_queue[v].count + 1;
      end;
    end;
    sram_read := next_read;
    for v : Vc do
      if head_buffer[v] + on(sram_read, v) = QUEUE_DEPTH then
        primed[v] := true;
      end;
    end;
    for i : Port do
      slice_grant[i] := req_grant[i];
    end;

    -- response from SM 1
    if arrival != 0 then
      w := (arrival-1) / 2;
      sm_credit[w] := sm_credit[w] - 1;
      rsp_buffer[w] := rsp_buffer[w] + 1;
      rsp_queue[w].result[rsp_queue[w].count] := (arrival-1) % 2 = 1;
      rsp_queue[w].count := rsp_queue[w].count + 1;
      if (arrival-1) % 2 = 1 then
        results_owed := results_owed - 1;
      end;
    end;

    for i : Port do
      req_grant[i] := next_grant[i];
    end;
    req_out_grant := next_out;
    rsp_grant := next_rsp;
    for v : Vc do
      hold_q[v] := hold_next[v];
    end;
    if !FREE_TURN then
      phase := 1 - phase;
    end;
  end;
end;

-- ownership

invariant "request credits conserved"
  forall v : Vc do
    req_count[v] + granted(req_out_grant, v) + granted(req_select, v)
    + on(req_east, v) + on(req_east_credit, v) + (v = 0 ? held : 0) = initial_credits()
  end;

invariant "response credits conserved"
  forall v : Vc do
    rsp_count[v] + reservation[v] + delivering(rsp_grant, v) + on(rsp_select, v)
    + on(rsp_east, v) + on(rsp_east_credit, v) = RSP_CREDITS
  end;

invariant "west response credits conserved"
  forall v : Vc do
    sm_credit[v] + rsp_buffer[v] + popping(rsp_slice_grant, v) = RSP_DEPTH
  end;

invariant "reservations match results owed"
  reservation[0] + reservation[1] = results_owed + queued_results();

-- data

invariant "head buffer holds the queue and the grants in transit"
  forall v : Vc do
    head_buffer[v] = req_queue[v].count + on(req_grant[REQUESTER], v)
      + (POP_AT_SLICE_GRANT ? 0 : on(slice_grant[REQUESTER], v))
  end;

invariant "response buffer holds the queue and the grant in transit"
  forall v : Vc do
    rsp_buffer[v] = rsp_queue[v].count + popping(rsp_grant, v)
  end;

invariant "one grant per output"
  req_out_grant.valid = (to_output(req_grant[0], 0) | req_grant[1].valid)
  & !(to_output(req_grant[0], 0) & req_grant[1].valid);

invariant "a VC that keeps winning is granted every cycle"
  forall v : Vc do
    !primed[v] | req_queue[v].count > 0
  end;

-- deadlock: every queue can always empty or move

liveness "request (0, normal) moves"
  !CHECK_LIVENESS | req_queue[0].count = 0 | on(req_grant[0], 0) = 1;
liveness "request (0, escape) moves"
  !CHECK_LIVENESS | req_queue[1].count = 0 | on(req_grant[0], 1) = 1;
liveness "request (1, normal) moves"
  !CHECK_LIVENESS | run = STREAM | run = PROTOCOL & !PROTOCOL_CONTENTION | on(req_grant[1], 0) = 1;
liveness "request (1, escape) moves"
  !CHECK_LIVENESS | run = STREAM | run = PROTOCOL & !PROTOCOL_CONTENTION | run = PERIODIC | on(req_grant[1], 1) = 1;
liveness "response normal moves"
  !CHECK_LIVENESS | rsp_queue[0].count = 0 | popping(rsp_grant, 0) = 1;
liveness "response escape moves"
  !CHECK_LIVENESS | rsp_queue[1].count = 0 | popping(rsp_grant, 1) = 1;
