==========================
Padstow-DSMC specification
==========================

Padstow-DSMC is the shared-memory switch of one GPU processing cluster. The
cluster's eight SMs load, store and run atomics in each other's shared memory
through it, and every answer comes back through it. The GPU has 18 clusters
with one block in each. We close the block flat on ASAP7 at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), with eight 1R1W SRAMs and about 50,000 cells, and
then take it through the kit update by ECO.

Traffic comes in two classes, requests and responses. Each class has its own
buffers, switch allocator and crossbar, and each has a normal VC and an escape
VC. SM n sends on west port n and receives on east port n, so flits cross the
block from west to east and credits go back the other way. The ports, the flit
format, the registers and the cycle-exact behaviour at the pins are given in
the interface description (Padstow-DSMC interface). Here we describe how the
block works inside and how it is laid out.

Edges are rising clk_core edges. A signal "at edge k" is captured by a register
at that edge.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 30 8 34

   * - Unit
     - Module
     - Count
     - Place
   * - West port slice
     - ``dsmc_port``
     - 8
     - West strip, in its SM's band
   * - Request buffer (SRAM)
     - ``dsmc_sram_128x64``
     - 8
     - Inside each slice
   * - Head and response VC buffers
     - ``dsmc_flit_buffer``
     - 32
     - Inside each slice, four per slice
   * - Switch allocator
     - ``dsmc_allocator``
     - 2
     - Spine, mid-height
   * - Credit counters, atomic tracker
     - ``dsmc_credit``, ``dsmc_atomic_tracker``
     - 1 each
     - Beside the allocators
   * - Crossbar
     - ``dsmc_crossbar``
     - 2
     - Vertical buses over the west strip and spine. Each output's
       multiplexer and select registers sit over the buses in its band.
   * - East port
     - ``dsmc_east_port``
     - 8
     - East strip, in the middle of its SM's band
   * - Configuration
     - ``dsmc_config`` (clk_cfg)
     - 1
     - Spine, no region (section Regions)
   * - Event counters
     - ``dsmc_counters`` (clk_core)
     - 1
     - Spine, port counters with their ports
   * - Clock gate and reset wrappers
     - ``dsmc_clock_gate``, ``dsmc_reset_pipe``
     - many
     - With the logic they serve

A port slice holds the input registers of both classes, the request SRAM with a
head and a tail pointer for each VC, a head buffer of four request flits per
VC, the response VC buffers of RSP_DEPTH flits each, the west credit
registers, the slice's copy of the grant, and the push of each ready flit's
destination to the allocator.

The head and response VC buffers are all ``dsmc_flit_buffer``, a FIFO whose
entries shift toward entry 0. The head flit therefore always leaves from a
register, and the crossbar sees no read multiplexer. Every entry has its own
clock gate, which opens only when the entry loads. Flit data registers (west
input, buffers, east output) have no reset and keep their last value, because
only the valids and counts say what they hold.

The SRAM is ASAP7's ``fakeregfile_128x64`` behind ``dsmc_sram_128x64``, with
its write mask tied to all ones and both clocks taken from clk_core without a
gate. The escape VC owns entries 0 to ESC_SIZE - 1 and the normal VC owns
ESC_SIZE to 127. Each VC's pointers wrap inside its own partition, and a core
reset puts the normal pointers back to ESC_SIZE and the escape pointers to 0.
A VC counts the flits stored in the SRAM, and the drop of a flit sent without
a credit is judged on that count.

The slice starts a read of a VC when that VC has a flit in the SRAM and its
head buffer has room, counting the read in flight and the pop that the slice's
grant register signals for the coming edge. When both VCs can read, the slice
alternates between them, starting with the normal VC after reset, and the turn
changes only in cycles in which both can read. This read turn belongs to the
slice and is separate from the allocator's turn. A flit is written at edge 1 and
read at edge 2 at the earliest, so the slice never reads an entry at the edge
at which it is written, and the SRAM's read-during-write behaviour does not
matter.

Pipelines
=========

A request flit captured by the west input register at edge 0 moves as follows
when nothing contends with it.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Step
     - Place
   * - 0
     - West input register, valid qualified by ``rst_core_n``
     - West edge
   * - 1
     - SRAM write at the tail of its VC
     - Slice
   * - 2
     - SRAM read of the VC's next entry
     - Slice
   * - 3
     - Flit into the VC's head buffer, and {destination, atomic} into the
       allocator's queue for (input, VC). The west request credit for the
       freed entry is registered.
     - Slice and centre
   * - 4
     - Allocation cycle 1: arbitration, grant registered, queue popped,
       credit counters updated
     - Centre
   * - 5
     - Allocation cycle 2: grant registered at the slice (VC to pop) and at
       the output's crossbar select (input, VC)
     - Spine and slice
   * - 6
     - Flit through the crossbar into the east output register, and out of
       the head buffer
     - East edge

An uncontended request therefore takes 6 cycles, against the specification's
limit of 8. We keep the two spare cycles for a repeater stage in the crossbar
if placed timing asks for one.

The slice's grant register pops the head buffer from edge 5. The read logic
counts the entry as free from then on, and the entry shifts out at edge 6, as
the east output register takes it. So a popped entry is read again from the
SRAM at edge 6 at the earliest, its destination reaches the allocator's queue
three edges after the grant, and it can be granted four edges after the grant.
Four entries are exactly enough for one VC to be granted every cycle. Popping
one edge later, when the flit enters the east output register, gives only four
grants in five cycles.

Response flits skip the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Step
   * - 0
     - West input register
   * - 1
     - Flit into its VC's buffer of RSP_DEPTH flits, {destination, atomic
       result} into the allocator's queue
   * - 2
     - Grant registered at the centre, and the west response credit
       registered at the slice
   * - 3
     - Grant at the slice (pop) and at the crossbar select
   * - 4
     - East output register, and the flit leaves the VC buffer

The west response credit registers load straight from the arbitration result,
at the same edge as the centre's grant register, and not from that register.
That keeps the credit loop at four cycles with SMs that register the credit
(section Response depth and throughput). The arbitration result then has to
reach the west edge within the allocation cycle. The routed slack of those
paths is in the run records.

An east credit is registered at the east edge at edge 0, reaches its counter at
edge 1 and can be used by a grant at edge 2. That is 2 cycles against the limit
of 5. The flit that uses it is in the east output register at edge 4.

Switch allocation
=================

Each class has one allocator. It is separable and input first, runs one
iteration per cycle, and takes two cycles from request to the select at the
output, as the pipelines show. For each input and VC it keeps a queue of
{destination, atomic} entries, one per flit that the slice has ready, in order.
A request queue has four entries, like the head buffer, and a response queue
has RSP_DEPTH. The queues have no bypass, so an entry pushed at edge k can
first be granted at edge k+1. A push and a pop in one cycle both take effect.

A queue head is grantable now when its flit could leave this cycle, as the
table below defines. The input stage offers only such heads, and the atomic
hold (section Atomics) and CREDIT_WAIT use the same definition.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Head (input i, VC v, destination d) is grantable now when
   * - Request
     - the request counter of (d, v) is at least 1, no other input holds a
       claim on d for VC v, and for an atomic the response counter of (i, v)
       is also at least 2
   * - Response
     - it is an atomic result and its requester d has a reservation on v
       (delivered on v) or else on the other VC (delivered there), with no
       credit check. Otherwise the response counter of (d, v) is at least 1
       and the response is not held (section Atomics).

In the input stage, each input offers one grantable VC. When both are
grantable it offers the VC of the allocator's turn, unless it holds an escape
claim (section Atomics). In the output stage, an output grants an escape offer
whenever it has one, and a normal offer only in a cycle in which no input
offers escape to it. Within each VC the output takes inputs in round robin.
This fixed priority holds at every output of both classes and has no
exception, for a claim or anything else. The requirements ask for it (item
1c) because it lets a cyclic wait among normal VCs always drain.

One turn bit serves all eight inputs of an allocator (DR-12). It is bit 0 of a
16-bit Galois LFSR with the polynomial x^16 + x^14 + x^13 + x^11 + 1, which
shifts right at every clk_core edge and XORs 0xB400 into the shifted value
when the bit shifted out is 1. A 1 in bit 0 is an escape turn. The LFSR resets
to 0xACE1, so the first cycle after a core reset is an escape turn, and the
two allocators run the same sequence. The sequence is maximal and never gives
more than 16 escape turns or 15 normal turns in a row. The turns that follow a
reset are listed in the interface description, section When requests meet.

We used to toggle the turn at every edge. That locks in step with anything
periodic on the other side, such as an SM that frees one request entry every
second cycle (DR-16). The credit of that VC was then usable only at edges of
the escape turn, and the normal VC of an input that also had escape traffic
got 4 grants in 2,000 cycles. The LFSR repeats only every 65,535 cycles, far
longer than any credit loop, so no periodic credit return stays in step with
it.

Sharing the turn means that in every normal turn each input that holds both
VCs offers normal at once. That keeps a hot spot moving, but escape traffic
never waits for normal traffic. A normal head, atomic or not, loses at an
output that has an escape offer in the same cycle, so it waits for as long as
other inputs keep offering escape to its output (DR-17). This is the behaviour
that the requirements ask for, not a fault. The escape stream needs no
ESC_SIZE of 128, since any SM that keeps sending escape requests to one target
does the same (DR-35), and a claim does not shorten the wait (section
Atomics).

For example, SM 5 offers SM 0 escape requests at every edge from edge 20 to
edge 59, and SM 2's normal request to SM 0 is grantable from edge 22. Output 0 grants input 5 at each edge from 20 to 59. Edge 60 is the
first edge without an escape offer at output 0, so input 2 is granted there,
and its request is loaded into SM 0's east output register at edge 62.

Each output keeps a last winner for each VC, reset to input 7, so input 0 goes
first. The escape pointer moves to the winner on an escape grant, and the
normal pointer moves only when normal wins.

For example, say input 2 offers a normal request to output 6 and input 5 an
escape request to output 6 in the same cycle. Output 6 grants input 5. Input 2
keeps its head and offers again in the next cycle, when it wins unless another
escape offer arrives.

