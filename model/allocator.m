-- Padstow-DSMC allocator pipeline, one rule per clk_core edge

const
  QUEUE_DEPTH : 4;   -- request head buffer and allocator queue per VC
  RSP_DEPTH   : 2;   -- response VC buffer, below the legal 3 to keep the state space small
  REQ_CREDITS : 2;
  STREAM_CREDITS : 5;   -- a credit is back for a grant five edges after its take
  -- Three response credits let one reservation stay within the hold's first
  -- term while two go past it.
  RSP_CREDITS : 3;

  -- Edges that an atomic may lose, on normal and on escape. The count starts
  -- again at every edge at which the other input offers escape at the output
  -- (normal only) or more than RSP_CREDITS - 2 of its VC's credits are
  -- reserved. A normal atomic does not count, and keeps its count over, the
  -- edges at which its own input offers escape by the turn, since the free
  -- turn could pick escape at every edge. Without the claim only the edges of
  -- its own VC's turn count.
  GRANT_BOUND_NORMAL : 15;
  GRANT_BOUND_ESCAPE : 14;

  -- An edge at which SM 1 offers escape at the output also starts an escape
  -- atomic's count again, as the bound's window has it. With false those
  -- edges count, which is stricter.
  RIVAL_ESCAPE_RESTARTS : false;

  READY_BOUND : 1;   -- cycles of its own turn a grantable head of SM 0 may lose
  CLAIM_AFTER : 4;   -- losing edges before an atomic asks for a claim on its output

  -- Count against READY_BOUND a normal turn that a head loses because its
  -- input offers the atomic of its escape claim instead. Those losses end
  -- with the claim, and they are left out of the bound.
  COUNT_CLAIM_TURNS : false;

  -- The rule before DR-37: an input with both VCs grantable offers the VC of
  -- its claim when it holds one. A normal claim then keeps its input's escape
  -- head from being offered, and escape waits for normal (F1).
  CLAIMED_VC_FIRST : false;

  -- The bounded waits and the liveness properties are checked in separate
  -- builds, since together they take far longer than five minutes.
  CHECK_BOUNDS   : true;
  CHECK_LIVENESS : true;

  -- The hold's first term applies while reservation[v] is at most this. With
  -- 0 it is the rule of release 1.1 (DR-31), and with RSP_CREDITS it is the
  -- plain hold, which deadlocks (DR-11).
  HOLD_MAX_RESERVED : RSP_CREDITS - 2;

  -- Keep the hold on while the atomic is grantable, so that the count it
  -- needs stays at 2 until it wins.
  HOLD_WHILE_READY : true;

  -- The hold is a register, one edge behind the state it is computed from.
  HOLD_REGISTERED : true;

  -- VCs on which SM 0 sends atomics and SM 1 sends responses and results
  ATOMICS_ON_NORMAL   : true;
  ATOMICS_ON_ESCAPE   : true;
  RESPONSES_ON_NORMAL : true;
  RESPONSES_ON_ESCAPE : true;

  -- SM 1 also sends requests in a protocol run, competing with SM 0's atomics
  -- for the output's request credits. It may pause at any edge, and it may
  -- ask for a claim with an atomic of its own.
  PROTOCOL_CONTENTION : true;
  PROTOCOL_PAUSE      : true;
  RIVAL_CLAIMS        : true;
  RIVAL_ON_ESCAPE     : true;   -- false: SM 1's requests in a protocol run are normal only

  -- An atomic that has lost CLAIM_AFTER edges claims its output. Other inputs'
  -- heads for that output on the claimed VC are then not grantable until the
  -- atomic is granted, and an escape claim's owner offers escape. Without the
  -- claim the atomic can starve against SM 1's requests (DR-20).
  ATOMIC_CLAIM : true;

  -- An asker whose atomic is granted at the edge at which it would take the
  -- claim takes none. With false it takes the claim, which then has no atomic
  -- left to release it and keeps other inputs off the output.
  SKIP_GRANTED_ASKER : true;

  -- A claim also masks the other inputs' heads on the other VC. Escape
  -- requests then wait for a normal atomic, and a target that frees normal
  -- entries only after an escape request arrives never gets one (DR-26).
  MASK_OTHER_VC : false;

  -- Release 1.1's rule: a normal atomic that holds the claim beats escape
  -- offers at its output at the edge at which its input offers it (DR-34).
  CLAIM_BEATS_ESCAPE : false;

  -- Release 1.1's rule: an input holds one claim, not one for each VC (DR-30).
  ONE_CLAIM_PER_INPUT : false;

  -- SM 0's queue on VC v asks for a claim only while reservation[v] is at
  -- most this. With RSP_CREDITS it asks whatever is reserved (release 1.4).
  CLAIM_MAX_RESERVED : RSP_CREDITS - 2;

  -- While SM 0 holds a claim for VC v, SM 1's ordinary responses on v are not
  -- granted unless output 1, SM 1's own port, is claimed and SM 0's count on
  -- v is at 2 or more. SM 1 is the target of every claim on output 1, so at 2
  -- or more only the escape claim on the second target holds them. With
  -- CLAIMED_SENDERS_BELOW_2 false a claimed SM 1's responses go at any count
  -- (release 1.5).
  CLAIM_HOLD : true;
  CLAIMED_SENDER_EXEMPT : true;
  CLAIMED_SENDERS_BELOW_2 : true;

  -- Each SM frees a flit at the edge after it reaches the SM's east register
  -- and returns the credit from a register of its own, so the block captures
  -- it two edges after the load and a credit taken at edge k comes back for a
  -- grant at k+6. With false the SMs return it one edge sooner.
  REGISTERED_SMS : false;

  -- When both of SM 0's VCs have counted to CLAIM_AFTER for one output, the VC
  -- with which an output last picked it lets the other ask. With false normal
  -- asks first.
  ALTERNATE_ASKS : true;

  -- In a protocol run SM 0's escape requests go to a second target, which
  -- frees their entries at any edge, however late. SM 1 returns that
  -- target's results too. This is the case of DR-30.
  SIDE_TARGET : false;

  -- In a protocol run the target frees a normal flit only at an edge at which
  -- an escape flit reaches it, the cyclic wait that escape must drain. The
  -- wait bounds do not hold then, so only liveness builds set it.
  TARGET_WAITS_FOR_ESCAPE : false;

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
  PERIODIC   : 2;
  PROTOCOL   : 3;

  -- kinds explored by this build
  FIRST_RUN : STREAM;
  LAST_RUN  : PROTOCOL;

