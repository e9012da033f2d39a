=================
Integration notes
=================

Padstow-DSMC is placed once in each of the GPU's 18 clusters, as a hard block
of about 120 um by 180 um with its west and east edges the long ones. The
cluster's eight SMs connect on the west edge for what they send and on the east
edge for what they receive, each in its own band, and the chip connects
configuration, clocks, resets and scan on the south edge. The north edge has no
pins. Measured figures for the block (area, insertion delay, power, IR drop and
slack) are in the README table.

Pins
====

Each SM's pins sit in its band of the floorplan (the specification, section
Regions), with SM 0 at the south. The west edge and the east edge carry the
same order, with ``west_`` and ``east_`` names. In each band the 136 pins are
spread evenly from y = 22.5 n + 0.75 to 22.5 n + 21.75 um and alternate between
M4 and M6, starting with M4 at the south.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Order
     - West edge pins of SM n, from the south
     - Count
   * - 1
     - ``west_req_flit[64n]`` to ``west_req_flit[64n+63]``
     - 64
   * - 2
     - ``west_req_valid[n]``, ``west_req_vc[n]``
     - 2
   * - 3
     - ``west_req_credit[2n]``, ``west_req_credit[2n+1]``
     - 2
   * - 4
     - ``west_rsp_flit[64n]`` to ``west_rsp_flit[64n+63]``
     - 64
   * - 5
     - ``west_rsp_valid[n]``, ``west_rsp_vc[n]``
     - 2
   * - 6
     - ``west_rsp_credit[2n]``, ``west_rsp_credit[2n+1]``
     - 2

The south edge's pins are on M5, except the two clocks, which are on M7. Each
group below is spread evenly over its span, in the order given from west to
east, with bus bits in rising order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - x (um)
     - Pins, from the west
   * - 5 to 65
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 14, in pairs
   * - 70 to 100
     - ``scan_en``, ``scan_in[15]``, ``scan_out[15]``, the AW channel, the W
       channel, the B channel, ``rst_cfg_n``, ``clk_cfg``, ``clk_core``,
       ``rst_core_n``, the AR channel and the R channel

Within each channel the valid comes first, then the ready, then the channel's
buses, with ``cfg_wstrb`` after ``cfg_wdata`` and ``cfg_rresp`` after
``cfg_rdata``. The clocks fall near x = 86 um, over the spine where both trees
start.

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
each as a single-cycle path. A pulse of one cycle is enough.

The block and the cluster's eight SMs share ``rst_core_n``, and they must all
see it at the same clk_core edges, because the SMs' credit counts and the
block's state restart together. At that reset the SMs set their west credit
counts to the values in force (escape ESC_SIZE[n], normal 128 - ESC_SIZE[n],
response RSP_DEPTH per VC), drop what they had in flight toward the block, and
make room to receive the block's initial east credits. They can send in the
first cycle after the pin rises. New configuration values only take effect at a
core reset, so software that changes them must follow the writes with one. The
exact edges are in the interface description, section Resets.

A configuration reset alone leaves traffic running. The AXI master must reset
with it or abandon any transaction that it had open.

Power
=====

The block is fed on M9 at the parent's power bumps, at the feed points given in
the specification, section Power grid, and the parent must land its VDD and VSS
bumps there. Of the 3 % of 0.63 V allowed at SS, the block holds its own drop
from those points to any cell within its share. The parent's drop from its
bumps down to our M9 must stay within the rest, 0.5 % of 0.63 V (3.15 mV). The
block uses M8 and M9 for its own supply mesh and M1 to M7 for signals, so the
parent routes no signal over it below the pad layer.

Hand-off views
==============

We hand off two builds, one signed off on the installed kit and one closed by
ECO on the updated kit, with macros, pins and outline unchanged between them.
The Makefile builds every view from a clean checkout, as the README says.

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
     - Outline, pins as listed above, VDD and VSS on M9, obstructions on
       M1 to M9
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

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 15 holds the clk_cfg
registers and chains 0 to 14 the clk_core registers, balanced within one flop.
The order of the flops within each chain is the one in the hand-off netlist,
since the chains are stitched by location. The ECO changes no sequential cell,
so both builds share that order. Chain lengths are in the README table.

To shift, the tester holds ``scan_en`` at 1, which also opens every clock gate,
and runs both clocks at 10 ns. The reset pins do not matter while shifting,
because both resets are synchronous and the scan input takes the flop's data
path. In function ``scan_en`` must be tied to 0.

What the SMs must do
====================

* Use a response credit in the cycle in which it appears. The block loads the
  credit at edge 3 for a flit that it took at edge 0 and expects the SM's next
  flit into that entry at edge 4, which makes the four-cycle loop. A slower SM
  gets less than RSP_DEPTH/4 flit per cycle from one stream.
* Send only with a credit. A flit sent without one is dropped.
* Send on the normal VC and fall back to the escape VC only when the normal
  one has no credit, and never for an atomic result.
* Return every atomic result with bit 57 set, on the VC of the request, and
  put their own number in the source field of every request.
* Take every delivery at once, since the east ports have no ready, and return
  one east credit for each entry that they free.
* Share ``rst_core_n`` with the block, as described above.