A grant pops the queue and takes its credit in the same cycle. A request grant
takes one request credit of (d, v). An atomic request grant also takes one
response credit of (i, v) and adds one to the reservation count of (i, v). An
ordinary response grant takes one response credit of (d, v), and a response
delivered on a reservation takes the reservation and no credit. The allocator
also flags every cycle in which some valid queue head, held and masked heads
included, is not grantable now, and that flag drives CREDIT_WAIT.

Atomics
=======

An atomic request (opcode bit 57) from SM i on VC v can be granted only while
the response counter of east port i for v holds at least 2. The grant takes one
of those credits and reserves it for the result. The threshold of 2 leaves the
second credit for the response allocator, which may take it in the same cycle,
so the counter can fall by 2 at one edge without going below 0.

Ordinary responses to (i, v) are held while the head of request queue (i, v)
is an atomic and any of these is true:

* the response counter of (i, v) is below 2 and the reservation count of
  (i, v) is at most C - 2,
* the atomic is grantable now (section Switch allocation),
* the atomic holds a claim (section Claims), and no input holds a claim on
  the response's sender.

Here C is the initial response credit of VC v (RSP_CREDIT_NORMAL or
RSP_CREDIT_ESCAPE), as loaded at the last core reset. With nothing reserved,
the first term reads as "the counter is below 2".

The first term lets the counter rise as SM i frees entries, since no ordinary
response can take the credits it returns. While the counter is below 2, no new
atomic of (i, v) can be granted either, so the reservation count only falls.
Of the C credits of (i, v), the reserved ones wait for their results, and
every other credit is in the counter or comes back to it as SM i frees the
entry that holds it. With at least 2 of them not reserved, the counter reaches
2 without any result being delivered, so a result never has to get past a held
response. Results that find a reservation are never held in any case, so the
term cannot bring back the deadlock of DR-11, in which the result that frees a
reservation sat behind a held response. With more than C - 2 reserved, the
counter cannot reach 2 until a result is delivered, and the term stays off.
The argument needs SM i to free every response entry within a bounded time of
receiving the flit, without waiting for another flit from the block, as the
interface description requires (Padstow-DSMC interface, section Credits). An
SM that retires responses only in issue order can deadlock on this term, as it
could on the term of release 1.1.
Release 1.1 applied the term only while nothing was reserved. Ordinary
responses then took every credit that SM i returned while an earlier result
was outstanding, and the atomic waited for that result (DR-31). The
configuration refuses an initial response credit below 2, so C - 2 is never
negative.

The second term keeps the counter at 2 or more until the atomic is granted.
Without it, the hold dropped as soon as the counter reached 2, and an ordinary
response could take the credit in every cycle that the atomic lost. In the
review's case (DR-15), SM 1 receives ordinary responses without a break and
returns each credit a fixed time after the delivery, and SM 1's normal request
VC has an atomic at its head and escape requests that can always go. The
counter reached 2 only at edges of the escape turn, input 1 offered escape,
and the atomic and everything behind it waited for ever. The second term
applies whatever is reserved. It holds responses only while the atomic can
go, and a result with a reservation is never held, so it does not bring back
DR-11 either. An atomic that another input's claim keeps back is not
grantable now and holds nothing by this term. Worded without the claim, the
term let such an atomic hold ordinary responses for ever, one of them in front
of the result that the claiming atomic waited for (DR-27).

The third term, the claim term, keeps what the first has gathered for a
claimed atomic while the request credit that its claim keeps is on its way
back. The atomic is not grantable then, so the second term is off, and once
the counter is at 2 the first is off too. Without the third term, ordinary
responses could take the counter down just before the request credit arrived,
and the atomic then waited for it to climb again. The term holds the answers
of an SM on which no claim is held at any count, and the answers of a claimed
SM only while the claimant's counter is below 2.

A claimed SM may free request entries only as its answers leave (DR-21), and a
claim on it may wait for exactly such an entry, so holding its answers to the
claimant at any count could deadlock. With two claims it could deadlock
crosswise, with input i claiming d, input j claiming d', and both d's answer
to j and d''s answer to i held. Below 2 the first term holds those answers
anyway, one edge later, because a claim is taken only with at most C - 2
reserved (section Claims). So the claim term adds no wait on which a claim
could depend, and the end of a claim depends on nothing that the first term
would not hold. The claimed request credit comes back as the target frees
entries, and the counter reaches 2 as SM i frees entries, so the claim needs
no result. What the claim term adds for a claimed sender is the edge that the
first term's register loses. Without it, two answers of the claimed target at
consecutive edges could take both credits that the first term had gathered,
the second at the edge after the first had taken the counter below 2, just as
the claimed request credit came back, and the atomic then waited for two more
entries to be freed. A result that finds a reservation is never held, and one
queued behind a held response waits only until the claim ends, so the term
cannot bring back DR-11 or DR-27 either. It holds nothing for an atomic that
holds no claim.

The first two terms are a register in ``dsmc_atomic_tracker``, computed from
the state that a grant at edge k sees and applied to the response grant at edge
k+1. This keeps the request allocator's decision out of the response
allocator's cycle. The lag shows at both ends. When an atomic reaches the head
with the counter already at 2 or more, an ordinary response can still be
granted at the first edge at which the atomic can be, which the rule of 2
allows. And the hold stays on for the edge after the atomic's grant, although
the atomic has left the queue by then. The tracker keeps C - 2 for each VC,
loaded at the same edges as the response counters, and a registered flag for
each (i, v) that says whether the reservation count is at most C - 2. The flag
is updated like the flag that says whether anything is reserved, so the compare
stays out of the allocation cycle. The claim term needs no such register,
because it comes from the claim registers and the response counters'
registered 2-or-more flags through a gate or two. The response allocator reads
them directly, so a response grant at edge g sees the claims and counters
after edge g-1, and responses are held from the edge after a claim is taken
through the edge of its atomic's grant.

Claims
------

The hold gathers response credits for a waiting atomic, and the claim keeps
its request credit for it. Each request queue (i, v) counts the edges at which
its head is an atomic and is not granted. The count stops at 4, and a grant or
a head that is not an atomic sets it to 0. From a count of 4 the queue asks for
a claim on its head's destination d, as long as input i holds no claim for VC
v and the tracker's flag says that at most C - 2 reservations of (i, v) are
outstanding, the flag that the hold's first term reads. An output holds at
most one claim, which names its owner input and VC. An input can hold one
claim for each VC, so at most two, and they are on different outputs (DR-30).
At an edge at which output d has no claim, d picks the first asking input
after its last owner, in round robin, and gives it the claim for the VC that
asks. The last owner is input 7 after a core reset.

The limit on reservations keeps a claim from waiting for a result. With more
than C - 2 reserved, the response counter of (i, v) can reach 2 only through
one of the earlier results, which may take as long as a third SM takes to
answer, or as long as escape traffic to SM i's own port lasts. A claim would
keep the target's request credits, and every other input's requests to it on
that VC, for all that time. Within the limit the counter reaches 2 as SM i
frees entries (section Atomics). Reservations of (i, v) rise only at the grant
of the queue's own atomic, so an owner stays within the limit until its claim
ends.

While input c holds the claim on d for VC v, the other inputs' heads for d on
VC v are not grantable now, and they count as waiting for CREDIT_WAIT. This
keeps every request credit of (d, v) for the atomic. Their heads for d on the
other VC stay grantable. The claim never beats an escape offer. A normal
claim's atomic is granted at the first edge at which it is grantable now,
input c offers it, and no input offers escape to d. An escape claim's atomic
is granted at the first edge at which it is grantable now and offered, because
the other inputs' escape heads for d are masked and nothing else can beat it.
The claim is cleared at the atomic's grant and at no other edge, reset aside.
A claim is taken only while d has none, so there is one edge without a claim
between two owners, and other inputs can win d at that edge.

When both of its VCs are grantable, an input offers escape if it holds an
escape claim, and otherwise the VC of the turn. A normal claim does not change
the input's choice. An escape claim's atomic is therefore granted at the first
edge at which it is grantable now, which frees its claim. A normal claim's
atomic waits for a normal turn whenever its input's escape head is grantable
too, and runs of escape turns are short (section Switch allocation).
Meanwhile the mask keeps the request credit of (d, normal) for it and the
hold's second term keeps its response credits, so it is still grantable when
the normal turn comes.

A normal claim must not send its own VC first. Say SM 3 holds the normal claim
on SM 2 and its atomic is grantable, SM 4 streams escape requests to SM 2, and
SM 3 also has an escape request for SM 6 with credits. If input 3 offered
normal whenever both VCs were grantable, it would lose output 2 to SM 4 at
every edge, and its escape request would not be offered for as long as SM 4
kept sending. Escape would then wait for normal traffic, against item 1c of
the requirements. Suppose SM 4 polls SM 2 on escape until SM 6 writes a flag,
and SM 6 writes it only after SM 3's escape request arrives. The two streams
then wait for each other for ever. Under the turn, input 3 offers its escape
request at the next escape turn and the cycle drains.

Each input also keeps the VC with which an output last picked it, the last
pick VC. It is loaded at every pick, whether or not the atomic is granted at
the same edge, and it keeps its value if two outputs pick the input on both
VCs at one edge. When both VCs of an input ask for the same output, only the
VC other than the last pick VC asks there, and after a core reset the normal
VC asks first. An input with a stream of normal atomics to one target would
otherwise keep its escape atomic to that target from ever asking. VCs that ask
for different outputs both ask.

For example, SM 3 and SM 6 send SM 2 normal atomics while SM 2 has no free
normal request entry, and SM 4 streams escape requests to SM 2. Both atomics
reach their heads at edge 10, lose at edges 11 to 14 and ask from then on.
Output 2's last owner is input 7 after reset, so SM 3 takes the claim at edge
15, and from then on SM 6's atomic is not grantable. SM 4's escape heads still
are, and they win output 2 at every edge from 15. SM 2 frees an entry, and the
request counter of (2, normal) reaches 1 at edge 21. SM 3's atomic, whose
response counter is at 2 or more, is grantable from then on, and the claim
keeps that credit from SM 6, but the atomic loses output 2 for as long as SM
4's stream lasts. Say SM 4's last escape request is granted at edge 40. At
edge 41 nothing offers escape to output 2, and SM 3, which has no escape
request waiting, offers its atomic and is granted there, which clears the
claim. SM 6 takes the claim at edge 42 and waits for the next
normal request credit of SM 2.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - Register (request allocator)
     - Bits
     - Reset
     - Holds
   * - Wait count, per input and VC
     - 3
     - 0
     - Edges at which the head was an atomic and was not granted, up to 4
   * - Claim valid, per output
     - 1
     - 0
     - The output is claimed
   * - Claim owner, per output
     - 8
     - 0x80
     - The input that holds the claim, one-hot, or the last input picked
       while there is no claim, which makes it the round robin pointer as
       well
   * - Claim VC, per output
     - 1
     - 0
     - The VC of the claim, or of the last pick while there is no claim
   * - Last pick VC, per input
     - 1
     - 1 (escape)
     - The VC with which an output last picked the input, loaded at every
       pick whether or not the atomic is granted at that edge, and kept when
       two outputs pick the input on both VCs at one edge

