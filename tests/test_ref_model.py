"""Checks of the reference model against the figures and cases of the specification."""

import pathlib
import random
import sys
from collections import deque

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from dsmc_ref import (CLAIM_AFTER, ESCAPE, HEAD_DEPTH, NORMAL, PORTS, REQ, RSP,  # noqa: E402
                      Block, Config, Flit, Sms, credit_grant, request_latency, workload)


def run_until_idle(sms, limit=500):
    for _ in range(limit):
        sms.cycle()
        if sms.block.idle() and not any(f for port in sms.next for f in port):
            return
    raise AssertionError("block did not drain")


def test_uncontended_latencies():
    assert request_latency(Config()) == 6

    block = Block(Config())
    sms = Sms(block, traffic=lambda n, cls: None)
    sms.next[4][RSP] = Flit(dest=1, source=4)
    run_until_idle(sms)
    assert sms.latency[RSP] == [4]


def test_east_credit_to_grant():
    assert credit_grant(Config()) == 2


@pytest.mark.parametrize("depth", [3, 4, 5, 6])
def test_uniform_load_throughput(depth):
    block, sms, rates = workload(Config(rsp_depth=depth), cycles=3000, warmup=500)
    assert min(rates) >= 0.5
    assert block.dropped == 0 and block.protocol_errors == 0


@pytest.mark.parametrize("depth", [3, 4, 5, 6])
def test_one_response_stream(depth):
    # One SM streams responses on one VC: the four-cycle credit loop allows depth/4 per cycle.
    block = Block(Config(rsp_depth=depth))
    sms = Sms(block, traffic=lambda n, cls: Flit(dest=6, source=1) if (n, cls) == (1, RSP) else None)
    sms.rsp_credit[1][ESCAPE] = 0
    for _ in range(100):
        sms.cycle()
    start = block.delivered[6][RSP]
    for _ in range(400):
        sms.cycle()
    assert (block.delivered[6][RSP] - start) / 400 == pytest.approx(min(1.0, depth / 4), abs=0.01)


def test_one_request_stream():
    # A VC that keeps winning is granted every cycle: the head buffer refills in time.
    block = Block(Config())
    sms = Sms(block, traffic=lambda n, cls: Flit(dest=7, source=2) if (n, cls) == (2, REQ) else None)
    sms.req_credit[2][ESCAPE] = 0
    for _ in range(50):
        sms.cycle()
    start = block.delivered[7][REQ]
    for _ in range(200):
        sms.cycle()
    assert block.delivered[7][REQ] - start == 200


def answering_sms(block, answer):
    """SMs that answer every request delivered to them through answer(request) -> response."""
    def traffic(n, cls):
        received = sms.received[REQ][n]
        return answer(received.popleft()) if cls == RSP and received else None

    sms = Sms(block, traffic=traffic, keep=True)
    return sms


def test_results_on_the_other_vc():
    # SM 2's atomics reserve on the normal VC, SM 5 returns every result on escape.
    block = Block(Config())
    sms = answering_sms(block, lambda request: Flit(
        dest=request.source, source=5, atomic=True, result_vc=ESCAPE))
    for _ in range(12):
        sms.next[2][REQ] = Flit(dest=5, source=2, atomic=True)
        for _ in range(3):
            sms.cycle()
    run_until_idle(sms)
    assert len(sms.received[RSP][2]) == 12
    assert block.reservation == [[0, 0]] * PORTS
    assert block.rsp_count == [[8, 8]] * PORTS
    assert block.protocol_errors == 0


def test_result_behind_held_response():
    # Two atomics and a load from SM 1 to SM 2 with response credits of 2. SM 2 answers the
    # load, then the first atomic, both on normal, while the second atomic waits at the head.
    block = Block(Config(rsp_credit=(2, 2)))
    sms = Sms(block, traffic=lambda n, cls: None, keep=True)
    requests = [(NORMAL, Flit(dest=2, source=1, atomic=True)),
                (NORMAL, Flit(dest=2, source=1, atomic=True)),
                (ESCAPE, Flit(dest=2, source=1))]
    for vc, flit in requests:
        sms.req_credit[1][1 - vc] = 0
        sms.next[1][REQ] = flit
        sms.cycle()
        sms.req_credit[1] = [112, 16]
    for _ in range(12):
        sms.cycle()
    arrived = sms.received[REQ][2]
    assert [f.atomic for f in arrived] == [True, False]
    sms.next[2][RSP] = Flit(dest=1, source=2)
    sms.cycle()
    sms.next[2][RSP] = Flit(dest=1, source=2, atomic=True)
    run_until_idle(sms)
    assert [f.atomic for f in sms.received[RSP][1]] == [False, True]
    assert len(sms.received[REQ][2]) == 3

    sms.next[2][RSP] = Flit(dest=1, source=2, atomic=True)
    run_until_idle(sms)
    assert block.reservation == [[0, 0]] * PORTS
    assert block.rsp_count == [[2, 2]] * PORTS


def test_atomics_against_saturated_responses():
    # SM 0's response credits are 2 per VC and the other SMs send it responses every cycle.
    block = Block(Config(rsp_credit=(2, 2)))

    def traffic(n, cls):
        if cls == REQ:
            return Flit(dest=3, source=0, atomic=True) if n == 0 else None
        if n == 3 and sms.received[REQ][3]:
            sms.received[REQ][3].popleft()
            return Flit(dest=0, source=3, atomic=True, result_vc=NORMAL)
        return Flit(dest=0, source=n) if n != 3 else None

    sms = Sms(block, traffic=traffic, keep=True)
    sms.req_credit[0][ESCAPE] = 0
    last, gaps = 0, []
    for cycle in range(2000):
        sms.cycle()
        if block.delivered[3][REQ] > len(gaps):
            gaps.append(cycle - last)
            last = cycle
    assert len(gaps) >= 100
    assert max(gaps) <= 20


def test_ungrantable_escape_head_does_not_block_normal():
    # No east port has an escape request credit, so SM 3's escape head can never go.
    block = Block(Config(req_credit=(8, 0)))
    sms = Sms(block, traffic=lambda n, cls: Flit(dest=6, source=3) if (n, cls) == (3, REQ) else None)
    sms.req_credit[3][NORMAL] = 0
    sms.next[3][REQ] = Flit(dest=5, source=3)
    sms.cycle()
    sms.req_credit[3][NORMAL] = 112
    for _ in range(100):
        sms.cycle()
    start = block.delivered[6][REQ]
    for _ in range(200):
        sms.cycle()
    assert (block.delivered[6][REQ] - start) / 200 >= 0.95


def test_hot_spot_moves_both_vcs():
    # Seven SMs send every request to SM 0 until their normal partitions fill.
    block = Block(Config())
    sms = Sms(block, traffic=lambda n, cls: Flit(dest=0, source=n) if cls == REQ and n else None)
    for _ in range(3000):
        sms.cycle()
    per_vc = [0, 0]
    for _ in range(1000):
        sms.cycle()
        if block.east[REQ][0]:
            per_vc[block.east[REQ][0][0]] += 1
    assert min(per_vc) >= 100


def test_turn_sequence():
    # Escape turn first after reset, then the full period of the 16-bit LFSR.
    block = Block(Config())
    turns = []
    seen = set()
    while block.lfsr not in seen:
        seen.add(block.lfsr)
        turns.append(block.turn())
        block.edge([None] * 8, [None] * 8, [set()] * 8, [set()] * 8)
    assert turns[:6] == [ESCAPE, NORMAL, NORMAL, NORMAL, NORMAL, ESCAPE]
    assert len(seen) == 65535 and block.lfsr == 0xACE1
    assert turns.count(ESCAPE) == 32768


