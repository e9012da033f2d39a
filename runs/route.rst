Routing
=======

dsmc is routed by ``flow/route.tcl`` on the database with its clock trees
(``make route``, then ``make views`` for the hand-off views, see
``tools/README.rst`` for the tools behind them). Signals and clocks use M2 to
M7, and M8 and M9 carry only the supply mesh. The stage repairs setup and hold
on the global routes at SS and FF, places fill (decap and filler cells in all
three thresholds, because a row takes the implant of its neighbours), routes
in detail and writes the database, DEF and netlist before it extracts the
parasitics for both corners. KLayout then streams the GDS from the DEF with
the kit's cell layouts as instances, and leaves ``fakeregfile_128x64`` as an
empty cell, since the kit has no layout for it.

Results
-------

Figures of the current build, run R10 below (release 1.2, from ``make route``
at 6 threads on commit ``a5146fc``, whose RTL, constraints and flow the later
commits keep; a copy of the working tree at 6 threads gave the same DEF byte
for byte).

================================  ==============================
Item                              Routed layout
================================  ==============================
Cells in the netlist              72,399 (fill and taps aside)
Cell area, utilization            13,254 um2, 59 %
SLVT cells                        5,874 (8.1 %)
Cells banned by the kit update    0
Global route overflow             0 gcells
Router violations                 0
Antenna violations                0 (the kit has no antenna rules)
Wire length                       592,643 um, 712,983 vias
================================  ==============================

Timing on extracted parasitics, with 5 % OCV and 30 ps setup and 8 ps hold
uncertainty. The kit has one set of extraction rules, so both corners use the
same parasitics.

============================  ==========  ==========
Worst slack (ps)              SS          FF
============================  ==========  ==========
clk_core setup                +49.6       +243.6
clk_core hold                 +16.3       +9.9
clk_cfg setup                 +236.7      +340.9
clk_cfg hold                  +35.8       +11.6
============================  ==========  ==========

Setup TNS is 0 at both corners. At the port registers the clock report gives:

============================  ==========  ==========
Port registers                SS          FF
============================  ==========  ==========
clk_core mean arrival         331.1 ps    203.9 ps
clk_core skew (max - min)     20.3 ps     21.4 ps
furthest from the mean        12.8 ps     13.5 ps
clk_cfg insertion, all regs   329.2 ps    193.9 ps
============================  ==========  ==========

Every port register lies within 30 ps of the mean at both corners, so
``checks/clock_report.tcl`` passes. The same script failed on a tree whose
branches were left unpadded (see the clock tree record).

Run times
---------

On 8 threads, from ``build/pnr/logs/times.txt``:

============================  ========
Stage                         Wall time
============================  ========
Floorplan                     7 s
Placement                     48 to 74 s
Clock tree and repair         53 to 83 s
Routing, fill, extraction     55 s (detailed routing 17 s)
GDS merge                     about 10 s
LEF and two Liberty views     22 s
Clock report, each corner     8 to 10 s
============================  ========

Runs
----

===  =================================================  ==========  ========  ========  ========  ===========  =======  ========
Run  change                                             stage       SS WNS    SS TNS    FF hold   overflow     DRC      area um2
===  =================================================  ==========  ========  ========  ========  ===========  =======  ========
R1   first route script                                 fill        not read  not read  not read  2 (derated)  not run  12,666
R2   fill in every threshold, overflow gated on tracks  extraction  not read  not read  not read  0            2,044    12,752
R3   M5 blockage along the SRAM pin columns             routed      +7.8      0         +9.5      0            0        12,752
R4   a buffer at every data port                        routed      +13.5     0         +8.7      0            0        12,851
R5   new RTL and scan stitch, dead ties removed         routed      +57.3     0         +8.9      0            0        12,897
R6   scan_out buffers, clk_cfg balanced after repair    routed      +63.7     0         +7.3      0            0        12,869
R7   response credit from the arbitration result (RTL)  routed      +55.4     0         +2.9      0            0        12,910
R8   kit update's AOI and OAI cells offered (1.1)       routed      +10.9     0         +6.5      0            0        not read
R9   repair keeps 20 ps of setup in hand                routed      +27.4     0         +9.7      0            0        13,110
R10  escape priority RTL, fixed pin order (1.2)         routed      +49.6     0         +9.9      0            0        13,254
===  =================================================  ==========  ========  ========  ========  ===========  =======  ========

Overflow counts gcells over the real tracks, except in R1. WNS and hold are in
ps on extracted parasitics, area is cell area after routing.

**R1, fill and overflow.** Global routing left two gcells on M5 one track over
their derated capacity, beside the odd SRAM column, though both still had
free tracks.

Less derating on M5 (0.2) moved the excess to M6 over the top SRAMs (5 gcells),
and 0.2 everywhere left 4. The router always leaves a few gcells one track
over the derated figure, which the derating's spare tracks take, so the flow
now counts gcells over the real tracks and stops before detailed routing if
there is any. Fill then stopped, finding no filler for the LVT implant,
because the rows hold cells of all three thresholds and we offered RVT fill
alone.

