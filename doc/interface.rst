========================
Padstow-DSMC interface
========================

This is what the SMs and the chip see at the ports of ``dsmc``. Each SM has a
west port, on which it sends requests and responses into the block and gets
credits back, and an east port, on which the block delivers flits to it and
takes its credits. The chip configures the block over AXI4-Lite on the south
edge.

SM n (0 to 7) owns bits [64n+63:64n] of a flit bus, bit [n] of a valid or VC
bus, and bits [2n+1:2n] of a credit bus, where bit 2n is the normal VC and bit
2n+1 the escape VC. A VC tag of 1 means escape.

Edges are rising edges of the port's clock. A value "at edge k" is captured by
a register at that edge, so an input at edge k is driven in the cycle before
it, and an output loaded at edge k is seen by the receiver at edge k+1. The
port budgets are given in the specification, section Timing budgets.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 21 7 6 7 9 50

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``west_req_valid``
     - 8
     - in
     - west
     - clk_core
     - SM n offers a request flit at this edge
   * - ``west_req_vc``
     - 8
     - in
     - west
     - clk_core
     - VC of that flit
   * - ``west_req_flit``
     - 512
     - in
     - west
     - clk_core
     - The request flit
   * - ``west_rsp_valid``
     - 8
     - in
     - west
     - clk_core
     - SM n offers a response flit at this edge
   * - ``west_rsp_vc``
     - 8
     - in
     - west
     - clk_core
     - VC of that flit
   * - ``west_rsp_flit``
     - 512
     - in
     - west
     - clk_core
     - The response flit
   * - ``west_req_credit``
     - 16
     - out
     - west
     - clk_core
     - One request credit returned to SM n for VC v per cycle high
   * - ``west_rsp_credit``
     - 16
     - out
     - west
     - clk_core
     - One response credit returned to SM n for VC v per cycle high
   * - ``east_req_valid``
     - 8
     - out
     - east
     - clk_core
     - A request flit is delivered to SM n
   * - ``east_req_vc``
     - 8
     - out
     - east
     - clk_core
     - VC of the delivered flit
   * - ``east_req_flit``
     - 512
     - out
     - east
     - clk_core
     - The delivered request flit
   * - ``east_rsp_valid``
     - 8
     - out
     - east
     - clk_core
     - A response flit is delivered to SM n
   * - ``east_rsp_vc``
     - 8
     - out
     - east
     - clk_core
     - VC of the delivered flit
   * - ``east_rsp_flit``
     - 512
     - out
     - east
     - clk_core
     - The delivered response flit
   * - ``east_req_credit``
     - 16
     - in
     - east
     - clk_core
     - SM n frees one request entry of VC v per cycle high
   * - ``east_rsp_credit``
     - 16
     - in
     - east
     - clk_core
     - SM n frees one response entry of VC v per cycle high
   * - ``cfg_awvalid``, ``cfg_awready``
     - 1, 1
     - in, out
     - south
     - clk_cfg
     - Write address handshake
   * - ``cfg_awaddr``
     - 12
     - in
     - south
     - clk_cfg
     - Write byte address
   * - ``cfg_wvalid``, ``cfg_wready``
     - 1, 1
     - in, out
     - south
     - clk_cfg
     - Write data handshake
   * - ``cfg_wdata``
     - 32
     - in
     - south
     - clk_cfg
     - Write data
   * - ``cfg_wstrb``
     - 4
     - in
     - south
     - clk_cfg
     - Byte strobes, only bit 0 is used
   * - ``cfg_bvalid``, ``cfg_bready``
     - 1, 1
     - out, in
     - south
     - clk_cfg
     - Write response handshake
   * - ``cfg_bresp``
     - 2
     - out
     - south
     - clk_cfg
     - Write response code
   * - ``cfg_arvalid``, ``cfg_arready``
     - 1, 1
     - in, out
     - south
     - clk_cfg
     - Read address handshake
   * - ``cfg_araddr``
     - 12
     - in
     - south
     - clk_cfg
     - Read byte address
   * - ``cfg_rvalid``, ``cfg_rready``
     - 1, 1
     - out, in
     - south
     - clk_cfg
     - Read data handshake
   * - ``cfg_rdata``
     - 32
     - out
     - south
     - clk_cfg
     - Read data
   * - ``cfg_rresp``
     - 2
     - out
     - south
     - clk_cfg
     - Read response code
   * - ``clk_core``
     - 1
     - in
     - south
     -
     - 1.0 GHz core clock
   * - ``clk_cfg``
     - 1
     - in
     - south
     -
     - 500 MHz, clk_core divided by two, rising edges aligned
   * - ``rst_core_n``
     - 1
     - in
     - south
     - clk_core
     - Synchronous reset of the traffic logic and counters, active low
   * - ``rst_cfg_n``
     - 1
     - in
     - south
     - clk_cfg
     - Synchronous reset of the AXI slave and registers, active low
   * - ``scan_en``
     - 1
     - in
     - south
     -
     - Shift enable, also opens every clock gate. Held at 0 in function.
   * - ``scan_in``
     - 16
     - in
     - south
     - see note
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - south
     - see note
     - Chain outputs