That is 136 flip-flops. The response allocator has no claims of its own and
reads these for the hold's claim term.

The claim fixes DR-20. SM 0's normal atomic waited for the rule of 2 while
SM 1 sent normal requests to the same target without a break. Each request
credit came back while SM 0's response counter was below 2, and SM 1 took it.
The counter reached 2 just after, so the hold's second term was false, the
hold let go, and ordinary responses took the counter back down. The two
resources were taken in no fixed order. The claim takes the target first and
keeps its request credit, which cannot be lost again. The hold's first term
then brings the response counter to 2, and the claim term keeps it there.
It holds every sender that is not itself claimed, and a claimed SM's answers
while the counter is below 2. So answers from a claimed SM can take the
counter down to 1, but no further, the first term brings it back as SM 0
frees entries, and once the request credit is in, the atomic is grantable now
and the second term holds every sender.

The claim first masked the other inputs' heads for d on both VCs. That broke
the rule that escape always drains (DR-26). When SM 2 frees a normal entry
only after an escape request from SM 3 arrives, a normal atomic's claim on SM
2 kept that escape request out, and neither ever went. With the mask on the
claim's VC alone, the escape request is granted at the edge after it reaches
its queue, say edge g. It is in SM 2's east output register at g+2, and an SM
that frees the normal entry at the next edge, g+3, has its credit captured at
g+4 (section Pipelines). The atomic can then be granted from g+6, as without
the claim, at the first edge at which its input offers it and no escape offer
is at output 2.

Release 1.1 let a normal atomic that held its output's claim beat the escape
offers there at the edge of its grant. That departed from the fixed escape
priority of the requirements (DR-34) and is gone. Release 1.1 also let an
input hold one claim in all, so a normal atomic could not ask while the
input's escape atomic held a claim on a target that freed no escape entry
(DR-30).

An atomic that is granted at the edge at which it would take the claim takes
none, because nothing would be left to release it. The owner field still moves
to its input, and the input's last pick VC is loaded as for any pick. The
last pick VC was first loaded only while the input held a claim (DR-28). A
normal atomic granted as it was picked then left it unchanged, and an input
whose normal atomics all went that way never let its escape atomic ask.

We kept the claim out of the allocation cycle where we could. The masks and
the input stage's choice of VC are a gate or two from the claim registers,
which is why the owner is kept one-hot, and each mask bit meets the request
counter's flag before the destination decode selects it. The output stage
knows nothing of claims. Only the wait count's clear and the claim's take and
release depend on the grant. The release is taken from the output's grant on
the claimed VC before the round robin, since only the owner can win a claimed
output on that VC. The take needs the round robin's winner, so it ends a few
gates later than the queue update.

The wait of an atomic
---------------------

Escape never waits for normal traffic, and a claim does not change that. A
normal atomic, like any normal head, waits at its output for as long as other
inputs keep offering escape there (DR-17, DR-35). An atomic queued behind
ordinary normal requests waits for them first (DR-35). So we bound the wait of
an atomic of input i on VC v for output d only over a window of edges in which
all of these hold:

* the atomic is at the head of queue (i, v),
* no other input offers escape at output d,
* at most C - 2 reservations of (i, v) are outstanding, so the requester's
  earlier results beyond that have been delivered,
* SM d frees each request entry at the edge after the flit reaches its east
  output register, and SM i and the owner of every claim counted in k below
  free each response entry in the same way, which is the timing of the
  testbench's SMs,
* SM i gets ordinary responses on VC v only from SM d and from SMs on which no
  claim is held, and the owner of each claim counted in k gets them on that
  claim's VC only from SMs on which no claim is held.

Let s be the edge at which all of these first hold. The edges from s+1 up to
the grant are counted, and the atomic is granted by its (B + 6k)th counted
edge. B is the pipeline model's bound for one competitor, 16 on normal and 15
on escape (section Model-checking results), counted in the same way. k is the
number of claims on d other than the atomic's own that are held at some edge
from s to its grant, of either VC and input i's own included. An edge does not
count when, because the turn is escape, input i offers its escape VC while its
atomic is normal, or the owner of a normal claim on d counted in k offers its
escape VC while it holds that claim. Where no such edge occurs, every edge
counts and the grant comes by s + B + 6k. Otherwise the LFSR's runs of at most
16 escape turns stretch each counted edge to at most 17 real ones, so the grant
comes by s + 17 (B + 6k), which is s + 272 + 102k on normal. That figure
follows from the counting rule and has not been shown tight by the model or the
bench.

Claims of both VCs count, because d holds one claim in all, and k is at most
18. The atomic's queue asks from edge s+4 at the latest. Up to then d can pass
through three claims, the one held at s and two more, because a claim lasts at
least one edge and d stays free for one edge between owners. From then on
input i asks at every edge, so d picks every other input at most once before
input i. When input i's other VC also waits for d and v was the last pick VC,
the other VC asks in its place (section Claims), d picks input i for that VC
first, and every other input can then come once more before input i's claim
for v. That makes 3 + 7 + 1 + 7.

The 6 edges are the request credit loop at one credit. A grant at edge g loads
the flit into the east output register at g+2, SM d frees the entry at g+3, the
block captures the credit at g+4, and a grant can use it at g+6 (section
Pipelines). Each claim ahead of the atomic ends with its own atomic's grant,
which needs only the request credit that the claim keeps and two response
credits of the owner's input. The ask rule keeps every owner within C - 2
reservations, as the window requires of input i, so the hold's first term
brings the owner's counter to 2 as the owner frees entries, and the claim term
keeps it there. The window and the counting rule cover the rest. The owner
frees its response entries at once, no claimed SM's answer takes the credits
that the claim term keeps, and no edge counts at which a normal claim's owner
offers escape because of the turn. For example, with REQ_CREDIT_NORMAL at 1 and
no escape traffic, seven inputs whose normal atomics for SM 2 all wait are
granted one every 6 edges, so the last is granted 36 edges after the first. The
model has two ports and checks only k = 0 with one competitor.

One claim per output can also make an escape atomic wait behind a normal
claim. Say SM 3 holds the normal claim on SM 2 while SM 4 streams escape
requests to SM 2, and SM 6's escape atomic to SM 2 has waited out. SM 6 cannot
take a claim until SM 3's atomic is granted, which is after SM 4's stream, and
meanwhile it races SM 4 for the request credits of (2, escape). That wait lies
inside the part that the window leaves out. Once SM 4 stops, SM 6's atomic is
the only escape offer at output 2 and is granted at the next request credit of
(2, escape) at which input 6 offers it, and SM 3's normal atomic follows. The
fix of DR-30 kept one claim per output, and this case needs no more, because
its wait ends with the escape stream.

The response class makes the same promise without a claim (DR-29). An atomic
result or an ordinary response on the normal VC waits at its output while
escape responses are offered there.

Results
-------

The target SM returns the result on the request's VC. The response allocator
matches a result to a reservation of its requester, on the same VC first and
otherwise on the other VC, delivers it on the reserved VC without a credit
check and releases the reservation. A result sent on the wrong VC therefore
strands nothing. A result with no reservation on either VC is treated as an
ordinary response and counted as a protocol error when it is granted.

For example, SM 2 sends an atomic to SM 5 on the normal VC while the normal
response counter of port 2 holds 3. The grant leaves it at 2 and sets the
normal reservation of port 2 to 1. SM 5 answers on the normal VC, and the
result is delivered to SM 2 on the normal VC with the reservation released and
the counter unchanged. SM 2 returns that credit when it frees the entry.

Credits
=======

The block returns a west request credit when it reads the flit out of the SRAM,
and a west response credit at the edge at which the flit is granted. Both are single-cycle
pulses, one credit each. East credits come back from the SMs the same way. The
credit counters, one per east port, class and VC, are 8 bits wide and load the
configured initial values straight from the registers while the core is in
reset. The allocators read only
registered flags (at least 1, at least 2), and a grant's take reaches the count
itself one cycle later, so the late grant decision only drives a small select
in front of the flags.

Reservation counts are 8 bits, one per east port and VC, and do not saturate.
Each reservation holds one of the port's response credits, so a count can only
pass 255 if an SM returns credits that it never received.

Response depth and throughput
=============================

The SMs see the response credit loop as four cycles. Each SM registers the
credits it receives and sends its flits from a register, because the port
budgets leave no time to do both in one cycle (a credit leaves with 400 ps of
the period outside the block, and a flit must arrive with 450 ps outside). A
flit in our input register at edge 0 is granted at edge 2, and its credit is
registered at the west output at the same edge. The SM registers the credit at
edge 3, and its next flit into that entry reaches our input register at edge 4.
Our part therefore takes two cycles, and the SM the other two. One response
stream, from one SM on one VC, then carries RSP_DEPTH/4 flit per cycle, at
most one.

The VC buffer pops the granted flit at edge 4, and the new flit is written at
edge 5, so the entry is free in time. A credit that leaves at edge t may
therefore be used by a flit that reaches the input register at edge t + 2 or
later, on both classes, and never at t + 1.

An earlier draft loaded the credit from the grant register, at edge 3. With a
registered SM that made the loop five cycles, so one stream carried 0.8 flit
per cycle at depth 4 and 0.6 at depth 3. A testbench SM that used a credit in
the cycle in which it arrived hid the loss.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - RSP_DEPTH
     - 3
     - 4
     - 5
     - 6
   * - One stream, flit per cycle
     - 0.75
     - 1
     - 1
     - 1