def atomic_delay(credits, delay, start):
    """Cycles until SM 1's normal atomic reaches SM 5, against a stream of responses to SM 1."""
    block = Block(Config(rsp_credit=(credits, 8)))

    def traffic(n, cls):
        if cls == RSP and n in (2, 3):
            return Flit(dest=1, source=n, vc=NORMAL)
        if cls == REQ and n == 1:
            return Flit(dest=6, source=1, vc=ESCAPE)
        return None

    # SM 1 frees each response a fixed delay after it arrives.
    sms = Sms(block, traffic=traffic, keep=True,
              frees=lambda cls, output, edge, arrived: cls == REQ or edge - arrived >= delay)
    for _ in range(100 + start):
        sms.cycle()
    sms.next[1][REQ] = Flit(dest=5, source=1, atomic=True, vc=NORMAL)
    for cycle in range(1, 1000):
        sms.cycle()
        if sms.received[REQ][5]:
            return cycle
    return None


@pytest.mark.parametrize("credits", [2, 3])
def test_atomic_against_response_stream(credits):
    # SMs 2 and 3 keep sending responses to SM 1 on normal while an atomic heads SM 1's normal
    # request VC and its escape requests can go every cycle. Every phase must let the atomic out.
    delays = {(delay, start): atomic_delay(credits, delay, start)
              for delay in range(4) for start in range(8)}
    late = {phase: cycles for phase, cycles in delays.items() if cycles is None or cycles > 40}
    assert not late


@pytest.mark.parametrize("phase", [0, 1])
def test_credit_every_second_cycle(phase):
    # SM 0 frees one normal request entry every second cycle. SM 1 sends only normal requests
    # to SM 0, and SM 2 has normal requests for SM 0 and escape requests for SM 3.
    block = Block(Config())
    sent = []

    def traffic(n, cls):
        if cls == REQ and n == 1:
            return Flit(dest=0, source=1, vc=NORMAL)
        # After filling its normal VC, SM 2 sends normal only while its escape VC is full too,
        # so that the escape head never runs dry and can go whenever the turn allows.
        if cls == REQ and n == 2 and sms.req_credit[2][NORMAL] and (
                len(sent) < 112 or not sms.req_credit[2][ESCAPE]):
            sent.append(n)
            return Flit(dest=0, source=2, vc=NORMAL)
        if cls == REQ and n == 2:
            return Flit(dest=3, source=2, vc=ESCAPE)
        return None

    sms = Sms(block, traffic=traffic, keep=True,
              frees=lambda cls, output, edge, arrived: (cls, output) != (REQ, 0) or edge % 2 == phase)
    for _ in range(500):
        sms.cycle()
    sources = [0] * PORTS
    for _ in range(2000):
        sms.cycle()
        entry = block.east[REQ][0]
        if entry and entry[0] == NORMAL:
            sources[entry[1].source] += 1
    assert sum(sources) >= 950
    assert sources[2] >= sum(sources) / 4


def test_load_answer_passes_waiting_atomic():
    # SM 0 sends SM 1 a load and atomics A1 to A4 on normal, with 4 response credits. A1 to A3
    # take the count to 1, so A4 waits. SM 1 answers in order, and the load's answer must pass
    # while reservations are outstanding, or no credit ever returns to SM 0.
    block = Block(Config(rsp_credit=(4, 4)))
    sms = answering_sms(block, lambda request: Flit(
        dest=request.source, source=1, atomic=request.atomic, result_vc=NORMAL, vc=NORMAL))
    sms.req_credit[0][ESCAPE] = 0
    for atomic in (False, True, True, True, True):
        sms.next[0][REQ] = Flit(dest=1, source=0, atomic=atomic)
        sms.cycle()
    run_until_idle(sms, limit=200)
    assert [f.atomic for f in sms.received[RSP][0]] == [False, True, True, True, True]
    assert block.reservation == [[0, 0]] * PORTS
    assert block.rsp_count[0] == [4, 4]


def test_escape_request_overtakes_normal():
    # Order holds per source, destination and VC only. A request on escape passes an earlier
    # one on normal that waits behind a backlog, so an SM that needs order to one address keeps
    # to one VC.
    block = Block(Config(req_credit=(2, 8)))
    held = {"on": True}
    sms = Sms(block, traffic=lambda n, cls: None, keep=True,
              frees=lambda cls, output, edge, arrived: not (held["on"] and cls == REQ and output == 1))
    for _ in range(4):
        sms.next[0][REQ] = Flit(dest=1, source=0, vc=NORMAL)
        sms.cycle()
    store = Flit(dest=1, source=0, vc=NORMAL)
    load = Flit(dest=1, source=0, vc=ESCAPE)
    sms.next[0][REQ] = store
    sms.cycle()
    sms.next[0][REQ] = load
    for _ in range(20):
        sms.cycle()
    held["on"] = False
    run_until_idle(sms)
    arrived = list(sms.received[REQ][1])
    assert arrived.index(load) < arrived.index(store)


class ClaimWatch:
    """Steps the SMs and holds both allocators to escape priority and every claim to its rule
    at every edge.

    An escape offer wins every output at which it is made. While (c, v) holds the claim on
    output d, no other input wins d on VC v, and the atomic is granted at the first edge at
    which it is grantable, its input offers it and, on normal, no input offers escape at d.
    """

    def __init__(self, sms):
        self.sms = sms
        self.claims = []        # (edge, output, input, VC) as each claim is taken
        self.grants = []        # (edge, output, input, VC) of each claimed atomic
        self.escape_offers = 0  # outputs with an escape offer, summed over edges and classes

    def cycle(self):
        block = self.sms.block
        offers = [block.offers(cls) for cls in (REQ, RSP)]
        escape_at = [{block.queue[cls][i][ESCAPE][0][0] for i, (vc, _) in offers[cls].items()
                      if vc == ESCAPE} for cls in (REQ, RSP)]
        held = [(d, block.claim_owner[d], block.claim_vc[d]) for d in range(PORTS) if block.claim_valid[d]]
        ready = {d: offers[REQ].get(c, (None,))[0] == vc and (vc == ESCAPE or d not in escape_at[REQ])
                 for d, c, vc in held}
        self.sms.cycle()
        edge = block.edge_count
        for cls in (REQ, RSP):
            for d in escape_at[cls]:
                granted = block.out_grant[cls][d]
                assert granted is not None and block.grant[cls][granted[0]] == ESCAPE, \
                    f"escape offer lost output {d} of class {cls} at edge {edge}"
                self.escape_offers += 1
        for d, c, vc in held:
            granted = block.out_grant[REQ][d]
            assert granted is None or granted[0] == c or granted[1] != vc, \
                f"input {granted[0]} won output {d} on the claimed VC"
            if ready[d]:
                assert granted == (c, vc), f"claimed atomic of {(c, vc)} not granted at edge {edge}"
                self.grants.append((edge, d, c, vc))
        for d in range(PORTS):
            claim = (d, block.claim_owner[d], block.claim_vc[d])
            if block.claim_valid[d] and claim not in held:
                self.claims.append((edge, *claim))


def dr20_sms(claim, start):
    """SM 0's normal atomic to SM 5 against SM 1's normal requests to SM 5 (DR-20). SM 0 also
    sends escape requests to SM 6, which can go in every cycle."""
    block = Block(Config(req_credit=(1, 8), rsp_credit=(2, 8), claim=claim))

    def traffic(n, cls):
        if cls == REQ and n == 1:
            return Flit(dest=5, source=1, vc=NORMAL)
        if cls == REQ and n == 0:
            return Flit(dest=6, source=0, vc=ESCAPE)
        if cls == RSP and n == 2:
            return Flit(dest=0, source=2, vc=NORMAL)
        return None

    # SM 5 frees each request 4 cycles after it arrives, SM 0 each response 2 cycles after.
    def frees(cls, output, edge, arrived):
        delay = {(REQ, 5): 4, (RSP, 0): 2}.get((cls, output), 0)
        return edge - arrived >= delay

    sms = Sms(block, traffic=traffic, keep=True, frees=frees)
    for _ in range(100 + start):
        sms.cycle()
    sms.next[0][REQ] = Flit(dest=5, source=0, atomic=True, vc=NORMAL)
    return sms