The chains, their clocks and their lengths are given in the integration notes,
section Scan.

Flit format
===========

Every flit is 64 bits. The block reads only the destination and opcode bit 57,
and passes every bit unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Request
     - Response
   * - 63:61
     - Destination SM
     - Destination SM (the requester)
   * - 60:58
     - Source SM
     - Source SM
   * - 57:54
     - Opcode, bit 57 set for the eight atomics
     - Opcode, bit 57 set for an atomic result
   * - 53:48
     - Tag
     - Tag
   * - 47:32
     - Word address
     - Status
   * - 31:0
     - Data
     - Data

A flit is sent to its destination's east port, in the same class. An SM must
put its own number in the source field of a request, because the target
addresses the answer by it and the block matches an atomic result to the
reservation that the requester's port made.

Credits
=======

Every credit is a pulse of one cycle on one bit, and each cycle that the bit is
high returns one credit. An SM may present a flit on a class and VC only while
it holds a credit for it, and each flit presented at an edge at which
``rst_core_n`` is high uses one.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Credit
     - Count after each core reset
     - Returned
   * - West request, SM n
     - ESC_SIZE[n] on escape, 128 - ESC_SIZE[n] on normal
     - When the block reads the flit out of its SRAM. For a flit at edge 0
       in an idle slice the pulse is loaded at edge 3.
   * - West response, SM n
     - RSP_DEPTH on each VC (INFO[7:0])
     - At the edge at which the flit is granted. Uncontended, the pulse is
       loaded at edge 2.
   * - East request, SM n
     - REQ_CREDIT_NORMAL and REQ_CREDIT_ESCAPE
     - The SM pulses ``east_req_credit[2n+v]`` when it frees an entry
   * - East response, SM n
     - RSP_CREDIT_NORMAL and RSP_CREDIT_ESCAPE
     - The SM pulses ``east_rsp_credit[2n+v]`` when it frees an entry

A credit pulse loaded at edge t can be used by a flit that reaches the west
input register at edge t+2 or later, which is what an SM does that registers
the credit and sends from a register. An SM must not use it earlier. A
response buffer counts the flit whose grant returned the credit until that
flit leaves at edge t+2, and the block checks for room before any entry
leaves at the same edge. A response flit that reaches the west input register
at edge t+1 is therefore stored only if another entry of its VC is free after
edge t+1, and is otherwise dropped. The SRAM entry behind a request credit is
free from edge t-1, so a request flit at t+1 is stored, but the SMs must not
rely on that. With credits used at t+2, one response stream on one VC carries
RSP_DEPTH/4 flit per cycle, at most one.

The counts in force are the values that the registers hold just before the
clk_core edge at which ``rst_core_n`` is first sampled high (section Resets).
The block gives the initial west credits no pulses, so the SMs load the same
values at the same reset. An SM must be able to receive as many flits on each
class and VC as the block's initial east credits for it.

An east credit pulse at edge 0 can be used by a grant at edge 2, and the flit
that uses it is loaded into the east output register at edge 4. The block's
east counters are 8 bits.

Deliveries have no ready. An east valid high at an edge is one flit delivered,
and the SM must take it, which it can because the block held its credit.

An SM must free every response entry within a bounded time of receiving the
flit, without waiting for any further flit from the block. The same holds for
every request entry, except that a normal request entry may wait for an
escape flit, which is the cyclic wait that the escape VC is there to drain.
The block's freedom from deadlock and every bound in this description rest on
this rule.