The target is 0.5 flit per port per class per cycle under uniform random
destinations at full load. With one head offered per input and random
destinations, a single-iteration separable allocator is limited by head-of-line
blocking, which for eight ports saturates near 0.62 flit per port per cycle.
The second VC at each input raises that a little. No stream needs more than
that, and even at depth 3 one stream can carry 0.75, so depth does not limit
the uniform case from 3 upward. The east credit loop is about six cycles when
the SMs return a credit within a cycle of a delivery, so the default 8 credits
per east port and VC cover it.

The measurements agree. The reference model gives 617, 616, 619 and 616 flits
per port per 1,000 cycles at RSP_DEPTH 3, 4, 5 and 6 (Protocol models and
reference model, section Reference model), and the testbench's workload run
gives 617 at depth 4.

Configuration
=============

``dsmc_config`` is an AXI4-Lite slave on clk_cfg with one transaction of each
kind in flight. It holds the escape VC size of each port, the four initial
credit values, a counter clear, and read access to the 35 event counters. The
core keeps working copies of the sizes in the slices, and the credit counters
serve as the copies of the initial credits. They load from the registers at
every clk_core edge at which the core's reset register is low and hold
otherwise, so new settings take effect at the next core reset and a
configuration reset alone never disturbs traffic.

The SRAM pointers load their reset values (ESC_SIZE for the normal VC, 0 for
the escape VC) from the registers too, at the same edges as the copies, rather
than from the copies, which would be one edge late. So pointers, partitions
and counters always start from the same values, and a write performed at the
last clk_cfg edge before a core reset ends is in force for all of them
(DR-18). When both resets are asserted together, the copies take the defaults
only if the core reset outlasts the edge at which the registers take theirs.
The edges are given in the interface description, section Resets.

A read samples the addressed register, or the counter index, at its AR
handshake edge. The counters run on clk_core and are read through one
register, which takes the indexed counter one clk_core edge after the
handshake and feeds the clk_cfg read data. The counters are numbered in this
order: ACCEPTED[p][c] at 2p + c (0 to 15), DELIVERED[p][c] at 16 + 2p + c,
CREDIT_WAIT[c] at 32 + c and PROTOCOL_ERRORS at 34. Every event is registered
once before it is counted, so the sources at the ports and the allocators need
no timing toward the counters. CLEAR clears the counters and not those event
registers.

Clocks
======

clk_core runs at 1.0 GHz. clk_cfg runs at 500 MHz and is clk_core divided by
two in the chip, with rising edges aligned. Nothing in the block is
asynchronous. Every transfer between the two clocks is an ordinary single-cycle
path of 1.0 ns with no exception, because the next edge of the other clock can
come one clk_core period after a launch. The two trees are balanced to the same
insertion delay, so those transfers need little hold repair.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are synchronous and active low, each on its
own clock. Each pin is sampled by exactly one register (``dsmc_reset_pipe``),
which may be replicated by region, and that register resets its domain through
a buffered tree timed as an ordinary single-cycle path. A second stage would
lose the first flit after reset, because the SMs share ``rst_core_n`` and send
in the next cycle.

The registers that the outside sees or that accept a transfer use the pin
itself. West input valids and east credit inputs are ANDed with ``rst_core_n``,
and the AXI handshakes count only while ``rst_cfg_n`` is high. West credit
outputs, east valids and the registers behind bvalid and rvalid load with their
pin and their domain's reset register ANDed in. The pin term stops a transfer
at the first edge of a reset. The register term matters after a one-cycle
pulse, because the logic behind these outputs is only cleared at the edge at
which the pin is first sampled high, and a value computed before the reset must
not leave at that edge. The bvalid and rvalid ports are then those registers
ANDed with the ``rst_cfg_n`` pin itself, so they are 0 for as long as the pin
is low, from the cycle in which it falls, because AXI requires a slave to drive
both valids low during reset. That path from the pin to the two ports has no
register and is timed within the reset's input budget and the AXI output budget
(section Timing budgets). The AXI readies are ANDed with the pin alone and take
their idle value while the reset register is low, so the first access after a
configuration reset is taken one cycle after the pin rises.

A synchronous reset acts only on a clock edge, so every clock-gated bank that
has a reset value has the inverted reset register ORed into its gate's enable.

A core reset alone clears all traffic state and event counters and reloads the
working copies of the configuration. It leaves the AXI side and the
configuration registers alone. Nothing accepted before a core reset is
delivered after it, and the SMs, which share the pin, start their credit counts
again from the configured values. A configuration reset alone drops the AXI
readies and valids, returns the configuration registers to their defaults and
leaves traffic running on the working copies. The edges at the pins are given
in the interface description, section Resets.

Scan and modes
==============

Scan is full, in 16 chains, and no chain crosses a clock. Every register bank
of several bits that has a load enable sits behind a ``dsmc_clock_gate`` (ASAP7
ICG) whose test enable is ``scan_en``, so every gate is open during shift.
Registers of one to three bits load every cycle instead. The first synthesis, recorded in the synthesis run
record, has 348 clock gates. The SRAMs are not scanned, and neither is a
register that a metal-only fix puts on a spare flop (section Spare cells).

The RTL carries the scan ports with ``scan_out`` tied to 0. Its assertions
are disabled while ``scan_en`` is high, when the open clock gates load values
that mean nothing, and apply in full while it is low.

After the floorplan, the layout swaps every flop for the LVT scan flop of its
drive strength (``SDFHx1`` to ``SDFHx4``), and setup repair later moves the
flops with setup to spare to RVT (section The kit update). These drive only QN,
so a flop whose Q was used gets an inverter behind it. After the first global
placement the chains are stitched by location, so that placement sees their
wires. Once the clock tree stands they are stitched again in the order of the
tree. Chain 0 takes the clk_cfg flops. The clk_core flops are ordered by
branch, then by clock gate and leaf net, with each leaf's flops together, and
that order is cut into fifteen chains whose lengths differ by at most one
register. Consecutive flops then share their clock path down to the leaf
wherever a chain does not have to leave its leaf, so a shift hop sees almost no
on-chip variation. In the first build with this order, 1,277 of the 14,052 hops
change leaf, 421 change clock gate and 16 change branch, against 9,098, 8,396
and 1,976 with the stitch by location alone. Chain lengths and polarity are
given in the integration notes, section Scan.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Mode
     - Clocks
     - ``scan_en``
     - Timed at
   * - ``func``
     - clk_core 1.0 ns, clk_cfg 2.0 ns
     - 0
     - SS (setup and hold), FF (hold)
   * - ``shift``
     - both 10 ns
     - timed as an input
     - SS (setup and hold), FF (hold)

Capture cycles run with ``scan_en`` at 0 at the shift period, which ``func``
covers. In ``shift``, ``scan_en`` is not held by case analysis. It is timed as
an input that changes from the clock arrival up to 5.5 ns after it, where the
other scan ports keep the tester budget of 2 ns, so its buffer tree to the SE
pins of the scan flops and the test enables of the clock gates is checked for setup at SS and hold at FF, and the
functional paths are timed at the shift period as well. The flow times only
``func``, so the route stage runs one more hold repair with the shift
constraints laid over the functional ones, timing hold from ``scan_en`` alone,
so that no functional path gets delay that its setup in ``func`` would pay for.
The settling time that the tester must allow is given in the integration notes,
section Scan.

Floorplan
=========

Outline
-------

We size the core from the cell and macro areas at the starting utilization of
48 %, counting cells and macros over the core area. The plan used estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - Scan flops, SDFHx1 (1.35 x 0.27 um = 0.365 um2)
     - about 13,000
     - 4,700
   * - Other cells, 0.10 um2 on average
     - about 37,000
     - 3,700
   * - SRAMs, 8.36 x 33.6 um
     - 8
     - 2,250
   * - Total
     -
     - 10,650

That gives 10,650 / 0.48 = 22,200 um2. With the west and east edges 1.5 times
the north and south edges, the width is the square root of 22,200 / 1.5, or
about 122 um, and the plan took 120 um by 180 um.

The floorplan now sizes the core from the netlist it reads, rounded to whole
rows (0.27 um) and sites (0.054 um). For the netlist of the placement run
record, the cells take 8,548 um2 once every flop is counted as its scan flop,
and the SRAMs 2,247 um2. That needs 10,795 / 0.48 = 22,490 um2, which gives a
core of 122.09 by 184.14 um inside a margin of 1.08 um, and a die of 124.25 by
186.30 um (aspect 1.499). Taps and end caps bring the floorplan to 48.6 %, and
repair to 50.2 % after placement. The outline is frozen at RTL freeze, and the
flow's settings hold the core at 122.094 by 184.140 um from then on.

Regions
-------

Regions are given in plan coordinates, on the 120 by 180 um grid with SM 0 at
the south, where SM n's band runs from y = 22.5 n to 22.5 (n + 1) um. The
floorplan stretches plan x to the die by 124.25 / 120 and cuts the die height
into eight equal bands of 23.29 um.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 15 15

   * - Region
     - x (um)
     - Contents
     - Density, plan
     - Density, run G
   * - West strip
     - 0 to 70
     - SRAMs and the eight port slices, each in its band, with the head and
       response VC buffers on the strip's east side. The west half of each
       request multiplexer box (x = 60 to 70 um).
     - about 50 % beside the SRAMs
     - 55 %
   * - Spine
     - 70 to 100
     - The east half of each request multiplexer box and each response box
       (x = 80 to 100 um). Allocators, credit counters and tracker at
       mid-height, and the configuration block and common counters.
     - about 30 %
     - 37 %
   * - East strip
     - 100 to 120
     - Each output's output registers and east credit registers, in its band
     - about 30 %
     - 42 %

The west strip holds most of the flops, so it takes more than half the width.
The plan gave it about 4,540 um2 of slice cells in the 9,274 um2 left by the
SRAMs and their halos (8 x 11.36 x 36.6 um = 3,326 um2), or 49 %. The
request boxes were added later and put part of the crossbar there as well.
In run G the strip has 9,782 um2 free for cells and holds 5,407 um2 of them,
which is 55 %. Event counters that belong to one port sit with that port. The
densities of run G are from the placement run record, with the cells of each
region over the area that is free for cells.