def atomic_arrived(sms, dest):
    return any(f.atomic for f in sms.received[REQ][dest])


@pytest.mark.parametrize("start", range(8))
def test_claim_bounds_dr20_atomic(start):
    # Without the claim, each request credit of (5, normal) returns while SM 0's response counter
    # is below 2 and SM 1 takes it. The counter reaches 2 just after, the hold lets go, and two
    # ordinary responses take it back to 0, so the atomic waits for as long as SM 1 sends.
    sms = dr20_sms(claim=False, start=start)
    for _ in range(2000):
        sms.cycle()
    assert not atomic_arrived(sms, 5)

    # With it, the atomic claims SM 5 at the fifth edge at its head, keeps the next request
    # credit, and is granted as soon as the hold has brought its response counter to 2. Input 0
    # then offers normal whatever the turn, so its escape stream does not delay the atomic.
    sms = dr20_sms(claim=True, start=start)
    block = sms.block
    watch = ClaimWatch(sms)
    head = None
    for _ in range(100):
        watch.cycle()
        queue = block.queue[REQ][0][NORMAL]
        if head is None and queue and queue[0] == (5, True):
            head = block.edge_count
        if atomic_arrived(sms, 5):
            break
    assert watch.claims == [(head + CLAIM_AFTER + 1, 5, 0, NORMAL)]
    assert len(watch.grants) == 1
    assert watch.grants[0][0] - head <= 20


def atomic_streams(claim, escape_from=None, escape_until=None):
    """SMs 3 and 6 send SM 2 normal atomics, which SM 2 answers. SM 2 has one normal request
    credit and frees each request 8 cycles after it arrives. escape_from sends SM 2 escape
    requests without a break until edge escape_until."""
    block = Block(Config(req_credit=(1, 16), claim=claim))
    seen = [0]

    def traffic(n, cls):
        if cls == REQ and n in (3, 6):
            return Flit(dest=2, source=n, atomic=True, vc=NORMAL)
        if cls == REQ and n == escape_from and block.edge_count < escape_until:
            return Flit(dest=2, source=n, vc=ESCAPE)
        received = sms.received[REQ][2]
        while cls == RSP and n == 2 and seen[0] < len(received):
            request = received[seen[0]]
            seen[0] += 1
            if request.atomic:
                return Flit(dest=request.source, source=2, atomic=True, vc=NORMAL)
        return None

    sms = Sms(block, traffic=traffic, keep=True,
              frees=lambda cls, output, edge, arrived: (cls, output) != (REQ, 2) or edge - arrived >= 8)
    return sms


def test_claims_take_turns():
    # Both SMs' atomics wait at the head for SM 2's request credit, so both ask, and the claim on
    # output 2 alternates between them.
    sms = atomic_streams(claim=True)
    watch = ClaimWatch(sms)
    for _ in range(600):
        watch.cycle()
    owners = [c for _, d, c, _ in watch.claims]
    assert len(owners) >= 20
    assert set(owners) == {3, 6}
    assert all(first != second for first, second in zip(owners, owners[1:]))
    # Each claim lasts until its atomic's grant, and the next starts one edge later at the earliest.
    for (grant, *_), (claim, *_) in zip(watch.grants, watch.claims[1:]):
        assert claim > grant
    sources = [f.source for f in sms.received[REQ][2]]
    assert abs(sources.count(3) - sources.count(6)) <= 1


def test_claimed_atomics_wait_for_an_escape_stream():
    # SM 4's escape requests to SM 2 win output 2 at every edge until edge 400, with or without
    # claims (DR-34). The atomics of SMs 3 and 6 claim output 2 in turn but go only after the
    # stream, and then alternate as before.
    sms = atomic_streams(claim=True, escape_from=4, escape_until=400)
    block = sms.block
    watch = ClaimWatch(sms)
    for _ in range(400):
        watch.cycle()
    assert watch.claims and not watch.grants
    sources = [f.source for f in sms.received[REQ][2]]
    assert set(sources) == {4} and len(sources) >= 390

    for _ in range(600):
        watch.cycle()
    atomics = [f.source for f in sms.received[REQ][2] if f.atomic]
    assert len(watch.grants) >= 20 and watch.grants[0][0] > 400
    assert len(atomics) >= 20 and abs(atomics.count(3) - atomics.count(6)) <= 1
    assert block.protocol_errors == 0


def test_no_claim_for_an_atomic_granted_as_it_asks():
    # SM 5 starts with no normal request credit and returns one so that SM 0's atomic becomes
    # grantable in the cycle in which it first asks. It is granted at the edge at which it would
    # have taken the claim, so it takes none, and the owner field still moves to input 0.
    block = Block(Config(req_credit=(0, 8)))
    idle = [None] * PORTS
    no_credit = [set()] * PORTS
    west = [(NORMAL, Flit(dest=5, source=0, atomic=True))] + [None] * 7
    block.edge(west, idle, no_credit, no_credit)
    while not block.queue[REQ][0][NORMAL]:
        block.edge(idle, idle, no_credit, no_credit)
    head = block.edge_count
    # The credit is captured at head + 3, so the atomic can be granted at head + 5, the edge at
    # which it would take the claim.
    while block.edge_count < head + 2:
        block.edge(idle, idle, no_credit, no_credit)
    credit = [set() for _ in range(PORTS)]
    credit[5] = {NORMAL}
    block.edge(idle, idle, credit, no_credit)
    block.edge(idle, idle, no_credit, no_credit)
    assert block.wait_count[0][NORMAL] == CLAIM_AFTER and not block.claim_valid[5]
    block.edge(idle, idle, no_credit, no_credit)
    assert block.out_grant[REQ][5] == (0, NORMAL)
    assert block.edge_count == head + CLAIM_AFTER + 1
    assert not any(block.claim_valid) and block.claim_owner[5] == 0


def escape_drain_sms(claim, escapes):
    """SM 2 has one normal request credit, which SM 5's first request takes, and frees that entry
    only once an escape request of SM 3 has reached it. SM 0 then sends SM 2 a normal atomic, and
    SM 3 its escape requests, one a cycle, from seven edges later."""
    block = Block(Config(req_credit=(1, 8), claim=claim))
    sent = {}

    def traffic(n, cls):
        edge = block.edge_count
        if cls != REQ:
            return None
        if n == 5 and "filler" not in sent:
            sent["filler"] = edge
            return Flit(dest=2, source=5, vc=NORMAL)
        if n == 0 and "atomic" not in sent and edge >= 20:
            sent["atomic"] = edge
            return Flit(dest=2, source=0, atomic=True, vc=NORMAL)
        if n == 3 and edge >= sent.get("atomic", edge) + 7 and sent.get("escapes", 0) < escapes:
            sent["escapes"] = sent.get("escapes", 0) + 1
            return Flit(dest=2, source=3, vc=ESCAPE)
        return None

    def frees(cls, output, edge, arrived):
        return (cls, output) != (REQ, 2) or any(f.source == 3 for f in sms.received[REQ][2])

    sms = Sms(block, traffic=traffic, keep=True, frees=frees)
    return sms


def escape_drain_grants(claim, escapes, check=None):
    """Edges at output 2, counted from the atomic's arrival at its queue head: the claim, SM 3's
    first escape grant and the atomic's grant."""
    sms = escape_drain_sms(claim, escapes)
    block = sms.block
    watch = ClaimWatch(sms)
    head = claimed = escape = atomic = None
    for _ in range(100):
        claim = (block.claim_valid[2], block.claim_owner[2], block.claim_vc[2])
        queue = block.queue[REQ][3][ESCAPE]
        escape_waiting = bool(queue) and queue[0][0] == 2 and block.req_count[2][ESCAPE] >= 1
        watch.cycle()
        edge = block.edge_count
        granted = block.out_grant[REQ][2]
        if head is None and block.queue[REQ][0][NORMAL]:
            head = edge
        if claimed is None and block.claim_valid[2]:
            claimed = edge
        if escape is None and granted == (3, ESCAPE):
            escape = edge
        if granted == (0, NORMAL):
            atomic = edge
        if check:
            check(claim, escape_waiting, granted)
        if atomic is not None:
            break
    return [None if edge is None else edge - head for edge in (claimed, escape, atomic)]


