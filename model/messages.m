-- Padstow-DSMC credit, VC and reservation protocol, message level

const
  SM_COUNT    : 3;
  MESSAGES    : 3;   -- requests issued in one run, all SMs together
  QUEUE_SLOTS : 2;

  REQ_ENTRIES : 2;   -- west request entries per VC
  RSP_ENTRIES : 2;   -- west response entries per VC (RSP_DEPTH)
  REQ_CREDITS : 2;   -- initial east request credits per VC
  RSP_CREDITS : 2;   -- initial east response credits per VC, the smallest legal value

  -- The hold's first term applies while reservation[d][v] is at most this.
  -- With RSP_CREDITS it is the plain rule, which deadlocks.
  HOLD_MAX_RESERVED : RSP_CREDITS - 2;

  -- Keep the hold on while the atomic is grantable.
  HOLD_WHILE_READY : true;

  -- A target may return an atomic result on the other VC.
  RESULT_ON_OTHER_VC : true;

  -- An atomic at a request head may claim its target while no other atomic
  -- holds it and its SM holds no claim for the atomic's VC. Other SMs'
  -- requests to that target on the atomic's VC are then not granted until
  -- the atomic is. The claim is taken at any step, which covers every wait
  -- count and every order of asks.
  ATOMIC_CLAIM : true;

  -- The claim also keeps back other SMs' requests on the other VC.
  MASK_OTHER_VC : false;

  -- An atomic asks for a claim only while its SM has at most this many
  -- reservations on the atomic's VC. With RSP_CREDITS it asks whatever is
  -- reserved, the rule of release 1.4.
  CLAIM_MAX_RESERVED : RSP_CREDITS - 2;

  -- While an SM holds a claim for VC v, ordinary responses to it on v are
  -- not granted, except those whose sender is itself a claimed target while
  -- the owner's count on v is at 2 or more. With CLAIMED_SENDERS_BELOW_2
  -- false a claimed target's answers go at any count (release 1.5).
  CLAIM_HOLD : true;
  CLAIMED_SENDER_EXEMPT : true;
  CLAIMED_SENDERS_BELOW_2 : true;

  -- A target answers a request only on the request's VC.
  ANSWER_ON_REQUEST_VC : false;

type
  Sm     : scalarset(SM_COUNT);
  Vc     : 0..1;
  MsgId  : 0..MESSAGES-1;
  Phase  : enum { WEST_REQUEST, EAST_REQUEST, WEST_RESPONSE, EAST_RESPONSE, DONE };

  Message : record
    source      : Sm;
    target      : Sm;
    atomic      : boolean;
    request_vc  : Vc;
    response_vc : Vc;
    phase       : Phase;
  end;

  Queue : record
    slot  : array [0..QUEUE_SLOTS-1] of MsgId;
    count : 0..QUEUE_SLOTS;
  end;

  Claim : record
    valid  : boolean;
    source : Sm;
    vc     : Vc;
  end;

var
  message         : array [MsgId] of Message;
  issued          : 0..MESSAGES;

  -- SM side of the west edge
  west_req_credit : array [Sm] of array [Vc] of 0..REQ_ENTRIES;
  west_rsp_credit : array [Sm] of array [Vc] of 0..RSP_ENTRIES;

  -- block
  req_queue       : array [Sm] of array [Vc] of Queue;
  rsp_queue       : array [Sm] of array [Vc] of Queue;
  req_count       : array [Sm] of array [Vc] of 0..REQ_CREDITS;
  rsp_count       : array [Sm] of array [Vc] of 0..RSP_CREDITS;
  reservation     : array [Sm] of array [Vc] of 0..RSP_CREDITS;
  claim           : array [Sm] of Claim;   -- per target

  -- SM side of the east edge
  east_req        : array [Sm] of array [Vc] of Queue;
  east_rsp        : array [Sm] of array [Vc] of Queue;
  east_rsp_return : array [Sm] of array [Vc] of 0..RSP_CREDITS;

-- queues

procedure push(var q : Queue; k : MsgId; capacity : 0..QUEUE_SLOTS);
begin
  assert q.count < capacity "message into a full buffer";
  q.slot[q.count] := k;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i := 0 to QUEUE_SLOTS-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    end;
  end;
  undefine q.slot[q.count-1];
  q.count := q.count - 1;
end;

function head_is_atomic(q : Queue) : boolean;
begin
  return q.count > 0 & message[q.slot[0]].atomic;
end;

-- allocator rules

function holds_claim(s : Sm; v : Vc) : boolean;
begin
  for d : Sm do
    if claim[d].valid & claim[d].source = s & claim[d].vc = v then
      return true;
    end;
  end;
  return false;
end;

function request_grantable(i : Sm; v : Vc) : boolean;
var k : MsgId; d : Sm;
begin
  if req_queue[i][v].count = 0 then
    return false;
  end;
  k := req_queue[i][v].slot[0];
  d := message[k].target;
  if req_count[d][v] = 0 then
    return false;
  end;
  if claim[d].valid & claim[d].source != i & (MASK_OTHER_VC | claim[d].vc = v) then
    return false;
  end;
  return !message[k].atomic | rsp_count[i][v] >= 2;