The plan reserved 1,500 um2 at the south end of the spine for the configuration
block and the common counters (DR-6). Each band's two boxes now cover the whole
width of the spine over the middle half of the band, so at the south end only
30 by 5.6 um (169 um2) is left below the boxes of band 0 and 30 by 11.25 um
(338 um2) between those of bands 0 and 1. The configuration block needs far
less than the plan assumed. Its registers and clock gates take 72 um2 in run G,
and a synthesis of the block alone puts the rest of its logic at about 24 um2,
so it needs about 100 um2 of cells. The common counters are three 32-bit
counters and the read register.

The port slices, the centre units and the configuration block have no
placement region. In run G the slices spread beyond their bands (port 4's
registers from 95 to 137 um against its band of 93 to 116 um, die
coordinates), and the configuration block's registers spread from y = 1.4 to
88.6 um (die) over the spine and the east half of the west strip. The
placement run record finds that neither costs timing or tracks there.

SRAMs
-----

Eight SRAMs are 269 um tall in all and do not fit one column, so they stand in
two columns of four. Even ports stand in the west column at plan x = 8 um and
odd ports in the east column at plan x = 30 um. Each is placed in orientation
MY, so its 210 signal pins, on M4 at a 0.144 um pitch along one long edge
(30.2 um of its 33.6 um), face east toward the spine. Each has a 1.5 um halo,
and none is within 5 um of the west edge, so the west pin tracks stay open.
Each SRAM is centred on its band where the core allows. Neighbours in a column
are pushed apart to keep both halos, and the column is then pulled back inside
the core.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Port
     - x (um, die)
     - y (um, die)
     - Note
   * - 0
     - 8.28
     - 2.74 to 36.34
     - held above the south edge
   * - 1
     - 31.06
     - 18.38 to 51.98
     -
   * - 2
     - 8.28
     - 41.62 to 75.22
     -
   * - 3
     - 31.06
     - 64.80 to 98.40
     -
   * - 4
     - 8.28
     - 88.03 to 121.63
     -
   * - 5
     - 31.06
     - 111.26 to 144.86
     -
   * - 6
     - 8.28
     - 134.50 to 168.10
     -
   * - 7
     - 31.06
     - 150.14 to 183.74
     - held below the north edge

These are the places that the floorplan gives the current netlist. Neighbours
in a column are at least 5.28 um apart, more than two halos.

Crossbar wiring
---------------

Every input's request and response flits must reach every output, so 1,024 bits
(8 inputs x 2 classes x 64) cross every horizontal cut of the block. Each
input's flits leave its slice and run north and south on M5 and M7 over x = 40
to 100 um. That span has 60 / 0.048 = 1,250 M5 tracks and 60 / 0.064 = 937 M7
tracks, about 2,200 in all before the power straps, so the buses use about
half. Long horizontal nets are kept on M6 and vertical ones
on M7 where the tracks allow, because the kit update leaves those layers
unchanged.

A band cannot take all 1,024 bits east. M4 and M6 offer only 22.5 / 0.048 +
22.5 / 0.064 = 819 tracks across a band, fewer under the grid straps. The
floorplan therefore holds each output's multiplexer gates of one class (the
cells in the fan-in of that output's registers of that class and of no other)
and its select registers to a box over the vertical buses, and only the
selected 64 bits per class cross into the east strip (DR-14). The request
boxes span x = 60 to 80 um and the response boxes 80 to 100 um, each over the
middle half of its output's band. The east output and credit registers are
held to the middle 60 % of their band, from x = 104 um. The placer keeps every
other cell out of a region, so the boxes take only part of each band and leave
the rest of the spine to the centre units.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Guidance
     - Run
     - Outcome
   * - None
     - A
     - East output registers drawn toward the middle of the east edge, away
       from their pins
   * - East registers in their bands, multiplexers following them
     - C
     - Horizontal layers overflowed over a quarter of the die
   * - Multiplexers in whole spine bands
     - D
     - Every other cell squeezed into the west strip at 83 %
   * - Boxes as above
     - G
     - An overflow of 0 on M2 to M7

The router's figures for each run are in the placement run record. Overflow is
the global router's count of tracks over the derated capacity, by layer and
region, in the global-route overflow map at each placement. The route record
counts gcells over the real tracks instead, which is a different figure
(DR-36).

Pins
----

West and east pins are on M4 and M6, each SM's in its band, in SM order from
the south. South pins are on M5 and M7. The floorplan places every pin at a
fixed place, worked out from its band or span, its slot in a fixed sequence
and the pitch, so the order does not depend on the netlist. The sequences are
given in the integration notes, section Pins. The counts are 1,088 pins on the
west edge, 1,088 on the east edge and 143 on the south edge.

A band is 186.30 / 8 = 23.29 um tall and must hold 136 pins on each side edge,
which allows at most 0.171 um per pin. The smallest distance that is a whole
number of tracks on both M4 (0.048 um) and M6 (0.064 um) is 0.192 um, so
neighbouring pins alternate between the two layers at half that, 0.096 um, and
the pins of one layer keep 0.192 um between centres, at least five times their
layer's minimum spacing between edges. A band's sequence then spans 135 x 0.096
= 12.96 um, centred, which leaves 5.2 um to each end of the band and clears
the 1 um keep-out at the die's corners. M5 and M7 have the same track pitches,
so the south edge takes the same pitch.

Spare cells
===========

The base layers carry spare cells, so that a late logic fix can be made by
changing the metal layers alone. The spares stand in 40 clusters on a grid of
4 columns and 10 rows over the core. Each cluster holds the same small mix of
cells, with its own tie-high and tie-low cells, and sits on two rows near its
grid point.

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 18

   * - Function
     - Cell
     - Count
     - Inputs tied
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - low
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 4
     - low
   * - ``nand2``
     - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - high
   * - ``nor2``
     - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - low
   * - ``aoi22``
     - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - low
   * - ``oai22``
     - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - high
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - ``delay``
     - ``HB1xp67_ASAP7_75t_R``
     - 1
     - low
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - none
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - none

The flop is the design's own scan flop, and the delay cell is the one that hold
repair uses, so an ECO can add a register or mend a hold path from the spares.
All are RVT. None of them is banned by the kit update (section The kit update).

A spare is named ``spare_<column>_<row>_<function>_<n>``, with columns counted
from the west and rows from the south, both from 0. For example
``spare_2_5_nand2_1`` is the second NAND2 of the cluster in the third column
and sixth row. The tie nets of that cluster are ``spare_2_5_high`` and
``spare_2_5_low``.

Grid and reach
--------------

Every point of the standard-cell area (the core rows less the SRAMs and their
halos) must lie within 20 um of the centre of a spare cell. A grid of 4 by 10
on the 122.1 x 184.1 um core has a pitch of 30.5 um across and 18.4 um up,
so a point of the open core is at most half a diagonal (17.8 um) from a grid
point. Each cluster is placed at the free place nearest its grid point, clear
of the SRAM halos, the taps, the placement regions and the blockages of the
port lanes. In each of its two rows the narrow cells stand at the ends, so the
cluster's outer cell centres lie within 0.1 um of its edges.

The displaced clusters set the reach. Beside the west SRAM column a cluster
must stand east of the halo, at x = 18.25 um, and the port registers' regions
fill the strip west of the SRAMs. The farthest point is therefore the core's
south-west corner, at 19.5 um from the nearest spare. The floorplan check
samples the standard-cell area on a 0.5 um grid and fails at more than 20 um.
A fifth column leaves this corner as it is, and only more rows bring it
closer (19.1 um with 11 rows).

The reach is a straight line to the nearest spare of any kind, tie cells
included, and a wire runs along rows and columns. From the south-west corner
the nearest spare is 26.4 um away that way, and the nearest flop, NAND2 or
delay cell 27.9 to 29.1 um. Only the clusters 0_7 and 0_8 lie within 30 um, so
a fix there draws on four NAND2, two XOR2, two AOI22 and two delay cells. A
NAND2xp5 driving 27 um takes about 170 ps at SS, so every spare stage of a fix
at that corner costs about that much. The floorplan check does not measure the
reach by function.

The 40 clusters hold 680 cells and 66.5 um2. After placement that is 1.2% of
the placed cells and 0.7% of their area, taps and fill aside, against limits
of 2% and 3%.

Ties and outputs
----------------

Every input of a spare is on a tie net of its own cluster, and no output is
connected. The NAND2 and OAI22 inputs go to the tie-high net and every other
input to the tie-low net, so that both tie cells are in use. The flops' D, SI,
SE and CLK pins are tied low, so a free spare flop is on no clock and no scan
chain.

A metal fix that uses a spare flop connects its CLK to a leaf of the clock
tree and its D and QN to the patch (section Metal-only ECO), and leaves SE and
SI on the tie-low net. The flop is then a functional register on no scan
chain, and scan no longer covers every register of the block. The stage lists
such registers in ``reports/new_registers.txt`` (integration notes, section
Metal fixes after tape-out).

The floorplan check exempts only free spares from its scan rules. A spare is
free when every input is on its cluster's tie net and no output is wired. A
spare flop in use is held to the rules of any scan flop (SE on ``scan_en``,
a place on a chain) and fails them, unless the check is given the fix's list
with ``--non-scan``. With the list, the spares in use are also let off the tie
and open-output rules, every other spare is still held to them, and a listed
name that is not a used spare flop of the layout fails. On the released
layout the check runs without a list, so any spare that is wired fails.
In the trial on the release build's layout, installed kit, the check failed on
the fix's layout with an empty list (``spare_2_2_sdfh_1`` with SE not on
``scan_en`` and on no chain) and passed with the stage's list, naming one used
spare flop and 51 spares in use.

Placement, repair and the clock tree
------------------------------------

The clusters are added after the first global placement and the first scan
stitch, legal on rows and sites, and set FIRM. The incremental global
placement, the detailed placer, the tree builder and repair then leave them
where they are. The gates, the tie cells and the tie nets are dont_touch, so
repair neither sizes nor buffers them. The flops are left without dont_touch,
because the tree builder stops on a dont_touch flop. Their clock pins are tied,
so no path starts or ends at them, and repair has nothing to change there.
The timer lists their 80 clock pins as unclocked register pins, and the flow's
check of the constraints accepts these pins and fails on any other.

The restitch along the clock tree (section Scan and modes) skips every flop
named ``spare_*``, so the chain listing and the scan simulation see only the
design's own flops.

Power grid
==========