An SM that retires responses only in issue order breaks the rule. Say SM 1
does so for escape responses, RSP_CREDIT_ESCAPE is 2, and SM 1 sends escape
loads to SM 4 and SM 5 and then an escape atomic to SM 6. The second load's response arrives first and SM 1 keeps
it. When the atomic reaches the head of its queue, the counter of (1, escape)
is at 1 with nothing reserved, so ordinary escape responses to SM 1 are held
(section VCs and atomics). The first load's response is among them, and SM 1
never frees the entry that the second one holds.

VCs and atomics
===============

A request is delivered on the VC on which it arrived. So is a response, except
an atomic result, which is delivered on the VC of its reservation. Flits of one
west port, class and VC reach each east port in the order in which they
arrived. Nothing else is ordered. In particular, a request on the escape VC can
reach its target before an earlier request of the same SM to the same target
on the normal VC, since escape has its own buffer and priority at the output.
For example, SM 0 stores to address A in SM 1 on normal behind a backlog, runs
out of normal credits and sends a load from A on escape: the load arrives first
and returns the old data. An SM that needs two requests to one address to stay
in order must send the later one on the same VC as its unanswered earlier
requests to that address, waiting for a credit on that VC if it has none.

An atomic request (bit 57 set) from SM i on VC v is granted only while the
block's response counter for east port i on VC v holds at least 2. The grant
reserves one of those credits for the result, as a reservation of (i, v).

Ordinary responses to SM i on VC v are held while the oldest request of SM i on
VC v that the block has read out of its SRAM (its west request credit
returned) and not yet granted is an atomic, and any of these is true:

* the counter of (i, v) is below 2 and the outstanding reservations of (i, v)
  number at most C - 2, where C is the initial response credit of VC v
  (RSP_CREDIT_NORMAL or RSP_CREDIT_ESCAPE) in force since the last core reset,
* the atomic is grantable now (Padstow-DSMC specification, section Switch
  allocation), a term that takes in the claims described below,
* the atomic holds a claim (below), and the response comes from an SM on
  which no SM holds a claim, or from a claimed SM while the counter of (i, v)
  is below 2.

The first case lets the counter climb back to 2, because the credits that are
not reserved all come back to it as SM i frees entries. It does not apply
while more than C - 2 reservations are outstanding, because the counter then
reaches 2 only after a result is delivered, and that result may be queued
behind an ordinary response. The second case keeps the counter at 2 until the
atomic is granted, whatever is reserved. The third keeps it at 2 while a
claimed atomic waits for the request credit that its claim keeps. It holds the
answers of a claimed SM only below 2, because such an SM may free request
entries only as its answers leave, and the claim may be waiting for one of
those entries. Below 2 the first case holds them too, one edge later, and the
third case closes that edge. So answers of a claimed SM can take the counter
of (i, v) down to 1, but no further. Atomic results that find a reservation
are never held.

For example, with RSP_CREDIT_NORMAL at 4, SM 1's normal atomic waits with the
counter of (1, normal) at 1 and one earlier result outstanding. One is at most
4 - 2, so ordinary responses to SM 1 on normal are held until SM 1 frees an
entry and the counter reaches 2, and the atomic does not wait for the earlier
result. With three results outstanding it would.

The first two cases are registered, so they act one edge late. A response grant
at edge g is held by them if they were true of the block's state after edge
g-2, whereas the grant itself looks at the state after edge g-1. The third case
is not registered. It holds a response grant at edge g if the claim is held
after edge g-1, and for a claimed sender if the counter of (i, v) is below 2
after edge g-1, so from the edge after the atomic takes the claim up to the
edge of its grant. Seen at the east port, a held response is not loaded into
the east output register at g+2. So when the atomic is granted at edge a,
ordinary responses to (i, v) are still held at a+1, and the first of them can
be granted at a+2 and loaded into the east output register at a+4, unless the
next request is also an atomic that holds them. At the other end, an atomic
that becomes the oldest such request at edge k holds responses from edge k+2,
so an ordinary response can still be granted at k+1, together with the atomic
when the counter is at 2 or more.

At each edge the block offers at most one flit of each SM in each class for
grant. On each VC the candidate is the SM's oldest flit of that class and VC
that the block holds and has not granted, which for requests means the oldest
one read out of the SRAM. A candidate that is grantable now (Padstow-DSMC
specification, section Switch allocation) is offered when the other is not.
When both are, the block offers the escape flit if the SM holds an escape
claim (requests only, see below), and otherwise the flit on the VC of the
allocator's turn (section When requests meet).

