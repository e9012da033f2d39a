#!/usr/bin/env python3
"""Cycle-level reference model of the Padstow-DSMC block at its ports."""

import argparse
import random
from collections import deque
from dataclasses import dataclass

PORTS = 8
ENTRIES = 128
HEAD_DEPTH = 4
CLAIM_AFTER = 4
REQ, RSP = 0, 1
NORMAL, ESCAPE = 0, 1


@dataclass
class Config:
    rsp_depth: int = 4
    esc_size: int = 16
    req_credit: tuple = (8, 8)      # initial east request credits, normal and escape
    rsp_credit: tuple = (8, 8)      # initial east response credits, 2 or more
    claim: bool = True              # the atomic claim, off only to show the wait it bounds
    claim_per_vc: bool = True       # False gives release 1.1's one claim per input (DR-30)
    hold_reserved: bool = True      # False gives release 1.1's hold, first term only with
                                    # nothing reserved (DR-31)
    claimed_vc_first: bool = False  # True offers the claimed VC first, the rule before DR-37 (F1)
    claim_limit: bool = True        # False lets an atomic ask for a claim on its wait count alone,
                                    # with any number reserved (release 1.4)
    claim_hold: bool = True         # False gives release 1.4's hold, without the claim term
    hold_claimed_senders: bool = False  # True holds a claimed target's answers at any count,
                                        # which deadlocks a target that frees entries as they
                                        # leave
    claimed_senders_below_2: bool = True    # False lets a claimed target's answers go at any
                                            # count (release 1.5)


@dataclass
class Flit:
    dest: int
    source: int
    atomic: bool = False
    result_vc: int = NORMAL         # atomic results go back on their request's VC
    vc: int = None                  # the only VC the SM may send it on, if given
    born: int = 0                   # edge at which the west input register took it