def test_escape_drains_under_a_normal_claim():
    # SM 2 frees its normal entry only after SM 3's escape request arrives, the cyclic wait that
    # escape is there to drain. SM 0's atomic claims output 2 at the fifth edge at its head, and
    # the claim must not hold back the escape request. The escape request is granted at the edge
    # after it reaches its queue and delivered two edges later. SM 2 then returns its normal
    # credit, which a grant can use three edges after that, so the atomic goes 5 edges after the
    # escape grant, as it does without claims.
    assert escape_drain_grants(claim=False, escapes=1) == [None, 8, 13]
    assert escape_drain_grants(claim=True, escapes=1) == [CLAIM_AFTER + 1, 8, 13]

    # With SM 3 sending 12 escape requests in a row, every one of them wins output 2 under the
    # normal claim, and the atomic goes at the edge after the last.
    under_claim = []

    def check(claim, escape_waiting, granted):
        if claim == (True, 0, NORMAL) and escape_waiting:
            under_claim.append(granted)

    assert escape_drain_grants(claim=True, escapes=12, check=check) == [CLAIM_AFTER + 1, 8, 20]
    assert under_claim == [(3, ESCAPE)] * 12


def alternation_sms(escape_phase, normal_phase, period=12):
    """No SM has an initial request credit. SM 2 returns one escape request credit every period,
    and SM 4 two normal ones on consecutive edges. SMs 3 and 5 queue escape atomics to SM 2, SM 6
    normal atomics to SM 4, and SM 1 normal atomics to SM 4 from the start and one escape atomic
    to SM 2 from edge 8. SMs 2 and 4 answer every atomic on its own VC."""
    block = Block(Config(req_credit=(0, 0)))
    edge = block.edge

    def pulsed_edge(west_req, west_rsp, req_credit, rsp_credit):
        req_credit = [set(credit) for credit in req_credit]
        phase = (block.edge_count + 1) % period
        if phase == escape_phase:
            req_credit[2].add(ESCAPE)
        if phase in (normal_phase, (normal_phase + 1) % period):
            req_credit[4].add(NORMAL)
        edge(west_req, west_rsp, req_credit, rsp_credit)

    block.edge = pulsed_edge
    sent = {"escape": False}
    answered = {2: 0, 4: 0}

    def traffic(n, cls):
        if cls == REQ and n in (3, 5):
            return Flit(dest=2, source=n, atomic=True, vc=ESCAPE)
        if cls == REQ and n == 6:
            return Flit(dest=4, source=n, atomic=True, vc=NORMAL)
        if cls == REQ and n == 1 and block.edge_count >= 7 and not sent["escape"]:
            sent["escape"] = True
            return Flit(dest=2, source=1, atomic=True, vc=ESCAPE)
        if cls == REQ and n == 1:
            return Flit(dest=4, source=1, atomic=True, vc=NORMAL)
        received = sms.received[REQ][n] if n in answered else ()
        if cls == RSP and answered.get(n, 0) < len(received):
            request = received[answered[n]]
            answered[n] += 1
            return Flit(dest=request.source, source=n, atomic=True,
                        result_vc=ESCAPE if n == 2 else NORMAL)
        return None

    # The east SMs keep every request entry and return credits only by the pulses above.
    sms = Sms(block, traffic=traffic, keep=True,
              frees=lambda cls, output, edge, arrived: not (cls == REQ and output in (2, 4)))
    return sms


def escape_atomic_wait(escape_phase, normal_phase, period=12):
    """Edges from SM 1's escape atomic reaching its queue head to its grant, and the edges at
    which output 4 picked input 1 and granted its normal atomic at once."""
    sms = alternation_sms(escape_phase, normal_phase, period)
    block = sms.block
    head = None
    granted_as_picked = []
    for _ in range(3000):
        was_owner = block.claim_owner[4]
        sms.cycle()
        edge = block.edge_count
        if head is None and block.queue[REQ][1][ESCAPE]:
            head = edge
        if was_owner != 1 and block.claim_owner[4] == 1 and not block.claim_valid[4]:
            assert block.out_grant[REQ][4] == (1, NORMAL)
            granted_as_picked.append(edge)
        if block.out_grant[REQ][2] == (1, ESCAPE):
            return edge - head, granted_as_picked
        if head is not None and edge - head > 4 * period:
            return None, granted_as_picked
    return None, granted_as_picked


def test_escape_atomic_asks_between_normal_picks():
    # SM 1's normal atomics wait at their head while SM 6 holds the claim on output 4. Output 4
    # picks input 1 at the edge after SM 6's grant, where SM 4's second credit lets the atomic go
    # at once, so it takes no claim (DR-28). SM 1's escape atomic needs a claim on output 2, which
    # SMs 3 and 5 hold in turn. Since an input may hold a claim for each VC, it asks whatever
    # output 4 does, and it is granted behind at most the claims of SMs 3 and 5, each ended by
    # one escape credit of SM 2, all within four credit periods of reaching its head.
    period = 12
    phases_with_such_picks = 0
    for escape_phase in range(period):
        for normal_phase in range(period):
            wait, granted_as_picked = escape_atomic_wait(escape_phase, normal_phase, period)
            assert wait is not None and wait <= 4 * period, (escape_phase, normal_phase, wait)
            phases_with_such_picks += bool(granted_as_picked)
    # Phases in which the escape atomic goes before any such pick do not test the turn.
    assert phases_with_such_picks >= period


@pytest.mark.parametrize("early", [1, 2])
def test_response_credit_used_early(early):
    # SM 1 fills its normal response buffer toward SM 6, whose normal counter two responses of
    # SM 3 have taken to 0. One east credit lets the oldest go, and SM 1 sends again one or two
    # edges after the west credit's pulse. The buffer counts the granted flit until the east
    # output register takes it, two edges after the pulse, and checks for room before any entry
    # leaves at that edge, so the flit one edge after the pulse is dropped.
    block = Block(Config(rsp_credit=(2, 8)))
    idle = [None] * PORTS
    no_credit = [set()] * PORTS

    def send(source):
        west = [None] * PORTS
        if source is not None:
            west[source] = (NORMAL, Flit(dest=6, source=source))
        block.edge(idle, west, no_credit, no_credit)

    for source in (3, 3, 1, 1, 1, 1, None, None, None, None):
        send(source)
    assert len(block.rsp_buffer[1][NORMAL]) == block.config.rsp_depth

    credit = [set() for _ in range(PORTS)]
    credit[6] = {NORMAL}
    block.edge(idle, idle, no_credit, credit)
    while block.rsp_credit_out[1] is None:
        send(None)
    for _ in range(early - 1):
        send(None)
    send(1)
    for _ in range(4):
        send(None)
    assert block.dropped == (1 if early == 1 else 0)
    assert block.accepted[1][RSP] == 4 + (early == 2)


def request_read_block(arrival=None):
    """SM 4's escape partition of 2 entries and its escape head buffer are full, since SM 7 has
    no escape request credit. One east credit then lets the oldest go. arrival places one more
    escape flit of SM 4 at the west input register that many edges after the east credit.
    Returns the block and the edge of SM 4's west credit pulse, also counted from the credit."""
    block = Block(Config(esc_size=2, req_credit=(8, 0)))
    idle = [None] * PORTS
    no_credit = [set()] * PORTS
    for n in range(12):
        west = [None] * PORTS
        if n < 6:
            west[4] = (ESCAPE, Flit(dest=7, source=4))
        block.edge(west, idle, no_credit, no_credit)
    assert len(block.sram[4][ESCAPE]) == 2 and len(block.head[4][ESCAPE]) == HEAD_DEPTH

    credit = [set() for _ in range(PORTS)]
    credit[7] = {ESCAPE}
    block.edge(idle, idle, credit, no_credit)
    start = block.edge_count
    pulse = None
    for _ in range(12):
        west = [None] * PORTS
        if block.edge_count + 1 - start == arrival:
            west[4] = (ESCAPE, Flit(dest=7, source=4))
        block.edge(west, idle, no_credit, no_credit)
        if pulse is None and block.req_credit_out[4] == ESCAPE:
            pulse = block.edge_count - start
    return block, pulse