Escape traffic has fixed priority at every east port of both classes. At an
edge at which any SM's escape flit for port d is offered, port d grants an
escape flit, and a normal flit is granted there only at an edge at which no
escape flit for d is offered. A normal flit, atomic or not, therefore waits
for as long as other SMs keep offering escape flits to its port. For example,
if SM 5's escape requests to SM 0 are offered at every edge from 20 to 59 and
SM 2's normal request to SM 0 from edge 22, SM 2's request is granted at edge
60 and reaches SM 0's east port at edge 62.

Note that an escape flit that is grantable but not offered does not hold a
port back. For example, at a normal turn SM 3 has grantable requests for SM 0
on escape and for SM 1 on normal, so it offers the normal one, and port 0 can
grant SM 4's normal request at that edge.

An atomic can also lose every returning request credit of its destination to
other SMs, so the block keeps that credit for it with a claim on the
destination. Take an atomic of SM i on VC v to SM d that becomes, at edge t,
the oldest request of SM i on VC v that the block has read out of its SRAM and
not granted. If it is not granted at edges t+1 to t+4, it asks for a claim on
d for VC v from then on, unless SM i already holds a claim for VC v, and only
while at most C - 2 reservations of (i, v) are outstanding. Those rise only at
the grant of the atomic itself, so an atomic that holds a claim stays within
that limit, and its counter reaches 2 without waiting for a result. An SM
holds at most one claim for each VC, and a target at most one claim in all.
The atomic takes the claim at the first edge at which d has no claim and SM i
is the first asking SM after d's last owner, counting up from it and from 7
round to 0. An SM becomes d's last owner whenever d picks it, even if its
atomic is granted at that edge and takes no claim. The last owner is SM 7
after a core reset. While it asks, d picks every other SM at most once before
SM i, and SM i at most once for its other VC before this one (see below), and
each claim ends with its own atomic's grant.

When both VCs of SM i ask for a claim on the same target, only the VC other
than the one with which a target last picked SM i asks there. That VC is
loaded at every pick, whether or not the atomic is granted at the edge of the
pick, and keeps its value if two targets pick SM i on both VCs at one edge.
After a core reset the normal VC asks first. VCs that ask for different
targets both ask.

While SM i holds the claim on d for VC v, no request of another SM to d on VC
v is granted, and their requests to d on the other VC go on as without the
claim. An escape claim makes SM i offer its escape VC, and a normal claim
leaves the choice to the turn. The claim never beats an escape request. With
an escape claim, the atomic is granted at the first edge g at which, in the
state after edge g-1, the request counter of (d, escape) is at least 1 and
the response counter of (i, escape) is at least 2, because no other SM's
escape request to d can be grantable. With a normal claim, the counters of
(d, normal) and (i, normal) must allow it in the same way, SM i must offer
the atomic, and no SM may offer an escape request to d at g. SM i offers it
when its escape request is not grantable now, and otherwise at a normal turn
if SM i holds no escape claim. The atomic is loaded into the east output
register at g+2, the claim ends at g, and d can be claimed again at g+1.

The wait of an atomic of SM i on VC v to SM d is bounded over a window of
edges in which all of these hold:

* the atomic is the oldest request of SM i on VC v that the block has read out
  of its SRAM and not granted,
* no other SM offers an escape request to d,
* at most C - 2 reservations of (i, v) are outstanding, as the claim's ask
  ensures for the owner of every claim,
* SM d frees each request entry at the edge after the flit is loaded into its
  east output register, so that a load at edge t gives a credit pulse
  captured at t+2, and SM i and every SM whose claim on d is counted in k
  (below) do the same for each response entry,
* SM i gets ordinary responses on VC v only from SM d and from SMs on which no
  claim is held, and the owner of each claim counted in k gets them on that
  claim's VC only from SMs on which no claim is held.