type
  Port  : 0..1;
  Vc    : 0..1;
  Fill  : 0..QUEUE_DEPTH;
  Run   : STREAM..PROTOCOL;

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

  Claim : record
    valid : boolean;
    input : Port;
    vc    : Vc;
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
  wait_count      : array [Vc] of 0..CLAIM_AFTER;   -- SM 0's queues
  claim           : Claim;
  last_owner      : Port;
  last_claim_vc   : Vc;      -- SM 0's
  side_claim      : boolean; -- SM 0's escape claim on the second target

  -- request class, target's east port
  req_select      : OutputGrant;
  req_east        : Pulse;
  req_east_credit : array [Vc] of 0..1;
  req_sm_credit   : array [Vc] of 0..1;
  held            : 0..REQ_CREDITS;   -- normal flits the target has not freed yet
  parity          : Vc;
  side_count      : 0..REQ_CREDITS;   -- second target's escape credits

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
  rsp_sm_credit   : Pulse;

  -- checker state
  fed             : array [Vc] of boolean;
  run             : Run;
  results_owed    : 0..2*RSP_CREDITS;
  primed          : array [Vc] of boolean;
  grant_wait      : array [Vc] of 0..(GRANT_BOUND_NORMAL > GRANT_BOUND_ESCAPE ? GRANT_BOUND_NORMAL : GRANT_BOUND_ESCAPE);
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
-- credits, and with SIDE_TARGET a protocol run sends them to a second target.
-- Either way they neither take nor wait for a credit of the output.
function side(i : Port; v : Vc) : boolean;
begin
  return (run = PERIODIC | run = PROTOCOL & SIDE_TARGET) & i = REQUESTER & v = 1;
end;

function side_credit() : boolean;
begin
  return run = PERIODIC | side_count >= 1;
end;

function to_output(g : Pulse; i : Port) : boolean;
begin
  return g.valid & !side(i, g.vc);
end;

function owns_claim(i : Port) : boolean;
begin
  return claim.valid & claim.input = i;
end;

-- claim of input i for VC v, on the output or on the second target
function holds_claim(i : Port; v : Vc) : boolean;
begin
  return claim.valid & claim.input = i & claim.vc = v | i = REQUESTER & v = 1 & side_claim;
end;

function claimed_away(i : Port; v : Vc) : boolean;
begin
  return ATOMIC_CLAIM & claim.valid & claim.input != i & (MASK_OTHER_VC | claim.vc = v) & !side(i, v);
