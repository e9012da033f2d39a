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
     - Vertical buses over the west strip and spine, multiplexers in each
       output's band
   * - East port
     - ``dsmc_east_port``
     - 8
     - East strip, in its SM's band
   * - Configuration
     - ``dsmc_config`` (clk_cfg)
     - 1
     - South end of the spine
   * - Event counters
     - ``dsmc_counters`` (clk_core)
     - 1
     - South end of the spine, port counters with their ports
   * - Clock gate and reset wrappers
     - ``dsmc_clock_gate``, ``dsmc_reset_pipe``
     - many
     - With the logic they serve

A port slice holds the input registers of both classes, the request SRAM with a
head and a tail pointer for each VC, a head buffer of four request flits per
VC, the response VC buffers in flops (2 x RSP_DEPTH x 64 bits), the west credit
registers, and the push of each ready flit's destination to the allocator.

The SRAM is ASAP7's ``fakeregfile_128x64`` behind ``dsmc_sram_128x64``, with
its write mask tied to all ones and both clocks taken from clk_core without a
gate. The escape VC owns entries 0 to ESC_SIZE - 1 and the normal VC owns
ESC_SIZE to 127. Each VC's pointers wrap inside its own partition. The slice
reads a VC when that VC has a flit in the SRAM and room in its head buffer,
counting reads already in flight. When both VCs can read, it alternates. A flit
is written at edge 1 and read at edge 2 at the earliest, so the slice never
reads an entry at the edge at which it is written, and the SRAM's
read-during-write behaviour does not matter.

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
     - Flit through the crossbar into the east output register
     - East edge

An uncontended request therefore takes 6 cycles, against the specification's
limit of 8. We keep the two spare cycles for a repeater stage in the crossbar
if placed timing asks for one. One VC that keeps winning is granted every
cycle, because the allocator's queue is popped in the cycle of the grant and
the head buffer's four entries cover the four edges it takes to refill one from
the SRAM.

Response flits skip the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Step
   * - 0
     - West input register
   * - 1
     - Flit into its VC's buffer of RSP_DEPTH flops, {destination, atomic
       result} into the allocator's queue
   * - 2
     - Grant registered at the centre
   * - 3
     - Grant at the slice (pop, west response credit registered) and at the
       crossbar select
   * - 4
     - East output register

An east credit is registered at the east edge at edge 0, reaches its counter at
edge 1 and can be used by a grant at edge 2. That is 2 cycles against the limit
of 5. The flit that uses it is in the east output register at edge 4.

Switch allocation
=================

Each class has one allocator. It is separable and input first, runs one
iteration per cycle, and takes two cycles from request to the select at the
output, as the pipelines show. For each input and VC it keeps a queue of four
{destination, atomic} entries, one per flit that the slice has ready, in order.

A queue head is grantable now when its flit could leave this cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Head (input i, VC v, destination d) is grantable now when
   * - Request
     - the request counter of (d, v) is at least 1, and for an atomic the
       response counter of (i, v) is also at least 2
   * - Response
     - it is an atomic result and its requester d has a reservation on v
       (delivered on v) or else on the other VC (delivered there), with no
       credit check. Otherwise the response counter of (d, v) is at least 1
       and responses to (d, v) are not held.

In the input stage, each input offers one grantable VC. When both are grantable
it offers the one named by its own pointer and flips the pointer, so a normal
VC is never starved behind a busy escape VC. In the output stage, each output
takes escape offers before normal ones, and round robin among inputs within
each VC, with a pointer per output and VC that moves past the winner. Escape
traffic thus always wins where inputs meet, which is what lets a cyclic wait
among normal VCs drain.

For example, say input 2 offers a normal request to output 6 and input 5 an
escape request to output 6 in the same cycle. Output 6 grants input 5. Input 2
keeps its head and offers again in the next cycle, when it wins unless another
escape offer arrives.

A grant pops the queue and takes its credit in the same cycle. A request grant
takes one request credit of (d, v). An atomic request grant also takes one
response credit of (i, v) and adds one to the reservation count of (i, v). An
ordinary response grant takes one response credit of (d, v), and a response
delivered on a reservation takes the reservation and no credit.

Atomics
=======

An atomic request (opcode bit 57) from SM i on VC v can be granted only while
the response counter of east port i for v holds at least 2. The grant takes one
of those credits and reserves it for the result. The threshold of 2 leaves the
second credit for the response allocator, which may take it in the same cycle,
so the counter can fall by 2 at one edge without going below 0.