s is the edge at which all of these first hold, and the edges from s+1 up to
the grant are counted, so the grant comes by s + B + 6k. B is 16 on normal and
15 on escape. k is the number of claims on d other than its own that are held
at some edge from s to its grant, of either VC and SM i's own included (at most
18). Each of them costs at most one request credit loop of 6 edges, from a
grant at g through the east output register at g+2 and the credit captured at
g+4 to a grant at g+6. The exception is an edge at which, because the turn is
escape, SM i offers its escape VC while its atomic is normal, or the owner of a
normal claim on d counted in k offers its escape VC while it holds that claim.
Such an edge is not counted, and since the turn is never escape for more than
16 edges in a row, the grant then comes by s + 17 (B + 6k) at the latest
(Padstow-DSMC specification, section The wait of an atomic). The model checks
only k = 0 with one competitor. An atomic queued behind ordinary normal
requests waits for them first.

For example, SM 2 frees a normal entry only after an escape request from SM 3
arrives, while SM 0's normal atomic holds a claim on SM 2. SM 3's request is
granted at the edge after its west request credit is returned, say edge g, and
is loaded into SM 2's east output register at g+2. With SM 2 freeing the
normal entry at g+3, its credit is captured at g+4, and the atomic can be
granted from g+6, at the first such edge at which SM 0 offers it and no SM
offers an escape request to SM 2.

The target must return an atomic result with bit 57 set, on the request's VC,
and must never fall back to the other VC for it. The block matches a result to
a reservation of its destination on the same VC first and otherwise on the
other VC, and delivers it on the reserved VC without a credit check. The result
still uses a west response credit of its sender. At the output it competes on
the VC on which it was sent, and its grant moves that VC's round robin pointer.
A result sent on normal and delivered on escape therefore loses to escape
offers like any normal response.

The response class has no claims. An atomic result or an ordinary response on
the normal VC waits at its east port for as long as escape responses to that
SM are offered there, like any normal flit.

Registers
=========

The slave has a 12-bit byte address and 32-bit data. Address bits [1:0] are
ignored. Bits [31:8] of the read-write registers are ignored on a write and
read as 0, and every range check looks at bits [7:0] alone. All fields are in
byte 0, so a write with ``cfg_wstrb[0]`` at 0 changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 13 20 9 9 31 18

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Errors
   * - 0x000
     - INFO
     - RO
     - 0x0000_08nn
     - [7:0] RSP_DEPTH, [15:8] port count (8)
     - Write: SLVERR
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - [0] CLEAR: writing 1 clears every event counter
     -
   * - 0x020 + 4p, p = 0 to 7
     - ESC_SIZE[p]
     - RW
     - 16
     - [7:0] escape VC's share of port p's 128 request entries, 0 to 128.
       The normal VC gets the rest.
     - Write of 129 to 255: SLVERR, value kept
   * - 0x040
     - REQ_CREDIT_NORMAL
     - RW
     - 8
     - [7:0] initial request credits of every east port, normal VC,
       0 to 255
     -
   * - 0x044
     - REQ_CREDIT_ESCAPE
     - RW
     - 8
     - [7:0] the same for the escape VC
     -
   * - 0x048
     - RSP_CREDIT_NORMAL
     - RW
     - 8
     - [7:0] initial response credits of every east port, normal VC,
       2 to 255
     - Write of 0 or 1: SLVERR, value kept
   * - 0x04C
     - RSP_CREDIT_ESCAPE
     - RW
     - 8
     - [7:0] the same for the escape VC
     - Write of 0 or 1: SLVERR, value kept
   * - 0x100 + 8p + 4c
     - ACCEPTED[p][c]
     - RO
     - 0
     - [31:0] flits accepted at west port p, class c (0 request,
       1 response)
     - Write: SLVERR
   * - 0x180 + 8p + 4c
     - DELIVERED[p][c]
     - RO
     - 0
     - [31:0] flits delivered at east port p, class c
     - Write: SLVERR
   * - 0x200 + 4c
     - CREDIT_WAIT[c]
     - RO
     - 0
     - [31:0] cycles in which at least one head of class c was not
       grantable now: it waited for a credit or for the rule of 2, was held
       for an atomic, or was kept back by another SM's claim on its
       destination and VC
     - Write: SLVERR
   * - 0x210
     - PROTOCOL_ERRORS
     - RO
     - 0
     - [31:0] atomic results granted with no reservation on either VC.
       Several outputs can add one each in the same cycle.
     - Write: SLVERR