end;

function request_grantable(i : Port; v : Vc) : boolean;
begin
  if claimed_away(i, v) then
    return false;
  end;
  if i = TARGET then
    return (run = CONTENTION | run = PROTOCOL & PROTOCOL_CONTENTION & (v = 0 | RIVAL_ON_ESCAPE)
            | run = PERIODIC & v = 0)
           & req_count[v] >= 1;
  end;
  return req_queue[v].count > 0 & (side(i, v) ? side_credit() : req_count[v] >= 1)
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
  return rsp_count[v] < 2 & reservation[v] <= HOLD_MAX_RESERVED;
end;

-- Whether SM 0's queue on VC v may ask for a claim on its head's output
function may_ask(v : Vc) : boolean;
begin
  if ONE_CLAIM_PER_INPUT & (holds_claim(REQUESTER, 0) | holds_claim(REQUESTER, 1)) then
    return false;
  end;
  return ATOMIC_CLAIM & wait_count[v] = CLAIM_AFTER & !holds_claim(REQUESTER, v)
         & reservation[v] <= CLAIM_MAX_RESERVED;
end;

-- VC with which input i asks for a claim on the output, 2 none. SM 1's
-- atomics are not modelled, so its asks come from the edge rule (rival).
function asking(i : Port; rival : 0..2) : 0..2;
var normal_asks : boolean; escape_asks : boolean;
begin
  if !ATOMIC_CLAIM then
    return 2;
  end;
  if i = TARGET then
    return owns_claim(TARGET) ? 2 : rival;
  end;
  normal_asks := may_ask(0);
  escape_asks := may_ask(1) & !side(REQUESTER, 1);
  -- With one claim per input, SM 0 asks with one VC at a time wherever the
  -- heads go.
  if ONE_CLAIM_PER_INPUT & normal_asks & may_ask(1) & side(REQUESTER, 1) & ALTERNATE_ASKS then
    return last_claim_vc = 1 ? 0 : 2;
  end;
  if normal_asks & escape_asks & ALTERNATE_ASKS then
    return 1 - last_claim_vc;
  end;
  if normal_asks then
    return 0;
  end;
  if escape_asks then
    return 1;
  end;
  return 2;
end;

-- SM 0's escape queue asks the second target for a claim
function asking_side() : boolean;
begin
  if !side(REQUESTER, 1) | run = PERIODIC | !may_ask(1) then
    return false;
  end;
  if ONE_CLAIM_PER_INPUT & may_ask(0) & ALTERNATE_ASKS then
    return last_claim_vc = 0;
  end;
  return !(ONE_CLAIM_PER_INPUT & may_ask(0));
end;

function hold(v : Vc) : boolean;
begin
  return HOLD_REGISTERED ? hold_q[v] : next_hold(v);
end;

-- claim term of the hold, read from the claim registers
function claim_holds(v : Vc) : boolean;
begin
  return CLAIM_HOLD & holds_claim(REQUESTER, v)
         & !(CLAIMED_SENDER_EXEMPT & claim.valid & (rsp_count[v] >= 2 | !CLAIMED_SENDERS_BELOW_2));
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
  if rsp_count[v] >= 1 & !hold(v) & !claim_holds(v) then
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
ruleset escape_fed : boolean; kind : FIRST_RUN..LAST_RUN; offset : Vc do
startstate "reset"
begin
  run := kind;
  fed[0] := true;
  -- Without escape traffic a run with the second target is the claim build's.
  fed[1] := escape_fed | SIDE_TARGET;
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
  for v : Vc do
    req_east_credit[v] := 0;
    req_sm_credit[v] := 0;
  end;
  undefine rsp_grant;
  rsp_grant.valid := false;
  undefine rsp_slice_grant;
  rsp_slice_grant.valid := false;
  clear_pulse(rsp_select);
  clear_pulse(rsp_east);
  clear_pulse(rsp_east_credit);
  clear_pulse(rsp_sm_credit);
  rsp_pointer := 0;
  undefine claim;
  claim.valid := false;
  last_owner := 1;
  last_claim_vc := 1;
  side_claim := false;
  side_count := REQ_CREDITS;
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
    wait_count[v] := 0;
  end;
  results_owed := 0;
end;
end;

-- Picks whether a new head from the SRAM is an atomic, one head at a time,
-- so that the edge rule does not multiply out every combination.
ruleset v : Vc; atomic : boolean do
  rule "SRAM data"
    req_queue[v].count > 0 & isundefined(req_queue[v].atomic)
    & (!atomic | run = PROTOCOL & (v = 0 ? ATOMICS_ON_NORMAL : ATOMICS_ON_ESCAPE))
  ==>
  begin
    req_queue[v].atomic := atomic;
  end;