def test_request_as_its_entry_is_read():
    # The grant frees a head buffer entry, and the SRAM read that refills it frees an SRAM entry
    # at the edge before the west credit's pulse. A flit that reaches the west input register one
    # edge before that read is written at the edge of the read, finds the entry still taken and
    # is dropped. One edge later it is stored.
    _, pulse = request_read_block()
    for arrival, dropped in ((pulse - 2, 1), (pulse - 1, 0)):
        block, _ = request_read_block(arrival)
        assert block.dropped == dropped
        assert block.accepted[4][REQ] == 7 - dropped


def both_vc_sms(claim_per_vc):
    """SM 0 sends SM 7 an escape request, which SM 7 keeps until edge 600, and an escape atomic
    behind it. Three edges later it sends SM 5 a normal atomic, while SM 1 sends SM 5 normal
    requests and SM 2 sends SM 0 ordinary responses on normal, as in the DR-20 case."""
    block = Block(Config(req_credit=(1, 1), rsp_credit=(2, 8), claim_per_vc=claim_per_vc))

    def traffic(n, cls):
        if cls == REQ and n == 1:
            return Flit(dest=5, source=1, vc=NORMAL)
        if cls == RSP and n == 2:
            return Flit(dest=0, source=2, vc=NORMAL)
        return None

    def frees(cls, output, edge, arrived):
        if (cls, output) == (REQ, 7):
            return edge >= 600
        delay = {(REQ, 5): 4, (RSP, 0): 2}.get((cls, output), 0)
        return edge - arrived >= delay

    sms = Sms(block, traffic=traffic, keep=True, frees=frees)
    for _ in range(100):
        sms.cycle()
    for flit in (Flit(dest=7, source=0, vc=ESCAPE), Flit(dest=7, source=0, atomic=True, vc=ESCAPE),
                 None, None, Flit(dest=5, source=0, atomic=True, vc=NORMAL)):
        sms.next[0][REQ] = flit
        sms.cycle()
    return sms


def test_claim_for_each_vc_of_an_input():
    # DR-30. SM 0's escape atomic claims output 7, which frees no escape entry until edge 600.
    # With one claim per input the normal atomic cannot ask, and SM 1 takes every normal credit
    # of SM 5 as it returns. With a claim for each VC it claims output 5 and goes as in DR-20.
    for claim_per_vc, latest in ((False, None), (True, 130)):
        sms = both_vc_sms(claim_per_vc)
        block = sms.block
        watch = ClaimWatch(sms)
        while block.edge_count < 590 and not atomic_arrived(sms, 5):
            watch.cycle()
        assert (7, 0, ESCAPE) in [claim[1:] for claim in watch.claims]
        if latest is None:
            assert not atomic_arrived(sms, 5)
        else:
            assert atomic_arrived(sms, 5) and block.edge_count <= latest
            assert (5, 0, NORMAL) in [claim[1:] for claim in watch.claims]
            assert block.claim_valid[7]


def test_both_vcs_ask_one_output():
    # SM 3's normal and escape atomics both wait for SM 4's request credits. Only one VC of an
    # input asks an output at a time, normal first after reset, and each pick hands the next
    # ask to the other VC.
    block = Block(Config(req_credit=(0, 0)))
    idle = [None] * PORTS
    no_credit = [set()] * PORTS
    for vc in (NORMAL, ESCAPE, NORMAL, ESCAPE):
        west = [None] * PORTS
        west[3] = (vc, Flit(dest=4, source=3, atomic=True))
        block.edge(west, idle, no_credit, no_credit)
    for _ in range(12):
        block.edge(idle, idle, no_credit, no_credit)
    assert block.claim_valid[4] and (block.claim_owner[4], block.claim_vc[4]) == (3, NORMAL)

    order = []
    for _ in range(3):
        credit = [set() for _ in range(PORTS)]
        credit[4] = {block.claim_vc[4]}
        block.edge(idle, idle, no_credit, no_credit)
        block.edge(idle, idle, credit, no_credit)
        while block.claim_valid[4]:
            block.edge(idle, idle, no_credit, no_credit)
        order.append(block.out_grant[REQ][4])
        for _ in range(8):
            block.edge(idle, idle, no_credit, no_credit)
    assert order == [(3, NORMAL), (3, ESCAPE), (3, NORMAL)]


def reserved_sms(hold_reserved, result_at):
    """Response credits of 4. SM 0's first normal atomic goes to SM 3, which returns its result
    at edge result_at, and the second, sent 20 cycles later, to SM 4. SMs 2 and 5 send SM 0
    ordinary responses on normal without a break, which SM 0 frees two cycles after they
    arrive."""
    block = Block(Config(rsp_credit=(4, 8), hold_reserved=hold_reserved, claim_hold=hold_reserved))

    def traffic(n, cls):
        if cls == RSP and n in (2, 5):
            return Flit(dest=0, source=n, vc=NORMAL)
        if cls == RSP and n == 3 and sms.received[REQ][3] and block.edge_count >= result_at:
            sms.received[REQ][3].popleft()
            return Flit(dest=0, source=3, atomic=True, result_vc=NORMAL)
        return None

    sms = Sms(block, traffic=traffic, keep=True,
              frees=lambda cls, output, edge, arrived: (cls, output) != (RSP, 0) or edge - arrived >= 2)
    sms.req_credit[0][ESCAPE] = 0
    for _ in range(50):
        sms.cycle()
    sms.next[0][REQ] = Flit(dest=3, source=0, atomic=True)
    for _ in range(20):
        sms.cycle()
    sms.next[0][REQ] = Flit(dest=4, source=0, atomic=True)
    return sms


def test_atomic_does_not_wait_for_an_earlier_result():
    # DR-31. With one of SM 0's four normal response credits reserved, the hold's first term
    # holds the ordinary responses until the other three are back, so the second atomic goes
    # while SM 3 still keeps the first one's result. With the first term only while nothing is
    # reserved, the responses take every credit that returns, and the atomic waits for the
    # result at edge 400 (the review's case had 406 against 104). Release 1.1 had no claim term
    # either, which would hold the responses once the atomic claims SM 4.
    for hold_reserved in (True, False):
        sms = reserved_sms(hold_reserved, result_at=400)
        block = sms.block
        start = block.edge_count
        while not atomic_arrived(sms, 4) and block.edge_count < 600:
            sms.cycle()
        if hold_reserved:
            assert block.edge_count - start <= 30 and block.reservation[0][NORMAL] == 2
        else:
            assert block.edge_count > 400 and block.reservation[0][NORMAL] == 1
        assert block.protocol_errors == 0 and block.dropped == 0


def test_escape_wins_every_output():
    # Random traffic to two hot destinations, with atomics on both VCs that the targets answer
    # on either VC. ClaimWatch checks escape priority at every output of both classes and every
    # claim's rule at every edge.
    block = Block(Config(req_credit=(2, 2), rsp_credit=(3, 3), rsp_depth=3))
    rng = random.Random(7)
    owed = [deque() for _ in range(PORTS)]

    def traffic(n, cls):
        if cls == REQ:
            if rng.random() < 0.3:
                return None
            return Flit(dest=rng.choice((0, 1)) if n > 1 else rng.randrange(2, PORTS), source=n,
                        atomic=rng.random() < 0.3)
        received = sms.received[REQ][n]
        while received:
            request = received.popleft()
            if request.atomic:
                owed[n].append(request)
            elif rng.random() < 0.8:
                return Flit(dest=request.source, source=n)
        if owed[n]:
            request = owed[n].popleft()
            return Flit(dest=request.source, source=n, atomic=True, result_vc=rng.choice((NORMAL, ESCAPE)))
        return None

    sms = Sms(block, traffic=traffic, keep=True)
    watch = ClaimWatch(sms)
    for _ in range(3000):
        watch.cycle()
    assert len(watch.claims) >= 20 and len(watch.grants) >= 20
    assert watch.escape_offers >= 1000
    assert block.protocol_errors == 0 and block.dropped == 0