end;

-- Claim term of the hold, for a response from t to d on v. A claimed target
-- may free request entries only as its answers leave, so this term holds its
-- answers only below a count of 2, where the hold's first term holds them too.
function claim_holds(t : Sm; d : Sm; v : Vc) : boolean;
begin
  return CLAIM_HOLD & holds_claim(d, v)
         & !(CLAIMED_SENDER_EXEMPT & claim[t].valid & (rsp_count[d][v] >= 2 | !CLAIMED_SENDERS_BELOW_2));
end;

-- The hold acts on the state of the same step. Its register lags by one edge,
-- which only the pipeline model has.
function hold(d : Sm; v : Vc) : boolean;
begin
  if !head_is_atomic(req_queue[d][v]) then
    return false;
  end;
  if HOLD_WHILE_READY & request_grantable(d, v) then
    return true;
  end;
  return rsp_count[d][v] < 2 & reservation[d][v] <= HOLD_MAX_RESERVED;
end;

-- 0 or 1 the VC a result is delivered on, 2 ordinary, 3 not grantable
function response_route(t : Sm; v : Vc) : 0..3;
var k : MsgId; d : Sm;
begin
  k := rsp_queue[t][v].slot[0];
  d := message[k].source;
  if message[k].atomic & reservation[d][v] > 0 then
    return v;
  end;
  if message[k].atomic & reservation[d][1-v] > 0 then
    return 1-v;
  end;
  if rsp_count[d][v] >= 1 & !hold(d, v) & !claim_holds(t, d, v) then
    return 2;
  end;
  return 3;
end;

-- order per source, destination and VC

function earlier_request_waiting(k : MsgId) : boolean;
begin
  for j : MsgId do
    if j < k then
      if message[j].phase = WEST_REQUEST then
        if message[j].source = message[k].source & message[j].target = message[k].target
           & message[j].request_vc = message[k].request_vc then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function all_delivered() : boolean;
begin
  for k : MsgId do
    if k < issued & message[k].phase != DONE then
      return false;
    end;
  end;
  return true;
end;

function results_owed(s : Sm) : 0..MESSAGES;
var owed : 0..MESSAGES;
begin
  owed := 0;
  for k : MsgId do
    if k < issued then
      if (message[k].phase = EAST_REQUEST | message[k].phase = WEST_RESPONSE)
         & message[k].source = s & message[k].atomic then
        owed := owed + 1;
      end;
    end;
  end;
  return owed;
end;

startstate "reset"
begin
  issued := 0;
  undefine message;
  for s : Sm do
    undefine claim[s];
    claim[s].valid := false;
    for v : Vc do
      west_req_credit[s][v] := REQ_ENTRIES;
      west_rsp_credit[s][v] := RSP_ENTRIES;
      req_count[s][v] := REQ_CREDITS;
      rsp_count[s][v] := RSP_CREDITS;
      reservation[s][v] := 0;
      east_rsp_return[s][v] := 0;
      req_queue[s][v].count := 0;
      rsp_queue[s][v].count := 0;
      east_req[s][v].count := 0;
      east_rsp[s][v].count := 0;
      undefine req_queue[s][v].slot;
      undefine rsp_queue[s][v].slot;
      undefine east_req[s][v].slot;
      undefine east_rsp[s][v].slot;
    end;
  end;
end;

-- SM sends a request on any VC that has a credit, which covers the fallback rule
ruleset s : Sm; d : Sm; v : Vc; atomic : boolean do
  rule "SM sends request"
    issued < MESSAGES & s != d & west_req_credit[s][v] > 0
  ==>
  begin
    message[issued].source := s;
    message[issued].target := d;
    message[issued].atomic := atomic;
    message[issued].request_vc := v;
    message[issued].phase := WEST_REQUEST;
    push(req_queue[s][v], issued, REQ_ENTRIES);
    west_req_credit[s][v] := west_req_credit[s][v] - 1;
    issued := issued + 1;
  end;
end;

ruleset i : Sm; v : Vc do
  rule "claim"
    ATOMIC_CLAIM & head_is_atomic(req_queue[i][v]) & !holds_claim(i, v)
    & reservation[i][v] <= CLAIM_MAX_RESERVED
    & !claim[message[req_queue[i][v].slot[0]].target].valid
  ==>
  var d : Sm;
  begin
    d := message[req_queue[i][v].slot[0]].target;
    claim[d].valid := true;
    claim[d].source := i;
    claim[d].vc := v;
  end;
end;

ruleset i : Sm; v : Vc do
  rule "request grant"
    request_grantable(i, v)
  ==>
  var k : MsgId; d : Sm;
  begin
    k := req_queue[i][v].slot[0];
    d := message[k].target;
    assert message[k].phase = WEST_REQUEST & message[k].source = i "request queue holds a foreign flit";
    assert !earlier_request_waiting(k) "request overtaken";
    if claim[d].valid & claim[d].source = i & claim[d].vc = v then
      assert message[k].atomic "claim released by a request that is not an atomic";
      undefine claim[d];
      claim[d].valid := false;
    end;

    pop(req_queue[i][v]);
    west_req_credit[i][v] := west_req_credit[i][v] + 1;
    req_count[d][v] := req_count[d][v] - 1;
    if message[k].atomic then
      rsp_count[i][v] := rsp_count[i][v] - 1;
      reservation[i][v] := reservation[i][v] + 1;
    end;
    push(east_req[d][v], k, REQ_CREDITS);
    message[k].phase := EAST_REQUEST;
  end;