end;

-- The turn is read only by an input with two grantable VCs and by the bounds
-- that count turns. At other edges one turn is enough, to save rule firings.
function turn_matters() : boolean;
begin
  for i : Port do
    if request_grantable(i, 0) & request_grantable(i, 1) then
      return true;
    end;
  end;
  if response_route(0) != 3 & response_route(1) != 3 then
    return true;
  end;
  if !CHECK_BOUNDS then
    return false;
  end;
  for v : Vc do
    if !ATOMIC_CLAIM & head_atomic(REQUESTER, v)
       | run != STREAM & !(run = PROTOCOL & !PROTOCOL_CONTENTION) & request_grantable(REQUESTER, v) then
      return true;
    end;
  end;
  return false;
end;

-- arrival: 0 none, else the VC and kind of a response that SM 1 sends this cycle
-- pause: SM 1 offers no request this cycle
-- turn: the VC offered by an input whose two VCs are both grantable
-- rival: 2 none, else the VC of an atomic with which SM 1 asks for a claim
-- side_free: the second target frees an escape entry this cycle
ruleset arrival : 0..4; pause : boolean; turn : Vc; rival : 0..2; side_free : boolean do
  rule "edge"
    (FREE_TURN | turn = phase)
    & (arrival = 0 | run = PROTOCOL & (arrival <= 2 ? RESPONSES_ON_NORMAL : RESPONSES_ON_ESCAPE))
    & (!pause | run = CONTENTION | run = PROTOCOL & PROTOCOL_CONTENTION & PROTOCOL_PAUSE)
    & (rival = 2 | run = PROTOCOL & PROTOCOL_CONTENTION & RIVAL_CLAIMS & ATOMIC_CLAIM & !claim.valid & !pause
       & (rival = 0 | RIVAL_ON_ESCAPE))
    & (arrival = 0 | sm_credit[(arrival-1) / 2] > 0)
    & (arrival = 0 | (arrival-1) % 2 = 0 | results_owed > 0)
    & !(pause & owns_claim(TARGET))
    & heads_known()
    & (!pause | request_grantable(TARGET, 0) | request_grantable(TARGET, 1))
    & (turn = 0 | !FREE_TURN | turn_matters())
    & (!side_free | run = PROTOCOL & SIDE_TARGET & side_count < REQ_CREDITS)
  ==>
  var
    room        : array [Vc] of boolean;
    can_read    : array [Vc] of boolean;
    read_vc     : 0..2;
    next_read   : Pulse;
    offer       : array [Port] of 0..2;   -- 2 nothing offered
    both        : array [Port] of boolean;
    by_turn     : array [Port] of boolean;   -- offer taken from the turn
    claim_won   : boolean;
    escape_offered : boolean;
    side_ask    : boolean;
    side_picked : boolean;
    next_side_claim : boolean;
    picked_vc   : 0..2;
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
    ask         : array [Port] of 0..2;
    next_claim  : Claim;
    next_owner  : Port;
    next_claim_vc : Vc;
    grantable   : array [Port] of array [Vc] of boolean;
    routes      : array [Vc] of 0..3;
    w           : Vc;
    freed       : array [Vc] of 0..1;
  begin
    -- grant conditions and the hold register input, from the state before the edge
    for i : Port do
      for v : Vc do
        grantable[i][v] := request_grantable(i, v);
      end;
    end;
    for v : Vc do
      hold_next[v] := next_hold(v);
      routes[v] := response_route(v);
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
        ready[v] := grantable[i][v] & !(i = TARGET & pause);
      end;
      both[i] := ready[0] & ready[1];
      by_turn[i] := false;
      if both[i] & holds_claim(i, 1) then
        offer[i] := 1;
      elsif both[i] & CLAIMED_VC_FIRST & holds_claim(i, 0) then
        offer[i] := 0;
      elsif both[i] & SHARED_POINTER then
        offer[i] := turn;
        by_turn[i] := true;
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

      -- F1: with both VCs grantable and no escape claim, the escape head is
      -- offered at every escape turn.
      assert !SHARED_POINTER | !both[i] | turn = 0 | holds_claim(i, 1) | offer[i] = 1
             "escape head offered at its turn";
    end;

    -- periodic sink or second target
    side_grant := offer[REQUESTER] = 1 & side(REQUESTER, 1);
    if side_grant then
      offer[REQUESTER] := 2;
    end;

    -- request output stage, escape first, round robin inside a VC
    escape_offered := offer[0] = 1 | offer[1] = 1;
    winner := 2;
    if CLAIM_BEATS_ESCAPE & ATOMIC_CLAIM & claim.valid & claim.vc = 0 & offer[claim.input] = 0 then
      winner := claim.input;
      winner_vc := 0;
    end;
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
      if run = PROTOCOL then
        side_count := side_count - 1;
      end;
    end;
    if side_free then
      side_count := side_count + 1;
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
    assert !escape_offered | winner_vc = 1 "escape always wins at its output";

    -- claims: asks and picks from the registers, the release at the owner's grant
    claim_won := claim.valid & winner = claim.input & winner_vc = claim.vc;
    for i : Port do
      ask[i] := asking(i, rival);
    end;
    next_claim := claim;
    next_owner := last_owner;
    picked_vc := 2;
    if claim.valid then
      assert !grantable[claim.input][claim.vc] | claim_won
             | claim.vc = 0 & (escape_offered | offer[claim.input] != 0)
             "claimed atomic not granted when it can go";
      if claim_won then
        undefine next_claim;
        next_claim.valid := false;
      end;
    else
      for step := 2 to 1 by -1 do
        candidate := (last_owner + step) % 2;
        if ask[candidate] != 2 then
          next_owner := candidate;
        end;
      end;
      if next_owner != last_owner | ask[last_owner] != 2 then
        w := ask[next_owner];
        if next_owner = REQUESTER then
          picked_vc := w;
        end;
        if !(SKIP_GRANTED_ASKER & next_grant[next_owner].valid & next_grant[next_owner].vc = w) then
          next_claim.valid := true;
          next_claim.input := next_owner;
          next_claim.vc := w;
        end;
      end;
    end;

    -- second target, where SM 0 is the only asker
    side_ask := asking_side();
    side_picked := !side_claim & side_ask;
    next_side_claim := side_claim & !side_grant | side_picked & !(SKIP_GRANTED_ASKER & side_grant);

    -- The last-pick VC keeps its value when both VCs are picked at one edge.
    next_claim_vc := last_claim_vc;
    if side_picked & picked_vc = 2 then
      next_claim_vc := 1;
    elsif !side_picked & picked_vc != 2 then
      next_claim_vc := picked_vc;
    end;

    -- SM 0's wait counts, and its bounded waits. A normal head waits for as
    -- long as SM 1 offers escape at the output, so those edges start its
    -- counts again. Without the claim an atomic's wait counts only the edges
    -- of its own VC's turn.
    for v : Vc do
      won[v] := winner = REQUESTER & winner_vc = v | side_grant & v = 1;
      if head_atomic(REQUESTER, v) & !won[v] then
        wait_count[v] := wait_count[v] = CLAIM_AFTER ? CLAIM_AFTER : wait_count[v] + 1;
      else
        wait_count[v] := 0;
      end;
      if CHECK_BOUNDS & grantable[REQUESTER][v] & !won[v] & !(v = 0 & offer[TARGET] = 1) then
        if turn = v & (COUNT_CLAIM_TURNS | v = 1 | !holds_claim(REQUESTER, 1)) then
          assert ready_wait[v] < READY_BOUND "grantable head waits too long";
          ready_wait[v] := ready_wait[v] + 1;
        end;
      else
        ready_wait[v] := 0;
      end;
      -- The second target frees entries at any edge, so its atomics have no bound.
      if CHECK_BOUNDS & head_atomic(REQUESTER, v) & !won[v] & reservation[v] <= RSP_CREDITS - 2
         & !((v = 0 | RIVAL_ESCAPE_RESTARTS) & offer[TARGET] = 1) & !side(REQUESTER, v) then
        if ATOMIC_CLAIM & !(v = 0 & by_turn[REQUESTER] & turn = 1) | turn = v then
          assert grant_wait[v] < (v = 0 ? GRANT_BOUND_NORMAL : GRANT_BOUND_ESCAPE) "atomic waits too long";
          grant_wait[v] := grant_wait[v] + 1;
        end;
      else
        grant_wait[v] := 0;
      end;
    end;

    -- response input stage; the output has one input, so it takes the offer
    if routes[0] != 3 & routes[1] != 3 & SHARED_POINTER then
      offered := turn;
    elsif routes[0] != 3 & routes[1] != 3 then
      offered := rsp_pointer;
      rsp_pointer := 1 - rsp_pointer;
    elsif routes[0] != 3 then
      offered := 0;
    elsif routes[1] != 3 then
      offered := 1;
    else
      offered := 2;
    end;

    undefine next_rsp;
    next_rsp.valid := false;
    if offered != 2 then
      w := offered;
      route := routes[w];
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
      assert req_count[v] + req_east_credit[v] <= initial_credits() "request count above its buffer";
      req_count[v] := req_count[v] - req_take[v] + req_east_credit[v];

      assert rsp_count[v] >= atomic_take[v] + rsp_take[v] "response count below zero";
      assert rsp_count[v] + reservation[v] + on(rsp_east_credit, v) <= RSP_CREDITS
             "response count above its buffer";
      rsp_count[v] := rsp_count[v] - atomic_take[v] - rsp_take[v] + on(rsp_east_credit, v);
      reservation[v] := reservation[v] + atomic_take[v];
      results_owed := results_owed + atomic_take[v];
    end;

    -- east ports: the SM frees each flit at once and returns its credit,
    -- except for the normal flits of a periodic run or of a target that waits
    -- for escape. A registered SM returns it one edge later.
    if run = PERIODIC then
      held := held + on(req_east, 0);
      freed[0] := 0;
      freed[1] := 0;
      if parity = 1 & held > 0 then
        held := held - 1;
        freed[0] := 1;
      end;
      parity := 1 - parity;
    elsif run = PROTOCOL & TARGET_WAITS_FOR_ESCAPE then
      held := held + on(req_east, 0);
      freed[0] := 0;
      freed[1] := on(req_east, 1);
      if on(req_east, 1) = 1 & held > 0 then
        held := held - 1;
        freed[0] := 1;
      end;
    else
      for v : Vc do
        freed[v] := on(req_east, v);
      end;
    end;
    if REGISTERED_SMS then
      req_east_credit := req_sm_credit;
      req_sm_credit := freed;
    else
      req_east_credit := freed;
    end;
    clear_pulse(req_east);
    if req_select.valid then
      assert slice_grant[req_select.input].valid & slice_grant[req_select.input].vc = req_select.vc
             "crossbar select and slice disagree";
      req_east.valid := true;
      req_east.vc := req_select.vc;
    end;
    req_select := req_out_grant;

    if REGISTERED_SMS then
      rsp_east_credit := rsp_sm_credit;
      rsp_sm_credit := rsp_east;
    else
      rsp_east_credit := rsp_east;
    end;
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
    claim := next_claim;
    last_owner := next_owner;
    last_claim_vc := next_claim_vc;
    side_claim := next_side_claim;
    if !FREE_TURN then
      phase := 1 - phase;
    end;
  end;
