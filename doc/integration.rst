=================
Integration notes
=================

Padstow-DSMC is placed once in each of the GPU's 18 clusters, as a hard block
of 124.25 um by 186.30 um with its west and east edges the long ones. That is
the outline that the placement run record gives for the current netlist, and
it is frozen at RTL freeze. The cluster's eight SMs connect on the west edge
for what they send and on the east edge for what they receive, each in its own
band, and the chip connects configuration, clocks, resets and scan on the
south edge. The north edge has no pins. Measured figures for the block (area, insertion delay, power, IR drop and
slack) are in the table of targets and results that opens the project.

Pins
====

Each SM's pins sit in its band of the die, with SM 0 at the south. The die
height is cut into eight equal bands, so SM n's band runs from y = 23.29 n to
23.29 (n + 1) um. The west edge carries the SM's ``west_*`` pins of both
classes (136) and the east edge its ``east_*`` pins (136). Side pins are on M4
and M6, and south pins on M5 and M7. The pin placer chooses the order inside
each band and each span below, and the LEF of the hand-off gives the place of
every pin. Pins stay where they are in the ECO build.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - x on the south edge (um)
     - Pins
   * - 86.0 to 90.0
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, over the
       middle of the spine where both trees start
   * - 72.5 to 103.5
     - Every ``cfg_*`` pin, over the spine
   * - 72.5 to 75.5
     - ``scan_en``, ``scan_in[0]``, ``scan_out[0]``
   * - 8.28 (k - 1) to 8.28 k
     - ``scan_in[k]`` and ``scan_out[k]`` for k = 1 to 15, so the chains'
       stripes follow their pins from west to east

Clocks
======

clk_core runs at 1.0 GHz and clk_cfg at 500 MHz. The chip makes clk_cfg by
dividing clk_core by two, and must bring every rising edge of clk_cfg to our
pin together with a rising edge of clk_core. We time the transfers between the
two as single-cycle paths with the edges aligned at our pins, so any offset
that the chip leaves between them adds to their uncertainty and has to be
agreed and timed again. Our two trees are balanced to the same insertion delay.

The AXI4-Lite master must drive and sample the ``cfg_*`` ports on clk_cfg, or
on clk_core in the cycles that end at a clk_cfg rising edge. The port budgets
are in the specification, section Timing budgets. In scan shift both clocks run
at 10 ns.

Resets
======

Both resets are synchronous and active low. The chip must drive ``rst_core_n``
from a clk_core register and ``rst_cfg_n`` from a clk_cfg register, and route
each as a single-cycle path within the outside budget of the specification,
section Timing budgets (half the period). A pulse of one cycle is enough for
either reset alone.

The block and the cluster's eight SMs share ``rst_core_n``, and they must all
see it at the same clk_core edges, because the SMs' credit counts and the
block's state restart together. At that reset the SMs set their west credit
counts to the values in force (escape ESC_SIZE[n], normal 128 - ESC_SIZE[n],
response RSP_DEPTH per VC), drop what they had in flight toward the block, and
make room to receive the block's initial east credits. They can send in the
first cycle after the pin rises. New configuration values only take effect at a
core reset, so software that changes them must follow the writes with one. The
exact edges are in the interface description, section Resets.

When the chip asserts both resets together, for example at power-on, the
defaults reach the traffic logic only if the core reset lasts long enough. The
block's working copies of the configuration take what the registers hold as
the core reset ends, and the registers take their defaults at the first
clk_cfg edge after ``rst_cfg_n`` is sampled low. So ``rst_core_n`` must still
be sampled low at that edge. With both pins sampled low first at the same
edge, that means at least three clk_core cycles of core reset. A shorter core
pulse leaves the values from before the configuration reset in force until the
next core reset.

A configuration reset alone leaves traffic running. The AXI master must reset
with it or abandon any transaction that it had open.

Power
=====

The block is fed on M9 at the parent's power bumps, at the pads given in the
specification, section Power grid, and the parent must land its VDD and VSS
bumps there. Sign-off holds the block's own drop, from those pads to any cell,
to 3 % of 0.63 V (18.9 mV per rail) at SS. The drop in the parent above the
bumps adds to it and is the parent's to budget. The block uses M8 and M9 for
its own supply mesh and M1 to M7 for signals, so the parent routes no signal
over it below the pad layer.

Hand-off views
==============

We hand off two builds, one signed off on the installed kit and one closed by
ECO on the updated kit, with macros, pins and outline unchanged between them.
The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Builds
   * - GDS
     - The routed block. The kit has no layout for ``fakeregfile_128x64``,
       so its eight instances are empty cells that the chip's GDS merge
       must fill.
     - installed kit, updated kit
   * - LEF
     - Outline, pins as placed, VDD and VSS on M9, obstructions on M1 to M9
     - one, valid for both
   * - Liberty
     - Mode ``func`` at SS (0.63 V, 100 C) and at FF. SRAM arcs rest on a
       typical-only model and are estimates.
     - each corner of each kit
   * - Netlist
     - Verilog of the routed block with scan stitched
     - installed kit, updated kit
   * - SPEF
     - Maximum RC for SS and minimum RC for FF, the updated kit's with its
       extraction rules
     - each corner of each kit
   * - SDC
     - Modes ``func`` and ``shift``
     - one, valid for both

Scan
====

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the 185
clk_cfg flops, and chains 1 to 15 hold the clk_core flops, 911 or 912 each, as
stitched in run G of the placement run record. Every scan flop drives only its
inverting output, and a chain of odd length ends in an inverter, so each chain
passes its data unchanged from ``scan_in`` to ``scan_out``. The order of the
flops within each chain is the one in the hand-off netlist, since the chains
are stitched by location. The ECO changes no sequential cell, so both builds
share that order.

To shift, the tester holds ``scan_en`` at 1, which also opens every clock gate,
and runs both clocks at 10 ns. The reset pins do not matter while shifting,
because both resets are synchronous and the scan input takes the flop's data
path. In function ``scan_en`` must be tied to 0.

What the SMs must do
====================

* Register each credit and send from a register. The block loads a response
  credit at edge 2 for a flit that it took at edge 0, and the SM's next flit
  into that entry reaches the block at edge 4, which makes the four-cycle loop.
  A flit may use a credit two edges after the pulse at the earliest, never one
  edge after it. An SM that takes longer gets less than RSP_DEPTH/4 flit per
  cycle from one stream.
* Send only with a credit. A flit sent without one is dropped.
* Send on the normal VC and fall back to the escape VC only when the normal
  one has no credit, never for an atomic result, and never for a request to an
  address that has unanswered earlier requests on the normal VC. The block
  keeps order only per source, destination and VC, so such a request waits for
  a normal credit.
* Return every atomic result with bit 57 set, on the VC of the request, and
  put their own number in the source field of every request.
* Take every delivery at once, since the east ports have no ready, and return
  one east credit for each entry that they free.
* Share ``rst_core_n`` with the block, as described above.