def test_escape_goes_beside_a_normal_claim():
    # F1 (DR-37). SM 4 streams escape requests to SM 2 until edge 400. SM 3's normal atomic to SM 2
    # loses output 2 at every edge and claims it, and SM 3's escape requests to SM 6 must still go
    # at the escape turns while the stream lasts. With the claimed VC offered first, SM 3 offers
    # its normal atomic at every edge and its escape head is never offered.
    for claimed_vc_first in (False, True):
        block = Block(Config(claimed_vc_first=claimed_vc_first))

        def traffic(n, cls):
            if cls == REQ and n == 4 and block.edge_count < 400:
                return Flit(dest=2, source=4, vc=ESCAPE)
            if cls == REQ and n == 3 and block.edge_count > 20:
                return Flit(dest=6, source=3, vc=ESCAPE)
            return None

        sms = Sms(block, traffic=traffic, keep=True)
        for _ in range(10):
            sms.cycle()
        sms.next[3][REQ] = Flit(dest=2, source=3, atomic=True, vc=NORMAL)
        watch = ClaimWatch(sms)
        while block.edge_count < 100:
            watch.cycle()
        assert (2, 3, NORMAL) in [claim[1:] for claim in watch.claims]
        before = len(sms.received[REQ][6])
        while block.edge_count < 400:
            watch.cycle()
        assert block.claim_valid[2] and block.claim_owner[2] == 3
        assert {f.source for f in sms.received[REQ][2]} == {4}
        escape_flits = len(sms.received[REQ][6]) - before
        if claimed_vc_first:
            assert escape_flits == 0
        else:
            assert escape_flits >= 100
            while block.edge_count < 500:
                watch.cycle()
            assert any(f.source == 3 and f.atomic for f in sms.received[REQ][2])
        assert block.protocol_errors == 0


def test_normal_requests_wait_for_an_escape_stream():
    # DR-35. SM 5 sends SM 0 escape requests until edge 1,100. SM 2's four normal requests to SM
    # 0 and the normal atomic behind them, and SM 3's normal atomic, get no grant while the
    # stream lasts, although SM 3's atomic claims output 0. All six are delivered once it stops.
    block = Block(Config())

    def traffic(n, cls):
        if cls == REQ and n == 5 and block.edge_count < 1100:
            return Flit(dest=0, source=5, vc=ESCAPE)
        return None

    sms = Sms(block, traffic=traffic, keep=True)
    for _ in range(50):
        sms.cycle()
    for atomic in (False, False, False, False, True):
        sms.next[2][REQ] = Flit(dest=0, source=2, atomic=atomic, vc=NORMAL)
        sms.next[3][REQ] = Flit(dest=0, source=3, atomic=True, vc=NORMAL) if atomic else None
        sms.cycle()
    watch = ClaimWatch(sms)
    while block.edge_count < 1100:
        watch.cycle()
    assert {f.source for f in sms.received[REQ][0]} == {5}
    assert (0, 3, NORMAL) in [claim[1:] for claim in watch.claims]
    run_until_idle(sms)
    normal = [(f.source, f.atomic) for f in sms.received[REQ][0] if f.source != 5]
    assert sorted(normal) == [(2, False)] * 4 + [(2, True), (3, True)]


def test_normal_responses_wait_for_an_escape_stream():
    # DR-29, the twin of DR-35 in the response class, which has no claim. SMs 5 and 6 send SM 0
    # escape responses until edge 1,100. SM 2's ordinary response and the result of SM 0's atomic
    # on normal wait while the stream lasts and are delivered once it stops.
    block = Block(Config())

    def traffic(n, cls):
        if cls == RSP and n in (5, 6) and block.edge_count < 1100:
            return Flit(dest=0, source=n, vc=ESCAPE)
        return None

    sms = Sms(block, traffic=traffic, keep=True)
    sms.next[0][REQ] = Flit(dest=2, source=0, atomic=True, vc=NORMAL)
    for _ in range(50):
        sms.cycle()
    assert block.reservation[0][NORMAL] == 1
    sms.next[2][RSP] = Flit(dest=0, source=2, vc=NORMAL)
    sms.cycle()
    sms.next[2][RSP] = Flit(dest=0, source=2, atomic=True, result_vc=NORMAL)
    watch = ClaimWatch(sms)
    while block.edge_count < 1100:
        watch.cycle()
    assert {f.source for f in sms.received[RSP][0]} == {5, 6}
    run_until_idle(sms)
    normal = [f.atomic for f in sms.received[RSP][0] if f.source == 2]
    assert normal == [False, True]
    assert block.reservation[0] == [0, 0]


def limit_sms(claim_limit):
    """Response credits of 2 and one request credit per port on normal. SM 5's first normal
    atomic goes to SM 6, which returns its result at edge 400, and its second to SM 4 finds its
    response counter at 1. SM 0 then sends SM 4 a normal atomic and SM 1 an ordinary normal
    request."""
    block = Block(Config(req_credit=(1, 8), rsp_credit=(2, 8), claim_limit=claim_limit))

    def traffic(n, cls):
        if cls == RSP and n == 6 and sms.received[REQ][6] and block.edge_count >= 400:
            sms.received[REQ][6].popleft()
            return Flit(dest=5, source=6, atomic=True, result_vc=NORMAL)
        return None

    sms = Sms(block, traffic=traffic, keep=True)
    for _ in range(50):
        sms.cycle()
    sms.next[5][REQ] = Flit(dest=6, source=5, atomic=True, vc=NORMAL)
    for _ in range(20):
        sms.cycle()
    assert block.reservation[5][NORMAL] == 1 and block.rsp_count[5][NORMAL] == 1
    sms.next[5][REQ] = Flit(dest=4, source=5, atomic=True, vc=NORMAL)
    for _ in range(12):
        sms.cycle()
    sms.next[0][REQ] = Flit(dest=4, source=0, atomic=True, vc=NORMAL)
    sms.next[1][REQ] = Flit(dest=4, source=1, vc=NORMAL)
    return sms


def test_claim_only_within_the_reservation_limit():
    # SM 5's second atomic has one reservation outstanding, above C - 2 = 0, so its counter can
    # reach 2 only through SM 6's result. It takes no claim, and SM 0's atomic and SM 1's request
    # to SM 4 go within the bound of 16 counted edges. Asking on the wait count alone, it claims
    # SM 4 and keeps both of them out until the result comes at edge 400.
    for claim_limit in (True, False):
        sms = limit_sms(claim_limit)
        block = sms.block
        claimed = block.claim_valid[4] and block.claim_owner[4] == 5
        watch = ClaimWatch(sms)
        head = None
        granted = {}
        while block.edge_count < 600 and len(granted) < 2:
            watch.cycle()
            if head is None and block.queue[REQ][0][NORMAL]:
                head = block.edge_count
            winner = block.out_grant[REQ][4]
            if winner in ((0, NORMAL), (1, NORMAL)):
                granted[winner[0]] = block.edge_count
        if claim_limit:
            assert not claimed and 5 not in [claim[2] for claim in watch.claims]
            assert max(granted.values()) - head <= 16
        else:
            assert claimed and min(granted.values()) > 400
        assert block.protocol_errors == 0 and block.dropped == 0