VDD and VSS run on every layer in the table, with M8 and M9 as the block's own
supply mesh. Signals stay on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 14 38 16 20

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch per net (um)
   * - M1, M2
     - horizontal
     - Rails on every row edge
     - 0.018
     - 0.54
   * - M5
     - vertical
     - Straps over the cells, joined to the rails
     - 0.12
     - 5.4
   * - M5
     - vertical
     - Straps over each SRAM, joined to its M4 supply rails and to M6
     - 0.12
     - 2.16
   * - M6
     - horizontal
     - Straps
     - 0.288
     - 5.4
   * - M7
     - vertical
     - Straps
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - Mesh
     - 1.6
     - 10.8
   * - M9
     - vertical
     - Mesh, fed at the parent's bumps
     - 1.6
     - 10.8

The SRAMs' supply pins are M4 rails across the whole macro, so the closer M5
straps over each SRAM pick them up and hand them to M6. The SRAM grid keeps a
halo of 0.5 um, narrower than the rows' 1.5 um, because an equal halo left rows
beside an SRAM whose rails had no via up. The default via arrays on V6 (M6 to
M7) and V8 (M8 to M9) break the DRC deck's cut spacing, so the grid sets those
cut pitches itself, 0.078 um on V6 and 0.114 um on V8.

The block is fed on M9 at the parent's power bumps and not over every strap. A
VDD and a VSS bump stand at each point of a lattice at x = 20, 60 and 100 um
and y = 22.5, 67.5, 112.5 and 157.5 um (die coordinates), with the VDD pad 9 um
below the point and the VSS pad 9 um above it. Each pad is 16 um square. It
lands on every M9 strap of its net whose centre lies within 8 um of the pad's
centre in x, and feeds each such strap at the pad's centre and 6 um either
side. The sign-off configuration lists the same points.

IR drop
-------

Static IR drop is judged by sign-off at the SS corner, from those feed points,
at 3 % of 0.63 V, which is 18.9 mV per rail. Each SRAM is taken as 2 mW, or 2 /
0.63 = 3.2 mA, so the eight draw 25.4 mA. These SRAM figures are estimates,
since the SRAM has a typical-only model. The cells' current comes from the
workload run's activity on the netlist, at the first synthesis and again on the
routed database.

Clock tree
==========

clk_core enters at the south end of the spine and runs a trunk north along the
spine, with a branch in each band to the west and to the east. Trunk and
branches use double width and spacing on M5 to M7, and the router picks their
layers within that range, so they are not held to M7 and M6 as first planned.
The tree builder makes the leaves below the branches, and the SRAM clock pins
hang on the register tree. We aim for about 300 ps of insertion and keep every
port register within 30 ps of the mean arrival at port registers, at every
corner. The 26 trunk and branch buffers are SLVT, since every register's clock
passes through them, and the rest of the tree is LVT. The tree below a clock
gate is built with clusters of up to 64 registers. In the release build of 1.3
the median gate clocks 32 registers and the largest 65, and 167 of the 349
gates have at most one buffer below them. Branches that come
out early are padded up to the latest one with BUFx4f. The release build of
1.3 gives 309.1 ps of insertion at the port registers at SS and 199.4 ps at FF
in the flow's clock report, which reads late arrivals with the 5 % derate, with
every port register within 15 ps of the mean. Sign-off reads the mean arrival
of clk_core at SS as 284.7 ps, against 303.4 ps for release 1.2. Its trunk reaches the
branch buffers about 18 ps sooner than release 1.2's, but the latest branch sets
the insertion of every other, and placement moves it by several ps from one
build to the next (306.7 ps at SS in the first routed build of 1.3). clk_cfg feeds only the south end
of the spine. Its few registers get a tree padded to the same insertion as
clk_core.

Each SRAM has a clock buffer of its own, fed from the branch that clocks most
of the registers that drive its inputs. It is aimed 60 ps at SS before the mean
arrival at those registers. The flow measures the buffer's own delay once and
takes, among the branch's nets above any clock gate, the one nearest to the
SRAM whose arrival with that delay lies within 5 ps of the aim, or the nearest
in arrival where none does. A feed low in the tree loads the branch less than
one at its top. The aim is not reached, since even the branch's top net comes
too late: in the release build the routed SRAM clocks come 22.9 to 49.7 ps
before the mean at SS and 17.3 to 32.4 ps before it at FF. That is enough for
the 50 ps hold of the SRAM inputs at FF, with the registers' own clock to
output. In the release build 32 delay cells serve the 640 driven SRAM input
bits (the 512 write mask bits are tied), and the worst input keeps 17.7 ps of
hold at FF, against 1,719 hold buffers on the SRAM inputs of release 1.2. The
early clock is paid from the setup of the SRAM inputs at SS, and the worst
(``g_port[0]`` ``raddr_in[3]``) keeps 82.2 ps, against 115.4 ps for the worst
SRAM input of release 1.2.

Timing budgets
==============

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels and only a register's distance from that mean counts
against it. Clock, reset and scan ports have no port register, and the reset
sampling registers are placed toward their fan-out. Every port register lies
within 30 um of its pin, counted along x
plus y from the centre of the cell. A port register is a register or clock gate
that its pin reaches through buffers and inverters alone, or through one more
gate whose other inputs come from a reset port, as the valid and credit input
registers are cleared with ``rst_core_n``. The floorplan holds the port
registers of each SM band in a box beside that band's pins, and the AXI
registers in two boxes beside the south pins. An input reaches its register
through the port buffer and the delay cells that hold repair adds, and an
output register drives its pin through an inverter and the port buffer. A
register behind any other logic, such as the AXI address decode, is not a port
register, and its budget alone holds its path. The budgets are checked twice:
``make checks`` times every port group at SS on the placed database and fails
on a miss, and sign-off times them on the routed build. On the placement of
release 1.3 the closest group is ``rst_core_n`` at +84.1 ps, and every data
port group keeps more than 340 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 15 33 30

   * - Path
     - Outside (ps)
     - Inside at SS (ps)
     - Covers
   * - West data in
     - 450
     - 1,000 - 450 - 30 - 30 = 490
     - Buffer, wire, setup
   * - West credit out
     - 400
     - 1,000 - 400 - 30 - 30 = 540
     - Clock to Q, buffer, wire
   * - East data out
     - 450
     - 1,000 - 450 - 30 - 30 = 490
     - Clock to Q, buffer, wire
   * - East credit in
     - 500
     - 1,000 - 500 - 30 - 30 = 440
     - Buffer, wire, setup
   * - AXI4-Lite, each way
     - 800
     - 2,000 - 800 - 30 - 30 = 1,140
     - Buffer, wire, setup or clock to Q
   * - ``rst_core_n``
     - 500
     - 1,000 - 500 - 30 - 30 = 440
     - Buffered fan-out to the sampling register and the port registers
   * - ``rst_cfg_n``
     - 1,000
     - 2,000 - 1,000 - 30 - 30 = 940
     - Buffered fan-out to the sampling register and the AXI registers
   * - ``rst_cfg_n`` to ``cfg_bvalid``, ``cfg_rvalid``
     - 1,000 in, 800 out
     - 2,000 - 1,000 - 800 - 30 = 170
     - Buffer, AND gate, buffer, wire

In each row the first 30 ps is the setup uncertainty and the second is the
furthest a port register may sit from the mean arrival. The path from
``rst_cfg_n`` to the two valids passes no register, so it has only the first.
The remainder carries 5 % OCV. The minimum outside delay is 0, so hold at FF
needs the pin buffer's delay to cover the register's lateness plus 8 ps and its
hold time. The input is launched at the reference register's early arrival and
the port register checks it at its own late arrival, so 5 % OCV on both sides
of the tree (about 20 ps at FF) comes on top. These inputs take most of the
hold repair.

Hold repair
-----------

Hold repair runs after the tree and again on the global routes, which is the
last repair. It keeps a margin on top of the 8 ps of hold uncertainty, and each
margin covers what the later stages take from the ends that sit near it. We
measured those losses on the routed build of release 1.2, per endpoint at FF,
over the ends that sat within 15 ps of hold slack before each change.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change between stages
     - Ends within 15 ps
     - Largest loss (ps)
   * - Tree, after its repair, to global route, after its repair
     - 4,101
     - 2.7
   * - Global route to sign-off's extraction of the routed layout
     - 2,697
     - 4.1
   * - Installed kit to the kit update's Liberty and wires
     - 3,281
     - 2.2

Each loss was read one corner a session, with the FF Liberty alone, as
sign-off reads it (the global route stage aside, which is read inside the
flow). The run record of the hold margins names the runs and the counts, and
repeats the measurement on the first routed build of 1.3 and on the release
build of 1.4, where ``make hold-margins`` reads every point from a database,
the global routes' included, and the largest loss is 1.4 ps. The last repair
keeps 4.1 + 2.2 = 6.3 ps, rounded up to 7 ps, so that the routed build meets hold on both kits
without help from the ECO. The flow's own reports load both corners in one
session and read the west input gate enables about 4 ps lower than a session
of one corner, so the flow repairs those ends a little further than sign-off
needs. The repair
after the tree adds the 2.7 ps that global routing took and keeps 10 ps. Ends
further from the margin lost more (up to 10 ps from global route to sign-off
for ends within 25 ps), but they start that much higher. Hold repair may use
the kit's delay cells HB1xp67 to HB4xp67, which give two to three times the
delay of a BUFx2 at FF for about the same area. No other step may use them. A
delay cell costs about 2.2 times its FF delay in setup at SS, so repair adds
one only where setup keeps its own margin.

Repair puts delay cells in front of the register that misses, so for a valid
or credit input they land between the reset gate and the register, where they
delay ``rst_core_n`` as well. The reset's own fan-out is long enough for hold
(the reset path to ``g_port[7].u_port.req_valid_q`` kept 72 ps of hold at FF
without them in release 1.3), so after the last repair the route stage moves
each such chain to the gate's data input. The data path then sees the same
delay as before, and the reset path loses it. Where a reset path would then
miss the hold margin, repair runs once more, over the whole design: in the
release build of 1.4 it moved 80 delay cells of 48 registers, the worst moved
register kept -3.0 ps on the global routes, and the second pass added 38
delay cells, most of them at flit data registers that the first pass had left
just above the margin and two of them between a reset gate and its register
again. In release 1.3 the worst
``rst_core_n`` end kept 77.8 ps at SS, and three delay cells behind the gate
took 146 ps of it at one end.

