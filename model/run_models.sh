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

# The pipeline model is too large to check whole in five minutes, so it is
# checked in seven builds of the same file. Three check the bounded waits and
# invariants: every run with SM 1 sending no requests in the protocol run, and
# the protocol run with SM 1's requests and claims, with atomics and responses
# on normal only and on escape only. Three more check the liveness properties
# of the same runs, and the last one with a target that frees a normal entry
# only when an escape request arrives.
safety='s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/;s/PROTOCOL_CONTENTION : true/PROTOCOL_CONTENTION : false/'
protocol='s/FIRST_RUN : STREAM;/FIRST_RUN : PROTOCOL;/'
on_normal='s/ATOMICS_ON_ESCAPE   : true/ATOMICS_ON_ESCAPE   : false/;s/RESPONSES_ON_ESCAPE : true/RESPONSES_ON_ESCAPE : false/'
on_escape='s/ATOMICS_ON_NORMAL   : true/ATOMICS_ON_NORMAL   : false/;s/RESPONSES_ON_NORMAL : true/RESPONSES_ON_NORMAL : false/'
claim="s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/;$protocol;$on_normal"
claim_escape="s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/;$protocol;$on_escape"
liveness='s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;s/ATOMICS_ON_ESCAPE   : true/ATOMICS_ON_ESCAPE   : false/;s/PROTOCOL_CONTENTION : true/PROTOCOL_CONTENTION : false/'
claim_liveness="s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;$protocol;$on_normal"
claim_escape_liveness="s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;$protocol;$on_escape"
drain_liveness="$claim_liveness;s/TARGET_WAITS_FOR_ESCAPE : false/TARGET_WAITS_FOR_ESCAPE : true/"

variant allocator_safety "$allocator" "$safety"
check allocator_safety

variant allocator_claim "$allocator" "$claim"
check allocator_claim

variant allocator_claim_escape "$allocator" "$claim_escape"
check allocator_claim_escape

variant allocator_liveness "$allocator" "$liveness"
check allocator_liveness

variant allocator_claim_liveness "$allocator" "$claim_liveness"
check allocator_claim_liveness

variant allocator_claim_escape_liveness "$allocator" "$claim_escape_liveness"
check allocator_claim_escape_liveness

variant allocator_drain_liveness "$allocator" "$drain_liveness"
check allocator_drain_liveness

# the counterexamples that the chosen settings remove
variant messages_plain_hold "$messages" 's/HOLD_ONLY_WITHOUT_RESERVATION : true/HOLD_ONLY_WITHOUT_RESERVATION : false/'
expect messages_plain_hold 'deadlock'

variant messages_claim_blocks_owner "$messages" 's/if claim\[d\].valid & claim\[d\].source != i & /if claim[d].valid \& /'
expect messages_claim_blocks_owner 'deadlock'

variant allocator_late_pop "$allocator" "$safety;s/POP_AT_SLICE_GRANT : true/POP_AT_SLICE_GRANT : false/"
expect allocator_late_pop 'a VC that keeps winning is granted every cycle'

variant allocator_depth_3 "$allocator" "$safety;s/QUEUE_DEPTH : 4;/QUEUE_DEPTH : 3;/"
expect allocator_depth_3 'a VC that keeps winning is granted every cycle'

variant allocator_plain_hold "$allocator" "$liveness;s/HOLD_ONLY_WITHOUT_RESERVATION : true/HOLD_ONLY_WITHOUT_RESERVATION : false/"
expect allocator_plain_hold 'liveness property "request (0, normal) moves" violated'

# DR-15 was found without the claim, which now also removes it
variant allocator_unregistered_hold "$allocator" "$safety;s/ATOMIC_CLAIM : true/ATOMIC_CLAIM : false/;s/HOLD_WHILE_READY : true/HOLD_WHILE_READY : false/;s/HOLD_REGISTERED : true/HOLD_REGISTERED : false/"
expect allocator_unregistered_hold 'atomic waits too long'

variant allocator_own_pointers "$allocator" "$safety;s/SHARED_POINTER : true/SHARED_POINTER : false/"
expect allocator_own_pointers 'grantable head waits too long'

variant allocator_alternating_turn "$allocator" "$liveness;s/FREE_TURN : true/FREE_TURN : false/"
expect allocator_alternating_turn 'liveness property "request (0, normal) moves" violated'

# DR-20: SM 1 takes each request credit as it returns
variant allocator_no_claim "$allocator" "$claim;s/ATOMIC_CLAIM : true/ATOMIC_CLAIM : false/"
expect allocator_no_claim 'atomic waits too long'

variant allocator_claim_at_grant "$allocator" "$claim;s/SKIP_GRANTED_ASKER : true/SKIP_GRANTED_ASKER : false/"
expect allocator_claim_at_grant 'a claim is held by a waiting atomic'

# DR-26: a claim that masks both VCs keeps out the escape request that frees the
# target's normal entries
variant allocator_claim_both_vcs "$allocator" "$drain_liveness;s/MASK_OTHER_VC : false/MASK_OTHER_VC : true/"
expect allocator_claim_both_vcs 'liveness property "request (1, escape) moves" violated'

variant allocator_claim_behind_escape "$allocator" "$claim;s/CLAIM_BEATS_ESCAPE : true/CLAIM_BEATS_ESCAPE : false/"
expect allocator_claim_behind_escape 'claimed atomic not granted when it can go'

variant allocator_claim_grant_counted "$allocator" "$claim;s/COUNT_CLAIM_GRANT : false/COUNT_CLAIM_GRANT : true/"
expect allocator_claim_grant_counted 'grantable head waits too long'

# the wait bounds are tight
variant allocator_grant_14 "$allocator" "$claim;s/GRANT_BOUND_NORMAL : 15;/GRANT_BOUND_NORMAL : 14;/"
expect allocator_grant_14 'atomic waits too long'

variant allocator_grant_escape_15 "$allocator" "$claim_escape;s/GRANT_BOUND_ESCAPE : 16;/GRANT_BOUND_ESCAPE : 15;/"
expect allocator_grant_escape_15 'atomic waits too long'

variant allocator_ready_0 "$allocator" "$safety;s/READY_BOUND : 1;/READY_BOUND : 0;/"
expect allocator_ready_0 'grantable head waits too long'

exit $failed