def gathered_sms(claim_hold):
    """REQ_CREDIT_NORMAL 1, RSP_CREDIT_NORMAL 3 and escape partitions of 1 entry. SM 5's first
    normal atomic goes to SM 1, which keeps its result, while SM 3 sends SM 5 four ordinary
    responses. Four edges later SM 7 sends SM 2 a normal atomic, and one edge after that SM 5
    its atomic A to SM 2, while SM 4 sends SM 2 ordinary requests at every second edge and SM 1
    sends SM 5 ordinary responses."""
    block = Block(Config(req_credit=(1, 8), rsp_credit=(3, 8), esc_size=1, claim_hold=claim_hold))
    start = 60
    plan = {start: [(5, REQ, Flit(dest=1, source=5, atomic=True, vc=NORMAL))],
            start + 4: [(7, REQ, Flit(dest=2, source=7, atomic=True, vc=NORMAL))],
            start + 5: [(5, REQ, Flit(dest=2, source=5, atomic=True, vc=NORMAL))]}
    for k in range(4):
        plan.setdefault(start + k, []).append((3, RSP, Flit(dest=5, source=3, vc=NORMAL)))
    for k in (5, 7, 9, 11):
        plan.setdefault(start + k, []).append((4, REQ, Flit(dest=2, source=4, vc=NORMAL)))
    for k in range(7, 12):
        plan.setdefault(start + k, []).append((1, RSP, Flit(dest=5, source=1, vc=NORMAL)))
    sms = Sms(block, traffic=lambda n, cls: None, keep=True)
    return sms, plan


def test_claimed_atomic_keeps_its_response_credits():
    # A loses SM 2's request credit to SM 4, claims SM 2, and the hold's first term brings (5,
    # normal) to 2 while the credit that the claim keeps is still on its way back. The claim term
    # then holds SM 1's responses to SM 5, so the count stays at 2 and A goes as the credit
    # arrives. Without the term the hold lets go at 2, two of SM 1's responses take the count to
    # 0, and A waits for it to climb again.
    waits = {}
    for claim_hold in (True, False):
        sms, plan = gathered_sms(claim_hold)
        block = sms.block
        watch = ClaimWatch(sms)
        head = gathered = None
        taken = 0
        while block.edge_count < 200:
            for n, cls, flit in plan.get(block.edge_count + 1, []):
                sms.next[n][cls] = flit
            watch.cycle()
            queue = block.queue[REQ][5][NORMAL]
            if head is None and queue and queue[0] == (2, True):
                head = block.edge_count
            claimed = block.claim_valid[2] and block.claim_owner[2] == 5
            if claimed and block.rsp_count[5][NORMAL] >= 2:
                gathered = block.edge_count
            if gathered is not None and claimed and block.out_grant[RSP][5] is not None:
                taken += 1
            if block.out_grant[REQ][2] == (5, NORMAL):
                waits[claim_hold] = block.edge_count - head
                break
        assert (2, 5, NORMAL) in [claim[1:] for claim in watch.claims] and gathered is not None
        assert (taken == 0) == claim_hold
        assert block.protocol_errors == 0 and block.dropped == 0
    assert waits[True] <= 16 and waits[False] > waits[True]


def answer_freed_sms(hold_claimed_senders):
    """DR-21's second case. REQ_CREDIT_NORMAL 2. SM 0 sends SM 1 fourteen loads and then an
    atomic on normal, and keeps every response entry until edge 150. SM 1 answers in order on
    normal and frees a request entry only as the block accepts one of its answers. Eight answers
    take SM 0's response credits, four fill SM 1's response VC, and the last two loads take SM
    1's request credits, so the atomic waits for a credit that only an answer can free."""
    block = Block(Config(req_credit=(2, 8), hold_claimed_senders=hold_claimed_senders))
    pending = deque(Flit(dest=1, source=0, vc=NORMAL) for _ in range(14))
    pending.append(Flit(dest=1, source=0, atomic=True, vc=NORMAL))
    freed = [0]

    def traffic(n, cls):
        if (n, cls) == (0, REQ) and pending:
            return pending.popleft()
        received = sms.received[REQ][1]
        if (n, cls) == (1, RSP) and received:
            request = received.popleft()
            return Flit(dest=0, source=1, atomic=request.atomic, result_vc=NORMAL, vc=NORMAL)
        return None

    def frees(cls, output, edge, arrived):
        if (cls, output) == (RSP, 0):
            return edge >= 150
        if (cls, output) == (REQ, 1):
            if freed[0] >= block.accepted[1][RSP]:
                return False
            freed[0] += 1
        return True

    sms = Sms(block, traffic=traffic, keep=True, frees=frees)
    return sms


def test_claimed_target_answers_go():
    # SM 0's atomic claims output 1. SM 1's answers to SM 0 must go once SM 0 frees its entries,
    # since SM 1 is the claimed target, or no request entry of SM 1 is freed and the atomic that
    # holds the claim never gets its credit. A claim term that holds every sender deadlocks here.
    for hold_claimed_senders in (False, True):
        sms = answer_freed_sms(hold_claimed_senders)
        block = sms.block
        watch = ClaimWatch(sms)
        while block.edge_count < 140:
            watch.cycle()
        assert (1, 0, NORMAL) in [claim[1:] for claim in watch.claims]
        assert not atomic_arrived(sms, 1) and block.req_count[1][NORMAL] == 0
        assert len(block.rsp_buffer[1][NORMAL]) == block.config.rsp_depth
        while block.edge_count < 600 and not atomic_arrived(sms, 1):
            watch.cycle()
        if hold_claimed_senders:
            assert not atomic_arrived(sms, 1) and block.claim_valid[1]
        else:
            assert atomic_arrived(sms, 1)
            run_until_idle(sms)
            assert block.reservation == [[0, 0]] * PORTS
            assert block.rsp_count[0] == [8, 8]


def claimed_answer_sms(claimed_senders_below_2):
    """REQ_CREDIT_NORMAL 1, RSP_CREDIT_NORMAL 3 and escape partitions of 1 entry, with every SM
    freeing each entry at the edge after its delivery. SM 5's normal atomic to SM 0, whose result
    SM 0 keeps, leaves one reservation of (5, normal) and its counter at 2 by edge e0. At e0+4 SM 2
    sends SM 5 an ordinary response and SM 5 its atomic A to SM 2, at e0+8 SM 4 sends SM 2 a plain
    request, and at e0+15, e0+16 and e0+17 SM 2 sends SM 5 three more ordinary responses."""
    block = Block(Config(req_credit=(1, 8), rsp_credit=(3, 8), esc_size=1,
                         claimed_senders_below_2=claimed_senders_below_2))
    sms = Sms(block, traffic=lambda n, cls: None, keep=True,
              frees=lambda cls, output, edge, arrived: edge - arrived >= 1)
    sms.next[5][REQ] = Flit(dest=0, source=5, atomic=True, vc=NORMAL)
    for _ in range(40):
        sms.cycle()
    assert block.reservation[5][NORMAL] == 1 and block.rsp_count[5][NORMAL] == 2
    e0 = block.edge_count
    plan = {e0 + 4: [(2, RSP, Flit(dest=5, source=2, vc=NORMAL)),
                     (5, REQ, Flit(dest=2, source=5, atomic=True, vc=NORMAL))],
            e0 + 8: [(4, REQ, Flit(dest=2, source=4, vc=NORMAL))]}
    for k in (15, 16, 17):
        plan[e0 + k] = [(2, RSP, Flit(dest=5, source=2, vc=NORMAL))]
    return sms, plan, e0