While such an atomic waits at a request head and the counter of (i, v) is below
2, the response allocator holds ordinary responses to (i, v). The counter then
rises as SM i drains its buffer, and the atomic's wait is bounded. The
configuration refuses an initial response credit below 2 for the same reason.

The target SM returns the result on the request's VC. The response allocator
matches a result to a reservation of its requester, on the same VC first and
otherwise on the other VC, delivers it on the reserved VC without a credit
check and releases the reservation. A result sent on the wrong VC therefore
strands nothing. A result with no reservation on either VC is treated as an
ordinary response and counted as a protocol error.

For example, SM 2 sends an atomic to SM 5 on the normal VC while the normal
response counter of port 2 holds 3. The grant leaves it at 2 and sets the
normal reservation of port 2 to 1. SM 5 answers on the normal VC, and the
result is delivered to SM 2 on the normal VC with the reservation released and
the counter unchanged. SM 2 returns that credit when it frees the entry.

Credits
=======

The block returns a west request credit when it reads the flit out of the SRAM,
and a west response credit when the flit is granted. Both are single-cycle
pulses, one credit each. East credits come back from the SMs the same way. The
credit counters, one per east port, class and VC, are 8 bits wide, load the
configured initial values while the core is in reset, and saturate at 255.

Reservation counts are 8 bits, one per east port and VC. They cannot overflow,
because each reservation holds one of the port's response credits.

Response depth and throughput
=============================

The SMs see the response credit loop as four cycles. A flit in our input
register at edge 0 is granted at edge 2, its credit is registered at the west
output at edge 3, and the SM's next flit into that entry reaches our input
register at edge 4. Our part is therefore held to three cycles, and the SM
takes the fourth. One response stream, from one SM on one VC, then carries
RSP_DEPTH/4 flit per cycle, at most one.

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
per east port and VC cover it. The workload run of the testbench measures the
figure at the chosen depth.

RSP_DEPTH is a parameter of ``dsmc`` (3 to 6, default 4). The first synthesis
picks the depth whose cell count is nearest 50,000, provided the throughput
holds there, and otherwise the smallest depth at which it holds.

Configuration
=============

``dsmc_config`` is an AXI4-Lite slave on clk_cfg with one transaction of each
kind in flight. It holds the escape VC size of each port, the four initial
credit values, a counter clear, and read access to the 35 event counters. The
core keeps working copies of the sizes and credits. They load from the
registers at every clk_core edge at which the core's reset register is low and
hold otherwise, so new settings take effect at the next core reset and a
configuration reset alone never disturbs traffic. The event counters run on
clk_core. Reads pass through a registered multiplexer into the clk_cfg read
data.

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
outputs, east valids, bvalid and rvalid are ANDed with their pin and with their
domain's reset register. The pin term stops a transfer at the first edge of a
reset. The register term matters after a one-cycle pulse, because the logic
behind these outputs is only cleared at the edge at which the pin is first
sampled high, and a value computed before the reset must not leave at that
edge. The AXI readies are ANDed with the pin alone and take their idle value
while the reset register is low, so the first access after a configuration
reset is taken one cycle after the pin rises.

A synchronous reset acts only on a clock edge, so every clock-gated bank that
has a reset value has the inverted reset register ORed into its gate's enable.

A core reset alone clears all traffic state and event counters and reloads the
working copies of the configuration. It leaves the AXI side and the
configuration registers alone. Nothing accepted before a core reset is
delivered after it, and the SMs, which share the pin, start their credit counts
again from the configured values. A configuration reset alone drops the AXI
readies, returns the configuration registers to their defaults and leaves
traffic running on the working copies. The edges at the pins are given in the
interface description, section Resets.

Scan and modes
==============

Scan is full, in 16 chains, so that no chain crosses a clock. Chain 15 holds
the clk_cfg registers and chains 0 to 14 hold the clk_core registers, balanced
to within one flop. Every register bank with a write enable sits behind a
``dsmc_clock_gate`` (ASAP7 ICG) whose test enable is ``scan_en``, so every gate
is open during shift. The SRAMs are not scanned. The RTL carries the scan ports
with ``scan_out`` tied to 0, and the layout swaps in scan flops after the
floorplan and stitches the chains by location after the first global placement.
Chain lengths are known at the first synthesis.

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
     - 1
     - SS (setup and hold), FF (hold)

Capture cycles run with ``scan_en`` at 0 at the shift period, which ``func``
covers.

Floorplan
=========

Outline
-------

We size the core from the cell and macro areas at the starting utilization of
48 %, counting cells and macros over the core area.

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
about 122 um. We take 120 um by 180 um (21,600 um2, 49 % at these estimates),
rounded to whole rows (0.27 um) and sites (0.054 um). The first synthesis gives
the real cell area, and the outline is frozen at RTL freeze.

