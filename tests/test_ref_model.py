"""Checks of the reference model against the figures and cases of the specification."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from dsmc_ref import (ESCAPE, NORMAL, PORTS, REQ, RSP, Block, Config, Flit, Sms,  # noqa: E402
                      credit_grant, request_latency, workload)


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