class Block:
    """State after the last edge. edge() moves every register by one clk_core edge."""

    def __init__(self, config):
        self.config = config
        self.edge_count = 0
        size = [ENTRIES - config.esc_size, config.esc_size]
        self.sram_size = size

        # request slices
        self.req_in = [None] * PORTS
        self.sram = [[deque(), deque()] for _ in range(PORTS)]
        self.sram_out = [None] * PORTS
        self.read_turn = [NORMAL] * PORTS
        self.head = [[deque(), deque()] for _ in range(PORTS)]
        self.req_credit_out = [None] * PORTS

        # response slices
        self.rsp_in = [None] * PORTS
        self.rsp_buffer = [[deque(), deque()] for _ in range(PORTS)]
        self.rsp_leaving = [None] * PORTS       # VC of the response in slice_out
        self.rsp_credit_out = [None] * PORTS

        # allocators, one per class
        self.queue = [[[deque(), deque()] for _ in range(PORTS)] for _ in (REQ, RSP)]
        # One turn for all inputs of both allocators. Pointers of their own fall out of step,
        # and a turn that simply alternates can lock with a credit returned every second cycle.
        self.lfsr = 0xACE1
        self.round_robin = [[[0, 0] for _ in range(PORTS)] for _ in (REQ, RSP)]
        self.grant = [[None] * PORTS for _ in (REQ, RSP)]          # input -> popped VC
        self.out_grant = [[None] * PORTS for _ in (REQ, RSP)]      # output -> (input, VC out)
        self.select = [[None] * PORTS for _ in (REQ, RSP)]
        self.slice_out = [[None] * PORTS for _ in (REQ, RSP)]

        # credits and reservations
        self.req_count = [list(config.req_credit) for _ in range(PORTS)]
        self.rsp_count = [list(config.rsp_credit) for _ in range(PORTS)]
        self.reservation = [[0, 0] for _ in range(PORTS)]
        self.hold_q = [[False, False] for _ in range(PORTS)]
        self.east_credit = [[set() for _ in range(PORTS)] for _ in (REQ, RSP)]

        # atomic claims of the request allocator: a wait count per queue and a claim per output,
        # whose owner is also the round robin pointer. last_claim_vc is the VC of the input's
        # last pick.
        self.wait_count = [[0, 0] for _ in range(PORTS)]
        self.claim_valid = [False] * PORTS
        self.claim_owner = [PORTS - 1] * PORTS
        self.claim_vc = [NORMAL] * PORTS
        self.last_claim_vc = [ESCAPE] * PORTS

        # east output registers: (vc, flit) or None
        self.east = [[None] * PORTS for _ in (REQ, RSP)]

        # event counters
        self.accepted = [[0, 0] for _ in range(PORTS)]
        self.delivered = [[0, 0] for _ in range(PORTS)]
        self.credit_wait = [0, 0]
        self.protocol_errors = 0
        self.dropped = 0

    # grant rules

    def turn(self):
        return ESCAPE if self.lfsr & 1 else NORMAL

    def claims_of(self, i):
        """VCs on which input i holds a claim."""
        return {self.claim_vc[output] for output in range(PORTS)
                if self.claim_valid[output] and self.claim_owner[output] == i}

    def next_claims(self, grants):
        """Wait counts and claims after this edge's request grants."""
        popped = {(i, vc) for i, vc, _, _ in grants}
        wait_count = [[0, 0] for _ in range(PORTS)]
        for i in range(PORTS):
            for vc in (NORMAL, ESCAPE):
                head = self.queue[REQ][i][vc]
                if head and head[0][1] and (i, vc) not in popped:
                    wait_count[i][vc] = min(CLAIM_AFTER, self.wait_count[i][vc] + 1)

        valid = self.claim_valid[:]
        owner = self.claim_owner[:]
        claim_vc = self.claim_vc[:]
        asks = {}           # output -> {input: VC}
        picks = {}          # input -> VCs picked at this edge
        if self.config.claim:
            for i in range(PORTS):
                held = self.claims_of(i)
                wanted = {vc: self.queue[REQ][i][vc][0][0] for vc in (NORMAL, ESCAPE)
                          if self.wait_count[i][vc] == CLAIM_AFTER and vc not in held
                          and self.within_limit(i, vc)}
                if not self.config.claim_per_vc and held:
                    wanted = {}
                # Both VCs asking for one output, or either at all with one claim per input:
                # the VC of the last pick lets the other ask.
                if len(wanted) == 2 and (wanted[NORMAL] == wanted[ESCAPE] or not self.config.claim_per_vc):
                    del wanted[self.last_claim_vc[i]]
                for vc, dest in wanted.items():
                    asks.setdefault(dest, {})[i] = vc
        for output in range(PORTS):
            if self.claim_valid[output]:
                valid[output] = (self.claim_owner[output], self.claim_vc[output]) not in popped
                continue
            askers = asks.get(output)
            if askers:
                start = self.claim_owner[output] + 1
                chosen = min(askers, key=lambda i: (i - start) % PORTS)
                picks.setdefault(chosen, set()).add(askers[chosen])
                owner[output] = chosen
                claim_vc[output] = askers[chosen]
                # An atomic granted at this edge takes no claim, or nothing would release it.
                valid[output] = (chosen, askers[chosen]) not in popped
        owners = [(owner[output], claim_vc[output]) for output in range(PORTS) if valid[output]]
        assert len(owners) == len(set(owners))
        return wait_count, valid, owner, claim_vc, picks

    def within_limit(self, i, vc):
        """At most C - 2 reservations of (i, vc), or the claim's ask ignores them."""
        if not self.config.claim_limit:
            return True
        return self.reservation[i][vc] <= self.config.rsp_credit[vc] - 2

    def claim_holds(self, sender, dest, vc):
        """Whether a claim of dest for vc holds sender's ordinary responses to it."""
        if not self.config.claim_hold or vc not in self.claims_of(dest):
            return False
        if self.config.hold_claimed_senders or not self.claim_valid[sender]:
            return True
        # A claimed target may free request entries only as its answers leave, so its answers go
        # while the count is at 2 or more, or the claimed atomic could wait for ever for its
        # request credit. Below 2 they wait, in the same cycle, since the registered first term
        # acts one edge late and two answers could take both credits that it gathered.
        return self.config.claimed_senders_below_2 and self.rsp_count[dest][vc] < 2

    def next_hold(self, dest, vc):
        head = self.queue[REQ][dest][vc]
        if not head or not head[0][1]:
            return False
        # Stay on while the atomic can go, so that the count it needs is not taken again.
        if self.route(REQ, dest, vc) is not None:
            return True
        # With more than the initial credit less 2 reserved, the count can reach 2 only through a
        # result, which may sit behind a held response, so the first term is off.
        limit = self.config.rsp_credit[vc] - 2 if self.config.hold_reserved else 0
        return self.rsp_count[dest][vc] < 2 and self.reservation[dest][vc] <= limit

    def route(self, cls, i, vc):
        """VC the head of queue (i, vc) is delivered on if granted now, else None."""
        if not self.queue[cls][i][vc]:
            return None
        dest, atomic = self.queue[cls][i][vc][0]
        if cls == REQ:
            # a claim masks the other inputs' heads on its own VC only
            if self.claim_valid[dest] and self.claim_owner[dest] != i and self.claim_vc[dest] == vc:
                return None
            if self.req_count[dest][vc] >= 1 and (not atomic or self.rsp_count[i][vc] >= 2):
                return vc
            return None
        if atomic and self.reservation[dest][vc] > 0:
            return vc
        if atomic and self.reservation[dest][1 - vc] > 0:
            return 1 - vc
        if self.rsp_count[dest][vc] >= 1 and not self.hold_q[dest][vc] \
                and not self.claim_holds(i, dest, vc):
            return vc
        return None

    def offers(self, cls):
        """Input -> (VC offered, VC out) at the input stage, from the state before the edge."""
        offers = {}
        for i in range(PORTS):
            routes = [self.route(cls, i, vc) for vc in (NORMAL, ESCAPE)]
            held = self.claims_of(i) if cls == REQ else set()
            if routes[NORMAL] is not None and routes[ESCAPE] is not None:
                # An escape claim's atomic goes at once. A normal claim leaves the choice to the
                # turn, or the input's escape head would wait for the normal atomic (DR-37).
                if ESCAPE in held:
                    vc = ESCAPE
                elif held and self.config.claimed_vc_first:
                    vc = NORMAL
                else:
                    vc = self.turn()
            elif routes[NORMAL] is not None:
                vc = NORMAL
            elif routes[ESCAPE] is not None:
                vc = ESCAPE
            else:
                continue
            offers[i] = (vc, routes[vc])
        return offers

    def arbitrate(self, cls):
        offers = self.offers(cls)
        if any(self.queue[cls][i][vc] and self.route(cls, i, vc) is None
               for i in range(PORTS) for vc in (NORMAL, ESCAPE)):
            self.credit_wait[cls] += 1

        # escape first at every output, round robin inside a VC
        grants = []
        for output in range(PORTS):
            for vc in (ESCAPE, NORMAL):
                inputs = [i for i, (in_vc, _) in offers.items()
                          if in_vc == vc and self.queue[cls][i][vc][0][0] == output]
                if inputs:
                    start = self.round_robin[cls][output][vc]
                    winner = min(inputs, key=lambda i: (i - start) % PORTS)
                    self.round_robin[cls][output][vc] = (winner + 1) % PORTS
                    grants.append((winner, vc, output, offers[winner][1]))
                    break
        return grants

    # one clock edge

    def edge(self, west_req, west_rsp, east_req_credit, east_rsp_credit):
        """west_*: per port None or (vc, flit). east_*_credit: per port a set of VCs pulsed."""
        self.edge_count += 1
        now = self.edge_count

        # decisions from the state before the edge
        grants = [self.arbitrate(REQ), self.arbitrate(RSP)]
        hold = [[self.next_hold(d, vc) for vc in (NORMAL, ESCAPE)] for d in range(PORTS)]
        claims = self.next_claims(grants[REQ])
        self.lfsr = (self.lfsr >> 1) ^ (0xB400 if self.lfsr & 1 else 0)
        reads = []
        for n in range(PORTS):
            can = [bool(self.sram[n][vc]) and len(self.head[n][vc]) + (self.sram_out[n] is not None
                   and self.sram_out[n][0] == vc) < HEAD_DEPTH for vc in (NORMAL, ESCAPE)]
            if can[NORMAL] and can[ESCAPE]:
                vc = self.read_turn[n]
                self.read_turn[n] ^= 1
            elif can[NORMAL] or can[ESCAPE]:
                vc = NORMAL if can[NORMAL] else ESCAPE
            else:
                vc = None
            reads.append(vc)

        # east output registers, through the crossbar
        for cls in (REQ, RSP):
            for output in range(PORTS):
                chosen = self.select[cls][output]
                if chosen is None:
                    self.east[cls][output] = None
                    continue
                source, vc = chosen
                flit = self.slice_out[cls][source]
                assert flit is not None and flit.dest == output
                self.east[cls][output] = (vc, flit)
                self.delivered[output][cls] += 1

        # A response buffer counts its granted flit until the east output register takes it, and
        # checks for room before any entry leaves at the same edge.
        depth = self.config.rsp_depth
        rsp_room = [[len(self.rsp_buffer[n][vc]) + (self.rsp_leaving[n] == vc) < depth
                     for vc in (NORMAL, ESCAPE)] for n in range(PORTS)]

        # slices pop at the edge that loads their grant register
        for cls in (REQ, RSP):
            buffers = self.head if cls == REQ else self.rsp_buffer
            for i in range(PORTS):
                vc = self.grant[cls][i]
                self.slice_out[cls][i] = buffers[i][vc].popleft() if vc is not None else None
            self.select[cls] = self.out_grant[cls][:]
        self.rsp_leaving = self.grant[RSP][:]

        # counters: east credits registered at the last edge, then this edge's takes
        for output in range(PORTS):
            for vc in self.east_credit[REQ][output]:
                self.req_count[output][vc] = min(255, self.req_count[output][vc] + 1)
            for vc in self.east_credit[RSP][output]:
                self.rsp_count[output][vc] = min(255, self.rsp_count[output][vc] + 1)
        # a response credit leaves at the edge that registers its grant
        self.rsp_credit_out = [None] * PORTS
        for cls in (REQ, RSP):
            self.grant[cls] = [None] * PORTS
            self.out_grant[cls] = [None] * PORTS
            for i, vc, output, vc_out in grants[cls]:
                _, atomic = self.queue[cls][i][vc].popleft()
                if cls == REQ:
                    self.req_count[output][vc] -= 1
                    if atomic:
                        self.rsp_count[i][vc] -= 1
                        self.reservation[i][vc] += 1
                elif atomic and self.reservation[output][vc_out] > 0:
                    self.reservation[output][vc_out] -= 1
                else:
                    self.rsp_count[output][vc] -= 1
                    self.protocol_errors += atomic
                self.grant[cls][i] = vc
                self.out_grant[cls][output] = (i, vc_out)
                if cls == RSP:
                    self.rsp_credit_out[i] = vc
        for row in self.req_count + self.rsp_count + self.reservation:
            assert min(row) >= 0
        self.hold_q = hold
        self.wait_count, self.claim_valid, self.claim_owner, self.claim_vc, picks = claims
        # reservations of a queue rise only at its own atomic's grant, which ends its claim
        for output in range(PORTS):
            assert not self.claim_valid[output] or self.within_limit(self.claim_owner[output],
                                                                     self.claim_vc[output])
        for i, vcs in picks.items():
            if len(vcs) == 1:
                self.last_claim_vc[i] = vcs.pop()
        self.east_credit = [[set(c) for c in east_req_credit], [set(c) for c in east_rsp_credit]]

        # request slices: head buffer and queue push, SRAM write, SRAM read, input register
        for n in range(PORTS):
            out = self.sram_out[n]
            self.req_credit_out[n] = out[0] if out else None
            if out:
                vc, flit = out
                self.head[n][vc].append(flit)
                self.queue[REQ][n][vc].append((flit.dest, flit.atomic))
                assert len(self.head[n][vc]) <= HEAD_DEPTH
            # the write finds the entry that this edge's read frees still taken
            if self.req_in[n]:
                vc, flit = self.req_in[n]
                if len(self.sram[n][vc]) < self.sram_size[vc]:
                    self.sram[n][vc].append(flit)
                    self.accepted[n][REQ] += 1
                else:
                    self.dropped += 1
            vc = reads[n]
            self.sram_out[n] = (vc, self.sram[n][vc].popleft()) if vc is not None else None
            self.req_in[n] = None
            if west_req[n]:
                vc, flit = west_req[n]
                flit.born = now
                self.req_in[n] = (vc, flit)

        # response slices: VC buffer and queue push, input register
        for n in range(PORTS):
            if self.rsp_in[n]:
                vc, flit = self.rsp_in[n]
                if rsp_room[n][vc]:
                    self.rsp_buffer[n][vc].append(flit)
                    self.queue[RSP][n][vc].append((flit.dest, flit.atomic))
                    self.accepted[n][RSP] += 1
                else:
                    self.dropped += 1
            self.rsp_in[n] = None
            if west_rsp[n]:
                vc, flit = west_rsp[n]
                flit.born = now
                self.rsp_in[n] = (vc, flit)

    def idle(self):
        return (not any(self.req_in + self.rsp_in + self.sram_out)
                and all(c is None for c in self.req_credit_out + self.rsp_credit_out)
                and not any(c for cls in (REQ, RSP) for c in self.east_credit[cls])
                and not any(q for port in self.sram + self.head + self.rsp_buffer for q in port)
                and not any(g for cls in (REQ, RSP)
                            for g in self.grant[cls] + self.select[cls] + self.east[cls]))