def test_claimed_target_answers_keep_the_count():
    # A becomes the oldest read-out request of (5, normal) at s = e0+7, with the count at 1 after
    # SM 2's first response. The hold's first term brings it back to 2 at e0+11, and at e0+12 SM 4's
    # request takes SM 2's request credit while A claims SM 2. The credit is back at e0+17, where
    # SM 2's next answer takes the count to 1. SM 2 is the claimed target, and below 2 the claim term
    # holds its answers in the same cycle, so the count is back at 2 at e0+22 and A goes at e0+23,
    # its 16th counted edge. With release 1.5's rule a claimed target's answers go at any count, the
    # registered first term lets a second one through at e0+18, and A goes at its 17th.
    for below_2, counted, answers in ((True, 16, [17]), (False, 17, [17, 18])):
        sms, plan, e0 = claimed_answer_sms(below_2)
        block = sms.block
        watch = ClaimWatch(sms)
        head = None
        under_claim = []
        while block.edge_count < e0 + 40:
            for n, cls, flit in plan.get(block.edge_count + 1, []):
                sms.next[n][cls] = flit
            claimed = block.claim_valid[2] and block.claim_owner[2] == 5
            watch.cycle()
            queue = block.queue[REQ][5][NORMAL]
            if head is None and queue and queue[0] == (2, True):
                head = block.edge_count
            if claimed and block.out_grant[RSP][5] is not None:
                under_claim.append(block.edge_count - e0)
            if block.out_grant[REQ][2] == (5, NORMAL):
                break
        assert head == e0 + 7
        assert watch.claims == [(e0 + 12, 2, 5, NORMAL)]
        assert [grant[0] - head for grant in watch.grants] == [counted]
        assert under_claim == answers
        assert block.protocol_errors == 0 and block.dropped == 0


class WindowWatch:
    """Steps the SMs and counts, for every atomic, its edges over the window of the bound on its
    wait, as the interface description defines it, for traffic on the normal VC only.

    The window of an atomic of (i, v) to d holds while the atomic is at its queue head, at most
    C - 2 reservations of (i, v) are outstanding, and neither SM i nor the owner of a claim on d
    counted in k gets an ordinary response on that VC from another claimed SM (SM d excepted for
    SM i). An edge that breaks it starts the count again. k counts the claims on d other than the
    atomic's own held at any edge of the window. Without escape traffic every edge counts.
    """

    def __init__(self, sms):
        self.sms = sms
        self.waits = {}         # (i, v) -> [start, counted, dest, claims]
        self.taken = [0] * PORTS
        self.grants = []        # (counted, k, source, dest, start)

    def claim_on(self, d):
        block = self.sms.block
        return (block.claim_owner[d], block.claim_vc[d], self.taken[d]) if block.claim_valid[d] else None

    def cycle(self):
        block = self.sms.block
        limit = [credit - 2 for credit in block.config.rsp_credit]
        reserved = [row[:] for row in block.reservation]
        claimed = block.claim_valid[:]
        before = [self.claim_on(d) for d in range(PORTS)]
        heads = {(t, vc): block.queue[RSP][t][vc][0] for t in range(PORTS) for vc in (NORMAL, ESCAPE)
                 if block.queue[RSP][t][vc]}
        self.sms.cycle()
        edge = block.edge_count
        assert not any(block.queue[cls][n][ESCAPE] for cls in (REQ, RSP) for n in range(PORTS))

        ordinary = []
        for t in range(PORTS):
            vc = block.grant[RSP][t]
            if vc is not None:
                dest, atomic = heads[(t, vc)]
                if not (atomic and (reserved[dest][vc] or reserved[dest][1 - vc])):
                    ordinary.append((dest, vc, t))
        for d in range(PORTS):
            if block.claim_valid[d] and self.claim_on(d)[:2] != (before[d] or (None, None))[:2]:
                self.taken[d] += 1

        for (i, v), wait in list(self.waits.items()):
            start, counted, d, claims = wait
            owners = {claim[:2] for claim in claims}
            broken = reserved[i][v] > limit[v] or any(
                claimed[t] and ((dest, vc) == (i, v) and t != d or (dest, vc) in owners)
                for dest, vc, t in ordinary)
            wait[:] = [edge, 0, d, set()] if broken else [start, counted + 1, d, claims]
            if block.grant[REQ][i] == v:
                if not broken:
                    self.grants.append((wait[1], len(claims), i, d, start))
                del self.waits[(i, v)]

        for i in range(PORTS):
            for v in (NORMAL, ESCAPE):
                queue = block.queue[REQ][i][v]
                if queue and queue[0][1] and (i, v) not in self.waits:
                    self.waits[(i, v)] = [edge, 0, queue[0][0], set()]
        for (i, v), wait in self.waits.items():
            claim = self.claim_on(wait[2])
            if claim and claim[:2] != (i, v):
                wait[3].add(claim)


def random_atomic_sms(seed, claimed_senders_below_2, cycles, answer_freed=False):
    """RSP_DEPTH 6, REQ_CREDIT_NORMAL 1, RSP_CREDIT_NORMAL 3 and escape partitions of 1 entry. Every
    SM sends requests on normal to random destinations, 30% of them atomics, in 30% of the cycles
    before the given edge, and answers each on normal 0 to 40 edges after it arrives. Every SM
    frees each entry at the edge after its delivery, except that with answer_freed it frees a
    request entry only as the block accepts one of its answers."""
    block = Block(Config(rsp_depth=6, req_credit=(1, 8), rsp_credit=(3, 8), esc_size=1,
                         claimed_senders_below_2=claimed_senders_below_2))
    rng = random.Random(seed)
    owed = [[] for _ in range(PORTS)]
    freed = [0] * PORTS

    def traffic(n, cls):
        edge = block.edge_count
        if cls == REQ:
            if edge >= cycles or rng.random() >= 0.3:
                return None
            dest = rng.choice([d for d in range(PORTS) if d != n])
            return Flit(dest=dest, source=n, atomic=rng.random() < 0.3, vc=NORMAL)
        received = sms.received[REQ][n]
        while received:
            owed[n].append((edge + rng.randint(0, 40), received.popleft()))
        due = [answer for answer in owed[n] if answer[0] <= edge]
        if not due:
            return None
        answer = min(due, key=lambda answer: answer[0])
        owed[n].remove(answer)
        request = answer[1]
        return Flit(dest=request.source, source=n, atomic=request.atomic, result_vc=NORMAL, vc=NORMAL)

    def frees(cls, output, edge, arrived):
        if cls == REQ and answer_freed:
            if freed[output] >= block.accepted[output][RSP]:
                return False
            freed[output] += 1
            return True
        return edge - arrived >= 1

    sms = Sms(block, traffic=traffic, keep=True, frees=frees)
    return sms, owed


@pytest.mark.parametrize("seed", range(3))
def test_random_atomics_within_the_bound(seed):
    # Random traffic at RSP_DEPTH 6 with a claimed target answering its claimant. Every atomic whose
    # window holds up to its grant is granted by its (16 + 6k)th counted edge.
    sms, _ = random_atomic_sms(seed, True, cycles=3000)
    watch = WindowWatch(sms)
    while sms.block.edge_count < 3000:
        watch.cycle()
    assert len(watch.grants) >= 500
    late = [grant for grant in watch.grants if grant[0] > 16 + 6 * grant[1]]
    assert not late
    assert max(counted for counted, *_ in watch.grants) >= 14
    assert sms.block.protocol_errors == 0 and sms.block.dropped == 0


def test_answer_freed_traffic_drains():
    # The same traffic for 1,000 edges, with SMs that free a request entry only as the block
    # accepts one of their answers. The claim term holds a claimed target's answers while their
    # claimant's count is below 2, and the block must still drain once the requests stop.
    sms, owed = random_atomic_sms(5, True, cycles=1000, answer_freed=True)
    block = sms.block
    watch = ClaimWatch(sms)
    while block.edge_count < 1000:
        watch.cycle()
    assert len(watch.claims) >= 20
    for _ in range(20000):
        watch.cycle()
        if block.idle() and not any(owed) and not any(f for port in sms.next for f in port):
            break
    assert block.idle() and not any(owed)
    assert block.reservation == [[0, 0]] * PORTS
    assert block.protocol_errors == 0 and block.dropped == 0