Every other address returns DECERR, with read data 0, and a write to it changes
nothing. In INFO, nn is RSP_DEPTH, so INFO reads 0x0000_0804 at the default
depth. The counters are 32 bits and wrap. A flit is counted in ACCEPTED when
the block takes it into its VC's buffer, so a dropped flit is not counted, and
in DELIVERED when the east output register is loaded with it. Both reach the
counter two clk_core edges after the edge at which the west input register or
the east output register takes the flit. A cycle counted in CREDIT_WAIT or
PROTOCOL_ERRORS reaches its counter at the clk_core edge after the one that ends
it. A write of 0x100 to ESC_SIZE[p] is a write of 0, because only bits [7:0]
count.

A write is checked in this order, and the first rule that applies gives the
response: an unmapped address gives DECERR, a read-only register gives SLVERR,
``cfg_wstrb[0]`` at 0 gives OKAY with no change, a value out of range gives
SLVERR with the old value kept, and anything else is written with OKAY. Reads
of mapped addresses give OKAY. ``cfg_bresp``, ``cfg_rresp`` and ``cfg_rdata``
reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Response
     - Code
     - When
   * - OKAY
     - 2'b00
     - The access was done, or a write with ``cfg_wstrb[0]`` at 0
   * - SLVERR
     - 2'b10
     - A write to a read-only register, or a value out of range
   * - DECERR
     - 2'b11
     - An unmapped address

AXI4-Lite behaviour
===================

The slave handles one write and one read at a time, and the two are
independent. AW and W are accepted in either order or together. ``cfg_awready``
is high at every edge at which no write address is held and no write response
is waiting, and ``cfg_wready`` likewise for write data. The write is performed
at the edge after both are held, and ``cfg_bvalid`` rises with it and holds
with ``cfg_bresp`` until the B handshake. The readies rise again at the edge
after the B handshake.

``cfg_arready`` is high at every edge at which no read is pending. A read
returns the value that the register holds just before its AR handshake edge A.
``cfg_rdata``, ``cfg_rresp`` and ``cfg_rvalid`` are loaded at edge A+1 and held
until the R handshake, and ``cfg_arready`` rises again at the edge after it.

For example, with AW and W both presented at edge c and ``cfg_bready`` held
high, the write is performed at c+1, the B handshake is at c+2, and the next
write can be taken at c+3. A read with its AR handshake at edge A and
``cfg_rready`` high completes at A+2, and the next AR can be taken at A+3.

Resets
======

Each reset is synchronous and active low on its own clock, and either may be
asserted alone. Below, E is the first edge at which the pin is sampled low and
H the first edge after it at which the pin is sampled high. A pulse of one
cycle (H = E+1) is enough for either reset alone.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - clk_core edge
     - At the pins
   * - E to H-1
     - West flits and east credits offered at these edges are ignored
   * - E
     - A credit or delivery loaded before the reset can still show. The SMs,
       which reset at this edge, ignore it.
   * - E+1 to H+1
     - The SMs sample every ``west_*_credit`` and ``east_*_valid`` bit as 0
   * - H, H+1, ...
     - West flits and east credits are accepted again. A flit presented at H
       or at H+1 is taken.
   * - H+2
     - The first edge at which an SM can see a credit or a delivery

All traffic state is cleared. Flits accepted before E are never delivered, and
their credits are not returned, because the SMs reset their own counts with the
same pin. The event counters read 0 from the clk_core edge after E until they
count again after H. The configuration registers and the AXI side carry on.
The block's working copies of the escape sizes, its east credit counters and
its SRAM pointers all load from the registers at every edge from E+1 to H, the
pointers straight from ESC_SIZE rather than through the copies. A write
performed at a clk_cfg edge before H is therefore in force after the reset for
all of them, and one performed at H or later waits for the next core reset.

Configuration reset
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - clk_cfg edge
     - At the pins
   * - E to H-1
     - No AXI handshake counts
   * - E to H+1
     - ``cfg_bvalid`` and ``cfg_rvalid`` are sampled 0. The pin gates them
       directly, so they are 0 from the cycle in which it falls.
   * - E+1 to H
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are sampled 0
   * - H+1
     - The readies are 1, so an access presented in the first cycle after
       the reset is taken at H+1

A transaction whose response was not handshaken before E is dropped with no
response, and the master must abandon it. A write whose address and data were
both taken before E is still performed at E, and only its response is dropped.
The registers hold their reset values from edge E+1. Traffic goes on with the
working copies already loaded, and the defaults only come into force at the
next core reset. The event counters keep counting.