The crossbar cycle, from the head buffer to the east output register, crosses
up to 260 um of wire and an 8:1 multiplexer. It is closed with margin for the
kit update's 10 % more capacitance on M1 to M5, and from the first routed build
it is also timed with the updated extraction rules.

The SRAM read is 218 ps from clock to output in the typical model. The SRAM
has a typical view only, so the flow and sign-off read the same Liberty at SS
and at FF, and both modes' constraints give it twice the cells' on-chip
variation derate. Its delays are scaled by 0.90 early and 1.10 late (240 ps for
the read), and its setup and hold checks by 1.10, so both the 50 ps setup and
the 50 ps hold of its inputs become 55 ps at every corner. The timer scales a
hold check by the early factor, which is why that factor is 1.10 too. The
derate covers variation around the typical SRAM, with twice the cells' room
because its view was made at one corner. It does not stand in for the SS or FF
corner itself: the cells' own delays move far more between the corners (the
clock insertion at the port registers is 309.1 ps at SS and 199.4 ps at FF in
the release build of 1.3), and the SRAM's figures can be expected to move by a
similar share once it has views for those corners. The SRAM's early clock
(section Clock tree) and hold repair cover the larger hold at FF. All SRAM
timing figures are estimates.

Size
====

The plan estimated the cells by unit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit, at RSP_DEPTH 4
     - Cells
   * - 8 port slices
     - 21,000
   * - 2 crossbars
     - 5,600
   * - 8 east ports
     - 1,200
   * - 2 allocators
     - 4,000
   * - Credit counters, tracker
     - 2,000
   * - Configuration, counters
     - 5,500
   * - Clock gates, resets, synthesis buffers
     - 5,000
   * - Total
     - 44,000

The first synthesis, recorded in the synthesis run record, replaces the
estimate. It maps each depth with the same script and constraints, and counts
logic cells as sign-off does (buffers and ties aside).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - RSP_DEPTH
     - Estimate
     - Logic cells
     - Flip-flops
     - Area (um2)
   * - 3
     - 42,000
     - 47,511
     - 12,734
     - 9,179
   * - 4
     - 44,000
     - 51,514
     - 13,854
     - 9,739
   * - 5
     - 46,000
     - 54,808
     - 14,958
     - 10,241
   * - 6
     - 48,000
     - 58,226
     - 16,062
     - 10,762

A step of depth costs about 3,600 cells, not the 2,000 of the estimate,
because each added response entry is 64 flip-flops in every one of the 16
response VCs, with its own clock gate. We keep RSP_DEPTH at 4, the default of
``dsmc``. It is nearest 50,000 cells (1,514 over, against 2,489 under at depth
3), and the throughput holds there (section Response depth and throughput).

The kit update
==============

The kit update, issued for yield after sign-off, bans every SLVT sequential
cell and every AOI or OAI cell of five or more inputs in any Vt, and raises
wire capacitance per unit length by 10 % on M1 to M5. In ASAP7 the banned
complex gates are AOI221, AOI222, AOI311, AOI32, AOI321, AOI322, AOI33, AOI331,
AOI332, AOI333, the OAI cells of the same names, and A2O1A1O1I. We close on the
updated kit by ECO on the signed-off database, with macros and pins unmoved and
at most 5 % of placed instances changed.

We build the routed block with the kit as issued and leave the update's work
to the ECO. The rules that keep cells out of synthesis and repair are the
design's own, each with its reason; the update adds only its ban.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Rule
     - Whose
     - Reason
   * - No fractional drives (``xp``, ``x1p``), but the delay cells HB1xp67 to
       HB4xp67 in hold repair
     - ours
     - They crowd pin access in a wire-bound design. A delay cell replaces two
       or three buffers of a hold chain.
   * - No flop without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1), scan flops
       only by the scan swap
     - ours
     - Every register becomes a scan flop after the floorplan.
   * - Sequential cells in LVT or RVT, never SLVT
     - ours
     - Clock-to-output at 1 GHz. At SS, with a 20 ps clock slew and a 2.9 fF
       load, SDFHx1 switches in about 73 ps in LVT against 97 ps in RVT. The
       scan swap writes LVT, and setup repair moves the flops with setup to
       spare to RVT, which leaks less and holds longer (13,575 of the 14,068
       in the release build of 1.3, 13,643 in release 1.2). SLVT (58 ps) would leak more
       and leave less hold margin. The update's ban of SLVT sequential cells
       falls inside this rule, so it reaches nothing.
   * - Clock gates only where the RTL instantiates them
     - ours
     - The RTL's gates carry the design's enables and test enable.
   * - SLVT share at most 32 % of the standard cells
     - ours
     - Leakage at SS.
   * - No AOI or OAI cell of five or more inputs, in any Vt
     - the update
     - Yield. Offered to synthesis and repair as the kit was issued, counted
       at every stage, and replaced by the ECO.

