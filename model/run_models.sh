#!/usr/bin/env bash
# Model-check the protocol and allocator models with rumur
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

for tool in rumur cc timeout; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found (apt package rumur)"; exit 1; }
done

# build NAME SOURCE: verifier for one model file
build() {
    rumur --deadlock-detection stuck --threads "$threads" --output "$out/$1.c" "$2"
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

# The pipeline model is checked twice: its bounded waits and invariants with
# every atomic, and its liveness properties with atomics on normal only.
safety='s/CHECK_LIVENESS : true/CHECK_LIVENESS : false/'
liveness='s/CHECK_BOUNDS   : true/CHECK_BOUNDS   : false/;s/ATOMICS_ON_ESCAPE : true/ATOMICS_ON_ESCAPE : false/'

variant allocator_safety "$allocator" "$safety"
check allocator_safety

variant allocator_liveness "$allocator" "$liveness"
check allocator_liveness

# the counterexamples that the chosen settings remove
variant messages_plain_hold "$messages" 's/HOLD_ONLY_WITHOUT_RESERVATION : true/HOLD_ONLY_WITHOUT_RESERVATION : false/'
expect messages_plain_hold 'deadlock'

variant allocator_late_pop "$allocator" "$safety;s/POP_AT_SLICE_GRANT : true/POP_AT_SLICE_GRANT : false/"
expect allocator_late_pop 'a VC that keeps winning is granted every cycle'

variant allocator_depth_3 "$allocator" "$safety;s/QUEUE_DEPTH : 4;/QUEUE_DEPTH : 3;/"
expect allocator_depth_3 'a VC that keeps winning is granted every cycle'

variant allocator_plain_hold "$allocator" "$liveness;s/HOLD_ONLY_WITHOUT_RESERVATION : true/HOLD_ONLY_WITHOUT_RESERVATION : false/"
expect allocator_plain_hold 'liveness property "request (0, normal) moves" violated'

variant allocator_unregistered_hold "$allocator" "$safety;s/HOLD_WHILE_READY : true/HOLD_WHILE_READY : false/;s/HOLD_REGISTERED : true/HOLD_REGISTERED : false/"
expect allocator_unregistered_hold 'atomic waits too long for its turn'

variant allocator_own_pointers "$allocator" "$safety;s/SHARED_POINTER : true/SHARED_POINTER : false/"
expect allocator_own_pointers 'grantable head waits too long'

variant allocator_alternating_turn "$allocator" "$liveness;s/FREE_TURN : true/FREE_TURN : false/"
expect allocator_alternating_turn 'liveness property "request (0, normal) moves" violated'

# The protocol run with SM 1's requests in. It fails today, an open fault of
# the current hold: SM 1 takes each request credit as it returns while the
# atomic lacks the rule of 2, and the hold lets go while the credit is away.
# It stays a plain check, listed as a miss, until the hold is fixed.
variant allocator_protocol_contention "$allocator" "$safety;s/PROTOCOL_CONTENTION : false/PROTOCOL_CONTENTION : true/"
check allocator_protocol_contention

# the wait bounds are tight
variant allocator_grant_7 "$allocator" "$safety;s/GRANT_BOUND : 8;/GRANT_BOUND : 7;/"
expect allocator_grant_7 'atomic waits too long for its turn'

variant allocator_ready_0 "$allocator" "$safety;s/READY_BOUND : 1;/READY_BOUND : 0;/"
expect allocator_ready_0 'grantable head waits too long'

exit $failed