Both resets together
--------------------

The working copies take the registers' values just before the core reset's H,
so they get the defaults only if the registers have taken them by then. The
registers take them at the configuration reset's edge E+1, a clk_cfg edge, and
the core's H must come at a later clk_core edge. For example, with both pins
first sampled low at the same edge t, the registers reset at t+2 (clk_core
edges), so ``rst_core_n`` must be sampled low at t, t+1 and t+2 and H must be
t+3 or later. With a shorter core reset the working copies keep the values
that the registers held before the configuration reset, and the defaults come
into force only at the next core reset.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 33 67

   * - Case
     - Outcome
   * - AXI read and write of one register
     - A read whose AR handshake is at the edge at which the write is
       performed returns the old value. A write performed at an earlier edge
       is seen.
   * - AXI read and write of different registers
     - Independent, and either may finish first
   * - Counter read while it counts
     - The value is the count as loaded at the clk_core edge of the AR
       handshake. Events that reach the counter after that edge are not
       included.
   * - CLEAR while counting
     - Every counter loads 0 at the two clk_core edges after the edge at
       which the CTRL write is performed, and events that reach a counter at
       those edges are lost. A read whose AR handshake is at the edge of the
       write returns the old count.
   * - Two inputs for one output, one class
     - An escape offer always beats a normal one, at every output of both
       classes and whatever is claimed. Within a VC the output takes inputs
       in round robin, starting after that VC's last winner, which is input 7
       after a core reset. The escape winner is recorded on an escape grant,
       and the normal winner only when normal wins. The loser keeps its head
       and offers again. While the output is claimed on a VC, only the SM that
       holds the claim can win it on that VC.
   * - One input with both VCs grantable
     - An input that holds an escape claim offers escape. Any other input,
       with or without a normal claim, offers the VC of the allocator's
       turn, which is bit 0 of a 16-bit Galois LFSR (x^16 + x^14 + x^13 +
       x^11 + 1, shifted right with 0xB400 XORed in when the bit shifted out
       is 1). The LFSR advances at
       every clk_core edge and is reset to 0xACE1. A 1 is an escape turn. Both
       classes use the same sequence, so after a core reset the turns for
       grants registered at H+1 to H+10 are escape, normal, normal, normal,
       normal, escape, escape, escape, normal, normal. A flit granted at
       edge g is loaded into the east output register at g+2.
   * - Two requests of one SM to one target, on different VCs
     - Either may be delivered first, so a later escape request can reach an
       address before an earlier normal one. An SM that needs their order
       sends both on one VC (section VCs and atomics).
   * - Two classes for one east port
     - Separate crossbars, so both are delivered in the same cycle
   * - Atomic and ordinary response for one response credit of (i, v)
     - With the counter at 2 or more, both can be granted at one edge if the
       hold is not yet in force. Once the atomic is grantable now, ordinary
       responses to (i, v) are held from the next edge through the edge after
       its grant. Below 2 the atomic waits. If at most C - 2 reservations of
       (i, v) are outstanding (C as in section VCs and atomics), ordinary
       responses to (i, v) are then held until the counter reaches 2.
       Otherwise they go on while the counter is at 1 or more. At 0 both
       wait. While the atomic holds a claim, ordinary responses to (i, v)
       from SMs on which no claim is held wait at any count, and those from
       a claimed SM wait below 2.
   * - Request of another SM to a claimed target, on the claim's VC
     - Not granted while the claim lasts, and CREDIT_WAIT counts those
       cycles. It can be granted from the edge after the claiming atomic's
       grant.
   * - Request of another SM to a claimed target, on the other VC
     - Granted as without the claim. Under a normal claim, an escape request
       beats the claiming atomic, which waits for an edge at which no SM
       offers an escape request to the target.
   * - Normal claim and an escape request of the same SM
     - The claim does not change which VC the SM offers. With both grantable,
       the escape request is offered at escape turns, and the claimed atomic
       waits for a normal turn. No other SM's normal request to the target is
       granted meanwhile.
   * - Normal claim on a target, and another SM's escape atomic to it
     - The escape atomic cannot take a claim on that target until the normal
       claim ends, but needs none to be granted. It is granted at an edge at
       which it is offered and wins the target's escape round robin.
   * - Two SMs asking for a claim on one target
     - At an edge at which the target has no claim, the first asking SM after
       its last owner takes it. The other keeps asking and can take it at the
       edge after the first atomic's grant.
   * - Both VCs of one SM asking for a claim on one target
     - The VC other than the one with which a target last picked the SM
       asks. The other asks from the edge after that atomic's grant, whether
       or not it took a claim. After a core reset the normal VC asks first.
   * - Both VCs of one SM asking for claims on different targets
     - Both ask, and the SM can hold both claims. If two targets pick it on
       both VCs at one edge, the VC with which it was last picked is
       unchanged.
   * - Atomic granted at the edge at which it would take a claim
     - It takes no claim, but the target's last owner becomes its SM, and
       the atomic's VC becomes the one with which the SM was last picked.
       Another SM can claim the target at the next edge.
   * - East credit and a grant on one counter at one edge
     - Both apply
   * - Atomic result on the other VC
     - Matched to the requester's reservation on the same VC first, else on
       the other VC, and delivered on the reserved VC with no credit check.
       At the output it offers on the VC on which it was sent and moves that
       VC's round robin pointer.
   * - Atomic result with no reservation on either VC
     - Treated as an ordinary response on its own VC, needing a credit and
       subject to holds, and PROTOCOL_ERRORS counts it when it is granted
   * - Flit sent without a credit
     - If its VC has no free entry, the flit is dropped, not counted in
       ACCEPTED, and no credit is returned for it. The entries are counted
       before any entry leaves at the same edge, so a flit that arrives as
       the last entry is freed is also dropped.
   * - Credit returned beyond 255
     - The counter stays at 255 and the extra credit is lost. A credit is
       added before any take at the same edge, so a credit that finds the
       count at 255 is lost even if a grant takes one at that edge.
   * - Configuration written while traffic runs
     - The registers change at once, and traffic keeps the working copies
       until the next core reset. INFO and the counters are not affected.
   * - ESC_SIZE of 0
     - The escape VC has no entries and its SM gets no escape request
       credits. Escape requests from that port are dropped as sent without a
       credit, and the port loses the escape VC's protection against cyclic
       waits.
   * - ESC_SIZE of 128
     - The normal VC has no entries and all requests from that port go on
       the escape VC
   * - Initial request credit of 0
     - That VC carries no requests until the SM returns credits by pulses
   * - Initial response credit of 0 or 1
     - Refused with SLVERR, the old value stays
   * - Both resets together
     - Each domain behaves as above, and the working copies load what the
       registers hold just before the core reset's H (section Resets). They
       get the defaults only if that H comes after the clk_cfg edge E+1 of
       the configuration reset, and no write is performed between that edge
       and H.