end;

-- ownership

invariant "request credits conserved"
  forall v : Vc do
    req_count[v] + granted(req_out_grant, v) + granted(req_select, v)
    + on(req_east, v) + req_sm_credit[v] + req_east_credit[v] + (v = 0 ? held : 0) = initial_credits()
  end;

invariant "response credits conserved"
  forall v : Vc do
    rsp_count[v] + reservation[v] + delivering(rsp_grant, v) + on(rsp_select, v)
    + on(rsp_east, v) + on(rsp_sm_credit, v) + on(rsp_east_credit, v) = RSP_CREDITS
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

invariant "a claim is held by a waiting atomic"
  (!claim.valid | claim.input != REQUESTER
   | req_queue[claim.vc].count > 0
     & (isundefined(req_queue[claim.vc].atomic) | req_queue[claim.vc].atomic))
  & (!side_claim
     | req_queue[1].count > 0 & (isundefined(req_queue[1].atomic) | req_queue[1].atomic));

invariant "a claim's owner is within the reservation limit"
  (!claim.valid | claim.input != REQUESTER | reservation[claim.vc] <= CLAIM_MAX_RESERVED)
  & (!side_claim | reservation[1] <= CLAIM_MAX_RESERVED);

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
  !CHECK_LIVENESS | run = STREAM | run = PROTOCOL & (!PROTOCOL_CONTENTION | !RIVAL_ON_ESCAPE) | run = PERIODIC
  | on(req_grant[1], 1) = 1;
liveness "response normal moves"
  !CHECK_LIVENESS | rsp_queue[0].count = 0 | popping(rsp_grant, 0) = 1;
liveness "response escape moves"
  !CHECK_LIVENESS | rsp_queue[1].count = 0 | popping(rsp_grant, 1) = 1;