end;

ruleset t : Sm; v : Vc do
  rule "response grant"
    rsp_queue[t][v].count > 0 & response_route(t, v) != 3
  ==>
  var k : MsgId; d : Sm; route : 0..3; delivered_vc : Vc;
  begin
    k := rsp_queue[t][v].slot[0];
    d := message[k].source;
    route := response_route(t, v);
    assert message[k].phase = WEST_RESPONSE & message[k].target = t "response queue holds a foreign flit";

    if route = 2 then
      assert !message[k].atomic "atomic result without a reservation";
      rsp_count[d][v] := rsp_count[d][v] - 1;
      delivered_vc := v;
    else
      delivered_vc := route;
      reservation[d][delivered_vc] := reservation[d][delivered_vc] - 1;
    end;

    pop(rsp_queue[t][v]);
    west_rsp_credit[t][v] := west_rsp_credit[t][v] + 1;
    push(east_rsp[d][delivered_vc], k, RSP_CREDITS);
    message[k].phase := EAST_RESPONSE;
  end;
end;

-- target serves a request and answers on VC w
ruleset t : Sm; v : Vc; w : Vc do
  rule "target answers"
    east_req[t][v].count > 0 & west_rsp_credit[t][w] > 0
    & (v = w | !ANSWER_ON_REQUEST_VC & (RESULT_ON_OTHER_VC | !message[east_req[t][v].slot[0]].atomic))
  ==>
  var k : MsgId;
  begin
    k := east_req[t][v].slot[0];
    assert message[k].phase = EAST_REQUEST & message[k].target = t "request delivered to the wrong SM";

    pop(east_req[t][v]);
    req_count[t][v] := req_count[t][v] + 1;
    message[k].response_vc := w;
    message[k].phase := WEST_RESPONSE;
    push(rsp_queue[t][w], k, RSP_ENTRIES);
    west_rsp_credit[t][w] := west_rsp_credit[t][w] - 1;
  end;
end;

ruleset d : Sm; v : Vc do
  rule "requester takes response"
    east_rsp[d][v].count > 0
  ==>
  var k : MsgId;
  begin
    k := east_rsp[d][v].slot[0];
    assert message[k].phase = EAST_RESPONSE & message[k].source = d "response delivered to the wrong SM";

    pop(east_rsp[d][v]);
    east_rsp_return[d][v] := east_rsp_return[d][v] + 1;
    undefine message[k];
    message[k].phase := DONE;
  end;
end;

-- Only east response credits travel as messages of their own. The other
-- credits return as the flit leaves its buffer, which only shortens their loops.
ruleset s : Sm; v : Vc do
  rule "east response credit"
    east_rsp_return[s][v] > 0
  ==>
  begin
    assert rsp_count[s][v] + reservation[s][v] < RSP_CREDITS "response count above its buffer";
    east_rsp_return[s][v] := east_rsp_return[s][v] - 1;
    rsp_count[s][v] := rsp_count[s][v] + 1;
  end;
end;

-- Keeps the drained end state from counting as a deadlock.
rule "all delivered"
  issued = MESSAGES & all_delivered()
==>
begin
end;

-- ownership

invariant "request credits conserved"
  forall s : Sm do forall v : Vc do
    west_req_credit[s][v] + req_queue[s][v].count = REQ_ENTRIES
    & req_count[s][v] + east_req[s][v].count = REQ_CREDITS
  end end;

invariant "response credits conserved"
  forall s : Sm do forall v : Vc do
    west_rsp_credit[s][v] + rsp_queue[s][v].count = RSP_ENTRIES
    & rsp_count[s][v] + reservation[s][v] + east_rsp[s][v].count + east_rsp_return[s][v] = RSP_CREDITS
  end end;

invariant "a claim is held by the atomic at its owner's head"
  forall d : Sm do
    !claim[d].valid
    | head_is_atomic(req_queue[claim[d].source][claim[d].vc])
      & message[req_queue[claim[d].source][claim[d].vc].slot[0]].target = d
  end;

invariant "a claim's owner is within the reservation limit"
  forall d : Sm do
    !claim[d].valid | reservation[claim[d].source][claim[d].vc] <= CLAIM_MAX_RESERVED
  end;

invariant "one claim per SM and VC"
  forall d : Sm do forall e : Sm do
    d = e | !claim[d].valid | !claim[e].valid
    | claim[d].source != claim[e].source | claim[d].vc != claim[e].vc
  end end;

invariant "one reservation per result owed"
  forall s : Sm do
    reservation[s][0] + reservation[s][1] = results_owed(s)
  end;

-- data

-- deadlock

liveness "every flit delivered"
  all_delivered();