Regions
-------

SM n's band runs from y = 22.5 n to 22.5 (n + 1) um, with SM 0 at the south.

.. list-table::
   :header-rows: 1
   :widths: 16 14 45 25

   * - Region
     - x (um)
     - Contents
     - Density at RSP_DEPTH 4
   * - West strip
     - 0 to 70
     - SRAMs and the eight port slices, each in its band, with the head and
       response VC buffers on the strip's east side
     - about 50 % beside the SRAMs
   * - Spine
     - 70 to 100
     - Allocators, credit counters and tracker at mid-height. Configuration
       and common counters in the south 50 um (1,500 um2).
     - about 30 %
   * - East strip
     - 100 to 120
     - Each output's multiplexers, output registers and east credit
       registers, in its band
     - about 30 %

The west strip holds most of the flops, so it takes more than half the width.
Its 12,600 um2 less the SRAMs and their halos (8 x 11.36 x 36.6 um = 3,326 um2)
leaves 9,274 um2 for about 4,540 um2 of slice cells, which is 49 % at RSP_DEPTH
4 and about 59 % at RSP_DEPTH 6. The south end of the spine holds about 710 um2
of configuration and counter cells in 1,500 um2. Event counters that belong to
one port sit with that port.

SRAMs
-----

Eight SRAMs are 269 um tall in all and do not fit one 180 um column, so they
stand in two columns of four. Even ports have their left edge at x = 8 um and
odd ports at x = 30 um. Each is placed in orientation MY, so its 210 signal
pins, on M4 at a 0.144 um pitch along one long edge (30.2 um of its 33.6 um),
face east toward the spine. Each has a 1.5 um halo. The even column's halo ends
at x = 6.5 um, so no SRAM is within 5 um of the west edge and the west pin
tracks stay open. Each SRAM is centred on its band where the core allows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Port
     - x (um)
     - y (um)
     - Note
   * - 0
     - 8
     - 1.5 to 35.1
     - held 1.5 um above the south edge
   * - 1
     - 30
     - 16.95 to 50.55
     -
   * - 2
     - 8
     - 39.45 to 73.05
     -
   * - 3
     - 30
     - 61.95 to 95.55
     -
   * - 4
     - 8
     - 84.45 to 118.05
     -
   * - 5
     - 30
     - 106.95 to 140.55
     -
   * - 6
     - 8
     - 129.45 to 163.05
     -
   * - 7
     - 30
     - 144.9 to 178.5
     - held 1.5 um below the north edge

Neighbours in a column are at least 4.35 um apart, more than two halos.

Crossbar wiring
---------------

Every input's request and response flits must reach every output, so 1,024 bits
(8 inputs x 2 classes x 64) cross every horizontal cut of the block. Each
input's flits leave its slice and run north and south on M5 and M7 over x = 40
to 100 um. That span has 60 / 0.048 = 1,250 M5 tracks and 60 / 0.064 = 937 M7
tracks, about 2,200 in all and about 1,880 after the power straps, so the buses
use a little over half. They then turn east on M4 and M6 to the multiplexers in
each output's band. Long horizontal nets are kept on M6 and vertical ones on M7
where the tracks allow, because the kit update leaves those layers unchanged.

Each band takes 1,024 taps into its two multiplexers, but M4 and M6 offer only
22.5 / 0.048 + 22.5 / 0.064 = 819 tracks across a band, about 760 after the M6
straps. The first levels of each multiplexer are therefore placed over the
buses in the output's band, and only their reduced outputs run on into the east
strip. The global-route overflow map at the first placement confirms it.

Pins
----

West and east pins are on M4 and M6, in each SM's band, in SM order from the
south. South pins are on M5, except the clocks, which are on M7 at the spine.
The order within a band and along the south edge is given in the integration
notes, section Pins. The counts are 1,088 pins on the west edge, 1,088 on the
east edge and 143 on the south edge. A band's 136 pins take 0.165 um of edge
each on average, spread over two layers.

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
     - Straps over cells and SRAMs, joined to the rails and to the SRAMs'
       M4 supply stripes
     - 0.12
     - 2.16
   * - M6
     - horizontal
     - Straps
     - 0.288
     - 4.32
   * - M7
     - vertical
     - Straps
     - 0.288
     - 8.64
   * - M8
     - horizontal
     - Mesh
     - 0.96
     - 10.8
   * - M9
     - vertical
     - Mesh, fed at the parent's bumps
     - 0.96
     - 10.8