Bench figures
=============

The testbench prints each figure as ``FIGURE name N``. It samples the outputs,
so it sees a load of the east output register one edge later and subtracts that
edge.

.. list-table::
   :header-rows: 1
   :widths: 25 12 48 15

   * - Figure
     - Run
     - Definition
     - Limit
   * - ``flit_rate_permille``
     - workload
     - For each class, flits delivered per east port per 1,000 cycles,
       averaged over the eight ports over the measuring window. The lower of
       the two classes is printed.
     - at least 500
   * - ``request_latency_cycles``
     - latency
     - For a request flit into an idle block with credits available, the
       edge at which the east output register is loaded with it less the
       edge at which the west input register took it. The largest over the
       run is printed. The design gives 6.
     - at most 8
   * - ``credit_grant_cycles``
     - latency
     - For a head that waits only for one east credit, the edge at which its
       east valid is loaded, less the edge at which the credit pulse was
       captured, less 2 for the two edges from grant to east output register.
       The design gives 2.
     - at most 5

In the workload run every SM is always ready in both classes and picks each
flit's destination uniformly from all eight SMs. It sends on the normal VC and
falls back to the escape VC when the normal one has no credit, except for
atomic results, which never fall back. Every request carries its own address,
so no two requests share one and the fallback needs no ordering rule here. The
SMs register the block's credits, so a credit pulse loaded at edge t is used
from edge t + 2. No request is an atomic, and responses are sent
independently of the requests. An SM model that sees a delivery at edge k
drives its credit so that the block captures it at edge k+1. The measuring
window starts after at least 500 cycles of load and lasts at least 2,000
cycles.
