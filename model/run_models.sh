#!/usr/bin/env bash
# Model-check the protocol and allocator models with rumur
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

for tool in rumur cc timeout; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found (apt package rumur)"; exit 1; }
done

# build NAME SOURCE: verifier for one model file
build() {
    rumur --deadlock-detection stuck --pack-state off --threads "$threads" --output "$out/$1.c" "$2"
    cc -O2 -mcx16 -o "$out/$1" "$out/$1.c" -lpthread
}

# check NAME: the verifier must finish in time and report no error
check() {
    local status=0
    local start=$SECONDS
    timeout "$limit" "$out/$1" > "$out/$1.log" 2>&1 || status=$?
    local states
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$1.log" | tail -1 | tr -dc 0-9 || true)
    if [ $status -eq 124 ]; then
        echo "FAIL: $1 ran past $limit s"; failed=1
    elif [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$1.log"; then
        echo "FAIL: $1 (exit $status), see $out/$1.log"
        grep -m1 -A2 'error trace for the error\|liveness property' "$out/$1.log" || true
        failed=1
    else
        echo "PASS: $1, $states states, $((SECONDS - start)) s"
    fi
}

# expect NAME MESSAGE: a variant that must still show its counterexample
expect() {
    local status=0
    timeout "$limit" "$out/$1" > "$out/$1.log" 2>&1 || status=$?
    if [ $status -ne 124 ] && grep -q "$2" "$out/$1.log"; then
        echo "PASS: $1 shows \"$2\""
    else
        echo "FAIL: $1 no longer shows \"$2\", see $out/$1.log"; failed=1
    fi
}

# variant NAME SOURCE SED: the model with one setting changed
variant() {
    sed "$3" "$2" > "$out/$1.m"
    cmp -s "$2" "$out/$1.m" && { echo "FAIL: $1 changed nothing"; failed=1; return 0; }
    build "$1" "$out/$1.m"
}

failed=0
messages=$root/model/messages.m
allocator=$root/model/allocator.m

build messages "$messages"
check messages

# Response credits of 3 reach the hold's first term with one reservation
# outstanding, and the east response queues need a third slot
variant messages_credits_3 "$messages" 's/RSP_CREDITS : 2;/RSP_CREDITS : 3;/;s/QUEUE_SLOTS : 2;/QUEUE_SLOTS : 3;/'
check messages_credits_3

# One response entry per VC, one request credit and answers on the request's
# VC only: a target whose response VC is full cannot answer, so it frees no
# request entry until a response leaves
tight='s/RSP_ENTRIES : 2;/RSP_ENTRIES : 1;/;s/REQ_CREDITS : 2;/REQ_CREDITS : 1;/;s/ANSWER_ON_REQUEST_VC : false;/ANSWER_ON_REQUEST_VC : true;/'
variant messages_answer_on_request_vc "$messages" "$tight"
check messages_answer_on_request_vc

# The pipeline model is too large to check whole in five minutes, so it is
# checked in twelve builds of the same file. Five check the bounded waits and
# invariants: the stream, contention and periodic runs, the protocol run with
# SM 1 sending no requests, the protocol run with SM 1's requests and claims,
# with atomics and responses on normal only and on escape only, and the
# protocol run with SM 0's escape atomics sent to a second target. Four more
# check the liveness properties of every run and of the second target, whose
# claim holds SM 1's escape responses, and the last one a target that frees a
# normal entry only when an escape request arrives. The protocol run
# without SM 1's requests has atomics and responses on both VCs, and with 3
# response credits it runs past five minutes, so it keeps 2. The last two
# check the bounds with registered SMs (below).
protocol='s/FIRST_RUN : STREAM;/FIRST_RUN : PROTOCOL;/'
no_contention='s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/;s/PROTOCOL_CONTENTION : true/PROTOCOL_CONTENTION : false/'
safety="$no_contention;s/LAST_RUN  : PROTOCOL;/LAST_RUN  : PERIODIC;/"
protocol_safety="$no_contention;$protocol;s/  RSP_CREDITS : 3;/  RSP_CREDITS : 2;/"
on_normal='s/ATOMICS_ON_ESCAPE   : true/ATOMICS_ON_ESCAPE   : false/;s/RESPONSES_ON_ESCAPE : true/RESPONSES_ON_ESCAPE : false/'
on_escape='s/ATOMICS_ON_NORMAL   : true/ATOMICS_ON_NORMAL   : false/;s/RESPONSES_ON_NORMAL : true/RESPONSES_ON_NORMAL : false/'
claim="s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/;$protocol;$on_normal"
claim_escape="s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/;$protocol;$on_escape"
side='s/SIDE_TARGET : false/SIDE_TARGET : true/;s/PROTOCOL_PAUSE      : true/PROTOCOL_PAUSE      : false/;s/RIVAL_ON_ESCAPE     : true/RIVAL_ON_ESCAPE     : false/'
claim_side="s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/;$protocol;s/RESPONSES_ON_ESCAPE : true/RESPONSES_ON_ESCAPE : false/;$side"
liveness='s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;s/ATOMICS_ON_ESCAPE   : true/ATOMICS_ON_ESCAPE   : false/;s/PROTOCOL_CONTENTION : true/PROTOCOL_CONTENTION : false/'
# SM 1 does not pause in the claim liveness builds, which came within a minute
# of the limit with pauses.
claim_liveness="s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;$protocol;$on_normal;s/PROTOCOL_PAUSE      : true/PROTOCOL_PAUSE      : false/"
claim_escape_liveness="s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;$protocol;$on_escape"
drain_liveness="$claim_liveness;s/TARGET_WAITS_FOR_ESCAPE : false/TARGET_WAITS_FOR_ESCAPE : true/"
# SM 0's atomics on escape only, to the second target, and SM 1's responses on
# escape only, so that the escape claim holds them
side_liveness="s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;$protocol;s/ATOMICS_ON_NORMAL   : true/ATOMICS_ON_NORMAL   : false/;s/RESPONSES_ON_NORMAL : true/RESPONSES_ON_NORMAL : false/;$side"

# A variant that must fail a liveness property keeps 2 response credits. With
# 3 the proof over the states left runs past five minutes.
credits_2='s/  RSP_CREDITS : 3;/  RSP_CREDITS : 2;/'

variant allocator_safety "$allocator" "$safety"
check allocator_safety

variant allocator_protocol "$allocator" "$protocol_safety"
check allocator_protocol

variant allocator_claim "$allocator" "$claim"
check allocator_claim

variant allocator_claim_escape "$allocator" "$claim_escape"
check allocator_claim_escape

variant allocator_claim_side "$allocator" "$claim_side"
check allocator_claim_side

variant allocator_liveness "$allocator" "$liveness"
check allocator_liveness

variant allocator_claim_liveness "$allocator" "$claim_liveness"
check allocator_claim_liveness

variant allocator_claim_escape_liveness "$allocator" "$claim_escape_liveness"
check allocator_claim_escape_liveness

variant allocator_side_liveness "$allocator" "$side_liveness"
check allocator_side_liveness

variant allocator_drain_liveness "$allocator" "$drain_liveness"
check allocator_drain_liveness

# The SMs of the builds above return each credit one edge sooner than those of
# the bound's window. These two have registered SMs and one request credit.
# On normal SM 1's requests take no claims, the window with k = 0. On escape
# SM 1's escape offers start the count again, as the window has it.
registered_sms='s/  REQ_CREDITS : 2;/  REQ_CREDITS : 1;/;s/REGISTERED_SMS : false;/REGISTERED_SMS : true;/'
registered="$claim;$registered_sms;s/RIVAL_CLAIMS        : true/RIVAL_CLAIMS        : false/"
variant allocator_claim_registered "$allocator" "$registered"
check allocator_claim_registered

registered_escape="$claim_escape;$registered_sms;s/RIVAL_ESCAPE_RESTARTS : false;/RIVAL_ESCAPE_RESTARTS : true;/"
variant allocator_claim_escape_registered "$allocator" "$registered_escape"
check allocator_claim_escape_registered

# the counterexamples that the chosen settings remove
variant messages_plain_hold "$messages" 's/HOLD_MAX_RESERVED : RSP_CREDITS - 2;/HOLD_MAX_RESERVED : RSP_CREDITS;/'
expect messages_plain_hold 'deadlock'

variant messages_claim_blocks_owner "$messages" 's/if claim\[d\].valid & claim\[d\].source != i & /if claim[d].valid \& /'
expect messages_claim_blocks_owner 'deadlock'

# DR-21: a claim term that also holds the claimed target's answers keeps the
# request credit that the claimed atomic waits for
variant messages_claim_holds_every_sender "$messages" "$tight;s/CLAIMED_SENDER_EXEMPT : true;/CLAIMED_SENDER_EXEMPT : false;/"
expect messages_claim_holds_every_sender 'deadlock'

variant allocator_late_pop "$allocator" "$safety;s/POP_AT_SLICE_GRANT : true/POP_AT_SLICE_GRANT : false/"
expect allocator_late_pop 'a VC that keeps winning is granted every cycle'

variant allocator_depth_3 "$allocator" "$safety;s/QUEUE_DEPTH : 4;/QUEUE_DEPTH : 3;/"
expect allocator_depth_3 'a VC that keeps winning is granted every cycle'

variant allocator_plain_hold "$allocator" "$liveness;$credits_2;s/HOLD_MAX_RESERVED : RSP_CREDITS - 2;/HOLD_MAX_RESERVED : RSP_CREDITS;/"
expect allocator_plain_hold 'liveness property "request (0, normal) moves" violated'

# DR-31: the hold's first term only with nothing reserved
variant allocator_hold_unreserved "$allocator" "$claim;s/HOLD_MAX_RESERVED : RSP_CREDITS - 2;/HOLD_MAX_RESERVED : 0;/"
expect allocator_hold_unreserved 'atomic waits too long'

# DR-15 was found without the claim, which now also removes it
variant allocator_unregistered_hold "$allocator" "$protocol_safety;s/ATOMIC_CLAIM : true/ATOMIC_CLAIM : false/;s/HOLD_WHILE_READY : true/HOLD_WHILE_READY : false/;s/HOLD_REGISTERED : true/HOLD_REGISTERED : false/"
expect allocator_unregistered_hold 'atomic waits too long'

variant allocator_own_pointers "$allocator" "$safety;s/SHARED_POINTER : true/SHARED_POINTER : false/"
expect allocator_own_pointers 'grantable head waits too long'

variant allocator_alternating_turn "$allocator" "$liveness;$credits_2;s/FREE_TURN : true/FREE_TURN : false/"
expect allocator_alternating_turn 'liveness property "request (0, normal) moves" violated'

# Release 1.5: SM 1 answers its claimant at any count, and two answers take
# both credits that the hold's first term gathered as the claimed credit
# comes back
variant allocator_claimed_sender_any_count "$allocator" "$registered;s/CLAIMED_SENDERS_BELOW_2 : true;/CLAIMED_SENDERS_BELOW_2 : false;/"
expect allocator_claimed_sender_any_count 'atomic waits too long'

# DR-20: SM 1 takes each request credit as it returns
variant allocator_no_claim "$allocator" "$claim;s/ATOMIC_CLAIM : true/ATOMIC_CLAIM : false/"
expect allocator_no_claim 'atomic waits too long'

# The stale claim is found by whichever of two checks the search meets first:
# the next head is not an atomic, or the grant has raised the owner's
# reservations above the limit
variant allocator_claim_at_grant "$allocator" "$claim;s/SKIP_GRANTED_ASKER : true/SKIP_GRANTED_ASKER : false/"
expect allocator_claim_at_grant 'a claim is held by a waiting atomic\|a claim.s owner is within the reservation limit'

# DR-26: a claim that masks both VCs keeps out the escape request that frees the
# target's normal entries
variant allocator_claim_both_vcs "$allocator" "$drain_liveness;$credits_2;s/MASK_OTHER_VC : false/MASK_OTHER_VC : true/"
expect allocator_claim_both_vcs 'liveness property "request (1, escape) moves" violated'

# DR-34: release 1.1 let a claimed normal atomic beat escape
variant allocator_claim_beats_escape "$allocator" "$claim;s/CLAIM_BEATS_ESCAPE : false/CLAIM_BEATS_ESCAPE : true/"
expect allocator_claim_beats_escape 'escape always wins at its output'

# DR-30: with one claim per input, SM 0's escape claim on the second target
# keeps its normal atomic from asking
variant allocator_one_claim "$allocator" "$claim_side;s/ONE_CLAIM_PER_INPUT : false/ONE_CLAIM_PER_INPUT : true/"
expect allocator_one_claim 'atomic waits too long'

# F1 (DR-37): with the claimed VC first, a normal claim keeps its input's
# escape head from being offered
variant allocator_claimed_vc_first "$allocator" "$claim;s/CLAIMED_VC_FIRST : false/CLAIMED_VC_FIRST : true/"
expect allocator_claimed_vc_first 'escape head offered at its turn'

variant allocator_claim_turns_counted "$allocator" "$claim_escape;s/COUNT_CLAIM_TURNS : false/COUNT_CLAIM_TURNS : true/"
expect allocator_claim_turns_counted 'grantable head waits too long'

# The normal bound is reached with registered SMs. With unregistered SMs an
# escape atomic holds one edge less, and two less fail.
variant allocator_grant_14 "$allocator" "$registered;s/GRANT_BOUND_NORMAL : 15;/GRANT_BOUND_NORMAL : 14;/"
expect allocator_grant_14 'atomic waits too long'

variant allocator_grant_escape_12 "$allocator" "$claim_escape;s/GRANT_BOUND_ESCAPE : 14;/GRANT_BOUND_ESCAPE : 12;/"
expect allocator_grant_escape_12 'atomic waits too long'

variant allocator_ready_0 "$allocator" "$safety;s/READY_BOUND : 1;/READY_BOUND : 0;/"
expect allocator_ready_0 'grantable head waits too long'

exit $failed