class Sms:
    """The eight SMs: always ready in both classes, normal VC first, escape as fallback.

    Each SM registers the credits that the block returns, so a credit that leaves the block
    at edge t counts from edge t + 1 and the flit that uses it reaches the block at t + 2.
    """

    def __init__(self, block, seed=1, traffic=None, keep=False, frees=None):
        self.block = block
        self.random = random.Random(seed)
        config = block.config
        self.req_credit = [[ENTRIES - config.esc_size, config.esc_size] for _ in range(PORTS)]
        self.rsp_credit = [[config.rsp_depth] * 2 for _ in range(PORTS)]
        self.traffic = traffic or self.uniform
        self.next = [[None, None] for _ in range(PORTS)]
        self.latency = [[] for _ in (REQ, RSP)]
        self.received = [[deque() for _ in range(PORTS)] for _ in (REQ, RSP)] if keep else None
        # frees(cls, output, edge, arrived) says whether the oldest flit held at an east SM
        # is freed now, one a cycle. By default every flit is freed as it arrives.
        self.frees = frees or (lambda cls, output, edge, arrived: True)
        self.held = [[deque() for _ in range(PORTS)] for _ in (REQ, RSP)]
        self.credit_q = [[None, None] for _ in range(PORTS)]

    def uniform(self, source, cls):
        return Flit(dest=self.random.randrange(PORTS), source=source)

    def cycle(self):
        block = self.block
        west = [[None] * PORTS, [None] * PORTS]
        for n in range(PORTS):
            for cls, credit in ((REQ, self.req_credit[n]), (RSP, self.rsp_credit[n])):
                if self.credit_q[n][cls] is not None:
                    credit[self.credit_q[n][cls]] += 1
            self.credit_q[n] = [block.req_credit_out[n], block.rsp_credit_out[n]]
            for cls, credit in ((REQ, self.req_credit[n]), (RSP, self.rsp_credit[n])):
                flit = self.next[n][cls]
                if flit is None:
                    self.next[n][cls] = flit = self.traffic(n, cls)
                    if flit is None:
                        continue
                if flit.vc is not None:
                    vcs = [flit.vc]
                elif cls == RSP and flit.atomic:
                    vcs = [flit.result_vc]
                else:
                    vcs = [NORMAL, ESCAPE]
                for vc in vcs:
                    if credit[vc] > 0:
                        credit[vc] -= 1
                        west[cls][n] = (vc, flit)
                        self.next[n][cls] = None
                        break

        # east SMs take every flit and free it when frees() allows
        credits = [[set() for _ in range(PORTS)] for _ in (REQ, RSP)]
        now = block.edge_count
        for cls in (REQ, RSP):
            for output, entry in enumerate(block.east[cls]):
                held = self.held[cls][output]
                if entry:
                    held.append((entry[0], now))
                    self.latency[cls].append(now - entry[1].born)
                    if self.received:
                        self.received[cls][output].append(entry[1])
                if held and self.frees(cls, output, now, held[0][1]):
                    credits[cls][output].add(held.popleft()[0])
        block.edge(west[REQ], west[RSP], credits[REQ], credits[RSP])