**R2, the SRAM pin mouths.** Detailed routing stalled at 2,044 violations, all
but a few on M4 at the pin edges of the eight SRAMs. The router gave up
after five rounds, and a typical marker read::

    violation type: Short
        srcs: net:_014303_ net:VSS
        bbox = (16.5600, 2.7840) - (16.5960, 2.8080) on Layer M4

and extraction refused the result, counting 169 faults in the layout. An
SRAM's signal pins are 24 nm squares on M4, and its M4 supply rails stop 24 nm
short of them. The router reached the pins by a via from an M5 track that
crosses the pin column, and a pin alone is too small for the M4 area rule
(0.002 um2), so it added an M4 patch running back into the macro, over the
rail ends. The mix was 676 spacing, 871 end-of-line, 212 corner and 153 short
markers.

**R3.** An M5 routing blockage, 80 nm either side of each SRAM's pin column,
takes the via access away. Every pin is now reached on M4 from outside the
macro, where the wire carries the area, and routing closed in five rounds with
no violation.

**R4.** A port fed a register pin directly (``west_req_flit[5]`` into
``g_port[0].u_port.req_flit_q[5]``), and the outputs were driven by the
registers' inverters. The clock tree stage now puts a buffer on every data
port first, which added 2,284 BUFx3 cells, SLVT by the repair's choice. Setup
improved by 6 ps, and the port-register skew grew from 25 to 34 ps at SS,
since the legalizer moved the port registers a little.

**R5.** The full sign-off ran on R4 and found the scan_out ports driven twice in
the netlist that it writes from the DEF (see its record). The clock tree stage
now first removes every buffer and tie cell that drives nothing, 16 buffers and
15 ties here. The same build took up the RTL and scan stitch that had changed
in the meantime, which synthesis rebuilt to 51,260 cells and 13,900 registers,
and clk_cfg is now padded until it is no earlier than clk_core (nine pad
buffers). Setup at SS rose to +57.3 ps, and hold at FF stayed at +8.9 ps by our
own timing.

**R6.** The new scan stitch gates each scan_out with scan_en, so scan_out is
constant in function and the port buffering passed over those 16 ports. The
sign-off then failed ``electrical: port_buffers`` on them, and the clock tree
stage now buffers every output that logic still drives. In the same build the
clock report, which had compared the means of the port registers alone, failed
clk_cfg at FF (31 ps early), because repair after the tree made clk_core
30 ps later. It now compares the mean insertion over all registers of each
clock, and the flow pads clk_cfg again after repair, to half a pad late at SS.

**R7.** The west response credit register now loads from the response
allocator's arbitration result at the grant edge (DR-23 in the design review),
so the arbitration result must reach the west edge in the allocation cycle.
The worst of those 16 paths has +95 ps at SS in our own timing of the routed
database, against +100 ps on the allocator's own grant registers. The worst path of the block is
still the allocator's queue update (+55.4 ps, against +63.7 ps in R6), and
hold at FF came out at +2.9 ps by our own timing on an input register. The
sign-off slack check on this database read +71.3 ps of setup and +7.0 ps of
hold, and the kit-update timing +48.1 ps of setup.

**R8, release 1.1.** Synthesis was offered the kit update's AOI and OAI cells
of five or more inputs, of which AOI221x1 is the only one that the design's
own bars leave. It chose none, but the netlist changed (52,893 cells against
52,795, synthesis run record), and so did the layout. Repair, which aims at
zero slack, left the worst path at +10.9 ps: a 32-bit event counter's
increment, ``u_counters.g_counter[3].value_q[0]`` to ``value_q[31]`` through
27 gates, with its capture clock 51 ps earlier than its launch clock and
46 ps of that back as reconvergence pessimism. With the updated extraction
rules the ECO's timing read +4.7 ps there. Release 1.0's layout had kept more
from the same repair (+58.5 ps in sign-off), and the kit update took 10.6 ps
of it (+47.9 ps on the ECO build).

**R9.** Repair after the tree and on the global routes now aims at 20 ps of
setup slack (``setup_margin`` in ``flow/settings.tcl``), which covers the kit
update's loss with room for the few ps between our timing and sign-off's. The
worst path came out at +27.4 ps (+22.1 ps with the updated rules), hold at FF
at +9.7 ps, and the cell area grew to 13,110 um2. R9 is the routed build of
release 1.1.

**R10.** Release 1.2's RTL (escape at fixed priority, a claim per VC, the
hold's limit flags, 32 more flops in the atomic tracker) and the fixed pin
order, with the flow and margins of R9. Synthesis gave 53,656 cells by the
script's count (53,664 by the tool's) against 52,893. The worst setup path is now a response allocator queue entry at
+49.6 ps, and the 32-bit counter increment that limited R9 sits at +56.9 ps;
hold at FF is +9.9 ps. Hold repair added 8,985 buffers in all (7,887 after
the tree, 1,098 on the global routes), against 8,701 in R9. The SLVT share
rose from 4.8 % to 8.1 %, which repair chose on the longer paths. R10 is the
routed build of release 1.2.

Not checked here
----------------

The GDS merge reported every master found but the SRAM. The KLayout deck and
LVS run only in the sign-off, which has its own record. The SRAM timing rests
on its typical-only model with a 10 % derate, so every SRAM path figure is an
estimate.