The M5 straps over an SRAM stop at its halo on the pin edge, so every signal
pin can be reached on M4. The technology LEF allows V6 cuts closer than the DRC
deck does (34 nm against 45 nm), so the grid sets the cut pitch itself. V6 (M6
to M7) arrays use a 0.128 um pitch against the deck's minimum of 0.077 um, and
V8 (M8 to M9) arrays use 0.16 um against 0.097 um.

The block is fed on M9 at the parent's power bumps and not over every strap. We
assume a VDD and a VSS feed point at each point of a lattice at x = 20, 60 and
100 um and y = 22.5, 67.5, 112.5 and 157.5 um, on the nearest M9 strap of each
net. The sign-off configuration lists the same points.

IR drop
-------

Static IR drop is judged at the SS corner, at 3 % of 0.63 V, which is 18.9 mV
per rail. The block's own share, from the feed points to any cell, is 2.5 %
(15.75 mV), and the rest belongs to the parent (the integration notes, section
Power). Each SRAM is taken as 2 mW, or 2 / 0.63 = 3.2 mA, so the eight draw
25.4 mA. These SRAM figures are estimates, since the SRAM has a typical-only
model. The cells' current comes from the workload run's activity on the
netlist, at the first synthesis and again on the routed database.

Clock tree
==========

clk_core enters at the south end of the spine and runs a trunk north along the
spine, on M7, with a branch on M6 in each band to the west and to the east.
Trunk and branches use double width and spacing. The tree builder makes the
leaves below the branches, and the SRAM clock pins hang on the register tree.
We aim for about 300 ps of insertion and keep every port register within 30 ps
of the mean arrival at port registers, at every corner. clk_cfg feeds only the
south end of the spine. Its few registers get a tree padded to the same
insertion as clk_core.

Timing budgets
==============

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels and only a register's distance from that mean counts
against it. Every port register sits beside its pins and drives, or is driven
through, one buffer.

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

In each row the first 30 ps is the setup uncertainty and the second is the
furthest a port register may sit from the mean arrival. The remainder carries 5
% OCV. The minimum outside delay is 0, so hold at FF needs the pin buffer's
delay to cover the register's lateness plus 8 ps and its hold time.

The crossbar cycle, from the head buffer to the east output register, crosses
up to 260 um of wire and an 8:1 multiplexer. It is closed with margin for the
kit update's 10 % more capacitance on M1 to M5, and from the first routed build
it is also timed with the updated extraction rules.

The SRAM read is 218 ps from clock to output in the typical model, and the
sign-off timing adds 10 % for a typical-only view, which gives 240 ps. Its
setup and hold on inputs are 50 ps each in the same model, so the write-side
inputs need hold buffering at FF. All SRAM timing figures are estimates.

Size estimate
=============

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

Each step of RSP_DEPTH moves about 2,000 cells (8 ports x 2 VCs x 64 flops and
their multiplexers), so the estimate is 42,000 at depth 3 and 48,000 at depth
6. The first synthesis replaces these figures.

The kit update
==============

The kit update, issued for yield after sign-off, bans every SLVT sequential
cell and every AOI or OAI cell of five or more inputs in any Vt, and raises
wire capacitance per unit length by 10 % on M1 to M5. In ASAP7 the banned
complex gates are AOI221, AOI222, AOI311, AOI32, AOI321, AOI322, AOI33, AOI331,
AOI332, AOI333, the OAI cells of the same names, and A2O1A1O1I. We close on the
updated kit by ECO on the signed-off database, with macros and pins unmoved and
at most 5 % of placed instances changed.

We design for it from the start.

* No sequential cell is SLVT. Flops and clock gates in LVT also leak less and
  hold better.
* The banned complex gates are counted from the first synthesis and held to
  2 % of cells, which leaves most of the 5 % for timing repair in the ECO.
* Long nets use M6 and M7, and the crossbar paths that must use M5 keep enough
  slack for the added capacitance. From the first routed build, long paths are
  also timed with the updated extraction rules.
* The updated Liberty and extraction rules are made by script from the
  installed kit. The ECO is a script on the signed-off database, with its own
  sign-off configuration holding the same limits and a frozen table for macros,
  pins and outline.

Model-checking results
======================

The credit, VC and reservation protocol and the allocator pipeline are
model-checked in Murphi (``make model``) at the smallest size at which requests
collide, for the ownership of every credit and reservation, the data and order
of flits, and freedom from deadlock. What the models found, what their writer
had to decide and what each model leaves out will be recorded here once they
have run.