With the fractional drives barred, the update's AOI and OAI rule reaches one
cell, AOI221x1, in each Vt. Of the 130 cell names that the update bans in the
installed Liberty (42 SLVT sequential, 48 AOI with A2O1A1O1I, 40 OAI), every
other AOI or OAI has only fractional drives (``kit/update.py`` lists them from
the Liberty into the kit update's ``banned_cells.txt``).

The ECO's budget
----------------

The frozen check counts cells_added + cells_removed + cells_resized +
cells_moved, and at most 5 % of the placed instances may change. Two ways to
replace an AOI221x1 keep the logic and cost the same:

* AOI221x1 becomes AO221x1 in place with an INVx1 behind it: one resized and
  one added, 2 in all. AO221x1 (10 sites) and INVx1 (3 sites) fit in
  AOI221x1's 14 sites, so no cell moves.
* AOI221x1 and the inverter that it alone drives become one AO221x1: one
  resized and one removed, 2 in all, where that inverter exists.

The routed build of release 1.2 holds 72,407 placed instances without fill
and taps, so 5 % is 3,620 changes. Keeping half of that for timing repair on
the updated kit, synthesis and repair may leave at most 905 banned instances
(2 x 905 = 1,810). Above that count a synthesis rule would bar AOI221x1 in
the Vt that holds most of them, with this arithmetic as its reason. Synthesis
with the cell offered chooses one in the current netlist (53,654 cells),
repair cannot turn another cell into it, and the ECO makes it an AO221x1 in
place with an INVx1 behind it, 2 changes of the routed build's 65,573 placed
instances without fill and taps, so no rule is needed.

Closing for the update
----------------------

* Synthesis aims at a late derate of 15 % and is reported at sign-off's 5 %,
  which keeps margin for the heavier wires. In the synthesis run record that
  margin cost 0.5 % of area.
* Repair after the clock tree and on global routes aims at 20 ps of setup
  slack. The update's heavier wires took 10.6 ps from the worst path of
  release 1.0 in sign-off, and 6 ps in our timing from a rebuild repaired to
  0, which closed at +10.9 ps (routing run record, R8 and R9).
* Long nets use M6 and M7, and the crossbar paths that must use M5 keep enough
  slack for the added capacitance. From the first routed build, long paths are
  also timed with the updated extraction rules.
* The updated Liberty and extraction rules are made by script from the
  installed kit. The ECO is a script on the signed-off database, with its own
  sign-off configuration holding the same limits and a frozen table for
  ports, logic, clock trees, placement, pins, pin order and outline.

Metal-only ECO
==============

From release 1.4 the base layers carry clusters of spare cells, so a logic fix
after tape-out can be made in the metal alone. The ECO connects spare cells
into the design and routes the nets that change on M1 to M7. Every cell, fill
cell and tap stays where it was, and every other wire stays as it was, so only
the masks of M1 to M7 and of the vias between them are made again. M8 and M9,
which carry power, and the vias V7 and V8 that land on them are never touched.

A spare cluster contains two SDFHx1 flops, four INVx1, two NAND2xp5, two
NOR2xp33, one AOI22xp5, one OAI22xp5, one XOR2xp5, one BUFx2, one HB1xp67 and
its own TIEHIx1 and TIELOx1, all in RVT. Every input is tied to the cluster's
tie nets (``spare_<col>_<row>_high`` and ``_low``), the outputs are open and the
flop clocks are tied low. The stage takes a spare as free while none of its
outputs is wired, and the floorplan check also wants every input on its tie
net (section Spare cells).

The patch
---------

A fix starts from the corrected RTL. It is synthesized into a small patch
netlist of spare kinds, which is written as a patch description in JSON:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Contents
   * - ``routed_netlist_sha256``
     - The SHA-256 of the routed netlist (``final.v``) of the start build,
       whose instance names the patch uses.
   * - ``gates``
     - One entry a patch gate: its name, its master and a map from its pins to
       patch nets, for example ``{"A": "n1", "B": "n2", "Y": "n3"}``. A gate can
       name its spare under ``spare``, and a delay cell can list other masters
       under ``alternatives``.
   * - ``flops``
     - One entry a new register: its name, ``SDFHx1_ASAP7_75t_R``, its ``D``
       and ``QN`` nets, and under ``clock_like`` an existing register whose
       clock source, clock gate and phase it must share.
   * - ``inputs``
     - For each patch net that an existing net drives, the pin that drives it
       (``INSTANCE/PIN`` or a port).
   * - ``taps``
     - Optional patch nets under ``inputs`` whose pin is the root of a buffer
       tree, such as a reset synchronizer's output. The stage may take each
       from any net of that tree at the root's polarity (see below).
   * - ``outputs``
     - For each patch net that feeds the existing logic, the pins that are
       moved onto it.
   * - ``reroute``
     - Optional names of existing nets whose wires may be removed and routed
       again (see below).

Every patch net must have exactly one driver, either a pin under ``inputs`` or
one patch cell's output. The patch is checked for this before the layout is
read, and it is checked against the start. Buffer and gate names differ from
one build to the next, so a patch whose pins were named on another build would
tap the wrong nets. The stage therefore stops unless the start's ``final.v``
has the SHA-256 that the patch records, and a patch is made again from the
netlist of the build that it goes on.

The trial gives the patch's connections to the released logic as cut points,
from which the description is written. Besides ``pin:INSTANCE/PIN`` for a
plain pin, an input can be given as ``tree:INSTANCE/PIN``, the root of a
buffered signal such as a reset or an enable, which also puts it under
``taps``. The trial's two resets are given as ``tree:`` at the QN pins of
their synchronizers (``u_core_reset`` and ``u_cfg_reset``). The proof of the
patch against the corrected RTL uses the root, which carries the same value as
every net of its tree at the root's polarity.

How the stage works
-------------------

The start is the build whose masks were made, and the kit is the one that
they were made with. That is the routed build on the installed kit, or the ECO
build on the kit update (section The kit update). The stage first extracts
the start again with that kit's rules and times it with that kit's Liberty at
SS, TT and FF, so that the start and the fix are compared with the same rules,
whichever parasitics the start was released with.

The patch is mapped onto free spares as a group. Each patch cell first gets a
target point, the weighted mean of the released pins on its nets and of the
target points of the patch cells that share them, found by repeated averaging.
A net weighs more the deeper the path of the patch that it lies on, up to four
times, so that the longest chains of gates get the shortest wires. A net that
an existing net drives weighs three times more again, because wire added to it
also slows the released paths through it. A tapped input does not pull, since
its tree reaches the readers anyway. Each cell then takes the free spare of
its master nearest its target, nearest pairs first, and cells are moved to
other free spares or swapped with like cells for as long as the weighted
half-perimeter wire of the patch nets falls. A cell that names its spare keeps
it.

A tapped input is taken from the net of its root's tree that lies nearest the
spares that read it. The stage follows the root through buffers and inverters
(BUF, INV, CKINV and HB cells), keeps the nets behind an even count of
inverters, and takes the net whose pins are nearest the readers in sum, at its
pin nearest them. The root itself can be the nearest. A reset taken at the
root loads the synchronizer's output, where every reset path of its domain
starts. In the trial on the release build's layout, installed kit, the core
reset taken at the root raised that net's wire from 0.28 to 2.69 fF and cost
the worst path through it 9.6 ps. Tapped from ``_015212_``, a net of its tree
4.3 um from the reader against 34.7 um at the root, it left the root at
0.28 fF.

A new net that runs more than 20 um from a spare driver to its farthest reader
gets a free spare BUFx2 near that driver, because the xp33 and xp5 spare gates
give slow edges into that much wire. A net that a released pin drives gets one
only beyond 40 um, since the flow sized that driver. Nets with spare drivers
are served first, longest first, and a buffer is used only where it stands at
most 0.55 of the run from the driver, so that it still splits the wire. A net
that finds none is named in the patch session's log as running unbuffered.

A new register keeps SE and SI on the tie-low net, and its CLK goes to a leaf
of its ``clock_like`` register's clock. A leaf is a net whose every load is the
clock pin of one of the design's scan flops, so a net that also drives a
buffer, a clock gate or an SRAM never counts. The leaf must come from the same
clock source (the clock port, or the clock gate above its buffers) through the
same parity of inverters as the model's. The model's own leaf is kept unless
the driver of another such leaf is more than 10 um nearer the spare, because
another leaf of the same clock can arrive a few ps apart from the model's,
which a few um less wire do not repay. In the trial on the release build's
layout, installed kit, the new register went to ``spare_2_2_sdfh_1`` on
``clknet_leaf_34_clk_core_west_2_net``, whose driver is 7.6 um from the spare,
with 2 sinks before and 3 after. A net that also clocks clock gates sits
higher in the tree. Under a rule that took any net with a clock pin, the
trial's flop pinned to ``spare_2_2_sdfh_0`` went to a net of two clock gates
and a buffer, and its clock came 67.9 ps early at SS.

The spare's inputs are then taken off the tie nets onto the patch nets, its
outputs are wired to new nets (``eco_<net>``), and the released pins under
``outputs`` are moved. A net changes when its pins change. That covers the new
nets, the released nets that gain a pin (an input net, a tapped net of a tree,
the clock leaf net), the nets that lose one, and the tie nets of every cluster
that lent a spare. The wires of these nets are removed.

The router loads every existing wire and moves neighbours to make way for new
ones, whatever their wire type. To avoid that, the changed nets are routed in a
scratch session read from the patched DEF, in which every other net is turned
into a special net whose shapes are fixed obstacles. Only the changed nets'
wiring is then copied back into the patched DEF. On release 1.3 with a few
stand-in spare clusters, a plain incremental route of 12 new tie nets moved the
wires of 9 other nets, a clock leaf net among them. The scratch routing of the
same kind of change moved none.

The spliced layout is read back and checked as a whole for opens and routing
rule violations, extracted with the chosen kit's rules, and timed with its
Liberty at SS, TT and FF, one corner a session, in the functional and the
shift mode. Every endpoint's setup slack at SS and hold slack at FF is then
compared with the start's. The endpoints of the start that lost slack are
listed, and the stage fails if one of them goes below zero. The floorplan and
scan check runs on the fix's layout with the stage's list of new registers as
its non-scan registers (section Spare cells). The GDS is merged as for the
main build, and the LEF and the SS and FF Liberty views are written from the
final database with the chosen kit's Liberty.

The procedure, with what to check and what to do when a net does not route or
timing misses, is in the integration notes, section Metal fixes after tape-out.

Model-checking results
======================

The credit, VC and reservation protocol and the allocator pipeline were
model-checked in Murphi (``make model``) before the allocator RTL was written,
at the smallest sizes at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Model
     - Size
     - States
     - Time
   * - Messages
     - 3 SMs, 3 requests in all, 2 entries per VC in every buffer, initial
       response credits of 2, a claim per SM and VC as a restriction on
       grants
     - 659,562
     - 33 s
   * - Messages, response credits of 3
     - as above, with 3 initial response credits, so that the hold's first
       term also applies with a reservation outstanding
     - 716,970
     - 39 s
   * - Messages, answers on the request's VC
     - as the first, with one response entry and one request credit per VC
       and targets that answer only on the request's VC, so that a target
       whose response entry is full frees no request entry
     - 197,132
     - 10 s
   * - Allocator pipeline, every run kind
     - 2 ports, queues and head buffers of 4 entries, response buffers of 2,
       one rule per clk_core edge, the turn free at every edge
     - 5,958,193
     - 187 s
   * - Allocator pipeline, claim runs
     - as above with response credits of 3, SM 1 taking request credits
       toward the same target on each VC, SM 0's escape requests to a second
       target, and the liveness builds (eight builds)
     - 73,980 to 3,305,228 each
     - 13 to 245 s each
   * - Allocator pipeline, registered SMs
     - the claim runs with one request credit and SMs whose credits are
       captured two edges after the load, as in the bound's window, on normal
       without SM 1's claims and on escape (two builds)
     - 138,806 and 306,023
     - 6 and 21 s

Both check that every credit and reservation has exactly one owner, that no
flit is lost, repeated or overtaken on its VC, and that the block can always
drain (no deadlock, and in the pipeline model no queue stuck for ever). Both
also check that a claim is held only while its owner has at most C - 2
reservations on the claim's VC, and both have the claim term of the hold
with its count. In the pipeline model SM 1 is the target of every claim on its
own port, so its answers to SM 0 are held below a count of 2 under SM 0's
claims on output 1, and at any count under SM 0's escape claim on the second
target. The message model has no clock, so its hold's first term already
holds those answers in the same step. The pipeline model also checks that a
VC that keeps winning is granted every cycle, that the rule of 2 never takes a
response count below zero, that an escape offer always wins its output, that
an input's grantable escape head is offered at its turn, and that an atomic is
granted by its 16th counted edge on normal and its 15th on escape, counted as
section The wait of an atomic says. Thirteen of its builds have SMs whose
credits come back one edge sooner than in the bound's window, and the two
registered builds have the window's timing. The normal bound is reached only
in the registered normal build, where one edge less fails. The escape bound
holds with at least one edge to spare, and the escape claim build fails two
edges below it. With release 1.5's claim term the registered normal build
shows the case of the claimed target's answers: SM 1's request takes the one
request credit as SM 0's atomic claims output 1, two of SM 1's answers take
the count from 2 to 0 as the credit comes back, and the atomic waits too long.
Its variants without the claim, with one claim per input (DR-30), with release
1.1's hold (DR-31), with the claim beating escape (DR-34), with the claimed VC
offered first (DR-37), with both VCs masked and with the claim kept at a
same-edge grant show their counterexamples. In the message model a claim term
that holds the claimed target's answers at any count deadlocks when that target
frees request entries only as its answers leave (DR-21). The limit on a
claim's ask shortens the waits of other inputs, which neither model bounds, so
the testbench and the reference model cover it. The figures are from one
complete ``make model`` on four threads, started at 06:27 on 2026-12-22 on a
machine loaded with other runs (load 4 to 16), which took 35 minutes. What
each model leaves out is listed in Protocol models and reference model.

For the two new rules we rely on the testbench. The atomic run repeats the case
of DR-15 at response credits of 2 and 3, with SM 1 returning each credit 1 to 4
cycles after the delivery and the atomic started in two phases, and fails
unless the atomic is granted within a limit that allows for that delay and the
longest run of escape turns. The stream run repeats the case of DR-16 with the
request credit returned at even and at odd edges, and fails unless input 2 gets
at least a quarter of output 0's normal grants over 2,000 cycles in both.

The models found two faults, and both changed the design.

Result behind a held response (DR-11). With response credits of 2, SM 1 sends
SM 2 two normal atomics and an escape load. The first atomic is granted, which
leaves one normal credit and one reservation. SM 2 answers the load on normal
and then returns the atomic result behind it. The second atomic now waits at
the head with a count of 1, so the first form of the hold held SM 2's ordinary
response, and the result waited behind it for ever. The hold for an atomic
that fails the rule of 2 now applies only while at least two credits of that
VC are not reserved, and with 2 credits one reservation turns it off (section
Atomics).

Input pointers out of step (DR-12). With a pointer per input, two inputs with
both VCs grantable can hold opposite pointers, so at every edge one of them
offers escape, which the output takes first, and neither normal head goes
again. The reference model showed the same with seven SMs sending to one.
Once the normal partitions had filled, every delivery was on escape. One turn
bit for all inputs fixed it (section Switch allocation), and the turn now
follows an LFSR rather than toggling (DR-16).

Writing the pipeline model also fixed the pop timing and the read rule of the
head buffer (section Pipelines). A pop when the flit enters the east output
register, or a head buffer of three entries, gives only four grants in five
cycles. Each of the three cases is a testbench case, in the atomic, hotspot
and stream runs.