def request_latency(config):
    """Edges from the west input register to the east output register, idle block."""
    block = Block(config)
    sms = Sms(block, traffic=lambda n, cls: None)
    sms.next[2][REQ] = Flit(dest=5, source=2)
    for _ in range(20):
        sms.cycle()
    return sms.latency[REQ][0]


def credit_grant(config):
    """Edges from an east credit to the east valid of the flit that uses it, less two."""
    block = Block(Config(rsp_depth=config.rsp_depth, req_credit=(0, 0)))
    block.edge([(NORMAL, Flit(dest=3, source=6))] + [None] * 7, [None] * 8, [set()] * 8, [set()] * 8)
    for _ in range(10):
        block.edge([None] * 8, [None] * 8, [set()] * 8, [set()] * 8)
    credit = [set()] * 8
    credit[3] = {NORMAL}
    block.edge([None] * 8, [None] * 8, credit, [set()] * 8)
    sampled = block.edge_count
    while block.east[REQ][3] is None:
        block.edge([None] * 8, [None] * 8, [set()] * 8, [set()] * 8)
    return block.edge_count - sampled - 2


def workload(config, cycles=20000, warmup=1000, seed=1):
    block = Block(config)
    sms = Sms(block, seed=seed)
    for _ in range(warmup):
        sms.cycle()
    start = [sum(port[cls] for port in block.delivered) for cls in (REQ, RSP)]
    for _ in range(cycles):
        sms.cycle()
    rates = [(sum(port[cls] for port in block.delivered) - start[cls]) / (PORTS * cycles)
             for cls in (REQ, RSP)]
    return block, sms, rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rsp-depth", type=int, default=4, choices=range(3, 7))
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    config = Config(rsp_depth=args.rsp_depth)

    block, sms, rates = workload(config, args.cycles, seed=args.seed)
    print(f"RSP_DEPTH {config.rsp_depth}: request {rates[REQ]:.3f}, response {rates[RSP]:.3f} "
          f"flit per port per cycle, worst latency {max(sms.latency[REQ])} and {max(sms.latency[RSP])}")
    print(f"FIGURE flit_rate_permille {round(1000 * min(rates))}")
    print(f"FIGURE request_latency_cycles {request_latency(config)}")
    print(f"FIGURE credit_grant_cycles {credit_grant(config)}")


if __name__ == "__main__":
    main()
