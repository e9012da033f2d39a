Port registers beside their pins
================================

The port budgets in the specification (section Timing budgets) leave room for
a buffer and a short wire between each port register and its pin. Release 1.2
held only the east output registers to their bands, by name, and the placer
took the other port registers toward their logic. The west credit registers of
SM 7 went into the spine, 103 um from their pins, the response flit registers
of the odd ports moved toward their SRAMs in the second column (up to 58 um),
and the AXI read data registers 0 to 7 sat 42 to 47 um up the spine.

Fix
---

The floorplan now finds the port registers by query and holds them in a box
beside their pins. A port register is a register or clock gate that its pin
reaches through buffers and inverters alone, or through one more gate whose
other inputs come from a reset port. The second case covers the valid and
credit input registers, which the slices clear with ``rst_core_n``. A register
behind any other logic is no port register and is held by its budget alone,
such as the AXI address decode. Clock, reset and scan ports have none. The
buffers, inverters and reset gates on the way go into the same box. A register
that ports of two boxes reach stops the floorplan, and so does a west band
without port registers (seen once, on a copy of the script that looked for pins
``DX`` and ``ENAX``).

==========  ===========================================  =====================
Box         Place                                        Holds
==========  ===========================================  =====================
west band   the whole band, from the lane to the SRAM    136 registers, 2 clock
            halo (x = 2.27 to 6.78 um)                   gates, 2 reset gates
east band   the existing east box, ending at the lane    136 registers and the
                                                         rest of that output
south       two boxes beside the AXI pins, 8.64 um deep  60 registers
            and 2 um clear of the clock pins
==========  ===========================================  =====================

The west strip between the edge and the SRAM column is only 4.4 um wide, so a
west box takes the whole band and not only its 13 um of pins. Each box keeps a
lane of 1.19 um beside the pins for the port buffers that the clock tree stage
adds.

The first run with boxes (P1) left the lanes open. The placer filled them with
logic, and hold repair then had no room to size the port buffers or add delay
cells beside them. From its route log and the FF timing report:

::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.
    u_config.write_data_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  192.64  174.51  -18.13 (VIOLATED)
    g_east[5].u_east_port.rsp_credit[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  209.38  191.89  -17.49 (VIOLATED)

Twenty port paths missed hold, every one ending at a valid, credit or AXI
register in the new boxes, where a run without boxes on the same copy of the
tree met hold at +8.7 ps. Soft placement blockages now cover the lanes, which
keeps the placer out and leaves them to the port buffers and to repair after
the clock tree (P2). After placement the lanes hold 9 to 13 % of their area
(end caps included). After routing the west lanes are 57 % full with port
buffers and delay cells, and the east lanes 26 %.

Runs
----

The runs start from release 1.2's synthesized netlist. "base" and P2 ran on one
copy of the working tree at ``df6e2ca``, which held uncommitted changes to the
clock tree, scan and hold repair scripts. "base" had the floorplan script and
placement region settings of ``df6e2ca``, and P2 had the boxes, lanes and
blockages. P1 ran on an earlier copy of the same tree, and the rows for 1.2
come from the release build. Every run used ``make place`` and ``make route``
with 8 threads.

Slacks come from a timing session on each database with the flow's setup and
the functional constraints, at SS for setup: global-route parasitics with ideal
clocks at placement, and the extracted SPEF at SS and FF after routing. Each
figure is the worst path from or to one group of ports. Distances are from the
cell's centre to its pin, along x plus y.

Port register distance at placement, median and largest, in um:

=========================  =============  =============  =============
Group (registers)          1.2            base           P2
=========================  =============  =============  =============
west flits (1,024)         6.0 / 58.1     6.0 / 58.5     5.9 / 15.2
west valid, gates (32)     13.6 / 46.8    13.9 / 48.1    10.2 / 17.5
west VC (16)               7.2 / 46.0     7.4 / 44.6     8.5 / 14.1
west credits (32)          29.2 / 102.7   29.2 / 101.6   10.2 / 22.0
east flits (1,024)         14.7 / 23.5    14.8 / 21.8    14.5 / 20.8
east valid, VC (32)        16.1 / 22.5    15.9 / 23.1    15.2 / 25.0
east credits (32)          10.8 / 17.4    10.2 / 18.4    9.9 / 15.9
AXI (60)                   4.5 / 47.2     4.5 / 47.4     5.3 / 12.6
=========================  =============  =============  =============

By band, the largest west distance in 1.2 ran from 32.5 um (band 5) to
102.7 um (band 7), and bands 1 and 7 were set by credit registers (95.8 and
102.7 um). In P2 the largest west distance of a band lies between 15.2 and
22.0 um, and that of an east band between 18.3 and 25.0 um. The routed
layouts give the same largest figures.

Setup slack of the port paths, in ps:

=================  ======  ========  ========  ========  ========  ========  ========
Group              Budget  1.2       base      P2        1.2       base      P2
                           placed    placed    placed    routed    routed    routed
=================  ======  ========  ========  ========  ========  ========  ========
west data in       450     +402.0    +404.5    +434.2    +217.7    +186.7    +238.8
east credits in    500     +383.1    +383.6    +388.2    +253.0    +219.4    +230.9
east data out      450     +337.1    +338.2    +347.2    +281.8    +228.4    +250.1
west credits out   400     +241.4    +199.6    +416.4    +199.0    +128.1    +276.1
AXI in             800     +604.6    +571.4    +595.2    +550.1    +561.7    +531.3
AXI out            800     +1,004.9  +1,006.9  +1,022.0  +960.7    +940.3    +963.8
=================  ======  ========  ========  ========  ========  ========  ========

The AXI input group loses 30 ps after routing. Its worst path runs from
``cfg_araddr`` through eight to ten cells of the read address decode, which is
no port register, and the two builds end on different branches of that
decode.

Other figures of base and P2:

=======================================  ===============  ===============
Figure                                   base             P2
=======================================  ===============  ===============
worst setup at placement                 +29.5 ps         +64.6 ps
worst setup, routed (SS)                 +43.0 ps         +95.8 ps
worst hold, routed (FF)                  +10.4 ps         +11.1 ps
TNS                                      0                0
global route at placement, wire length   657,675 um       649,787 um
die above 100 % at placement             2.1 %            1.7 %
routed overflow, derated and real        1 and 0          2 and 0
router violations                        0                0
design area, routed (flow's report)      12,575 um2       12,583 um2
port registers from the clock mean, SS   12.7 ps          13.3 ps
port registers from the clock mean, FF   15.6 ps          16.0 ps
pin to first cell, west (median, max)    1.6, 20.7 um     2.9, 7.6 um
pin to first cell, east (median, max)    7.4, 13.7 um     6.8, 8.9 um
hold cells added (tree, route)           1,132 and 867    2,049 and 240
=======================================  ===============  ===============

The clock reports pass at 30 ps at both corners in both runs. After routing
the west boxes are 62 to 74 % full, mostly with scan flops and delay cells, the
south box 38 % and the east boxes 29 %.

P2 took 9 s for the floorplan, 135 s for placement (on a busy machine), 117 s
for the clock tree and 128 s for routing, of which hold repair on global routes
took 72 s. The base run took 7, 73, 88 and 52 s.

Check
-----

``make floorplan-check`` now holds every port register to 30 um from its pin.
A box spans its band's pins (13 um) and reaches at most 16.6 um in from the
edge, on the east side. The rule passes on P2's placement (2,252 registers,
the farthest at 25.0 um) and fails on 1.2's, with 121 registers beyond the
limit and SM 7's west credit register first. ``tests/test_floorplan_check.py``
runs the rule on a small layout, where moving the flit, valid or credit
register away fails it and a west port without a register fails it too, and on
a copy of the placed DEF with one flit register moved to the middle of the die.

Overlapping boxes
-----------------

The first record run of the release build (commit f9b57df) failed the sign-off's
placement check on eight cells::

    FAIL  placement    3 of 4 items passed, 87 s
            fail legal: check_placement: region placement (8): _059877_, _074862_ and 6 more

The two AXI boxes reach 11.07 um up from the south edge and crossed the bottom
of band 0's crossbar boxes, which start at 5.82 um. Eight cells of
``crossbar_req_0`` sat in the overlap, inside their own box and inside
``ports_south`` as well, which the legality check counts as misplaced. Our own
placement check never looked at regions. Band 0's crossbar boxes now start at
the top of the AXI boxes and keep their height, and ``make floorplan-check``
has a rule that no two regions overlap and that every group member lies inside
its own region and in no other. That rule failed on the release build with the
same eight cells. With the crossbar boxes moved, the next placement left one
crossbar gate across the edge between a request and a response box, whose
edges lay inside a site. The box edges are now snapped to the site and row
grid. ``tests/test_floorplan_check.py`` shows the rule failing on two
overlapping boxes and on a member outside its box.

Not checked
-----------

No sign-off run was made on P2, so the port budgets were read from our own
timing only. Equivalence was not proved again, although the boxes change no
logic. Both runs with boxes stop ``make route`` at the picture, because
``flow/picture.tcl`` expects every group to be an east or crossbar box, and the
clock reports were made through their own targets. The runs used one netlist
and one placement each. The input ports now reach their registers through the
port buffer and one to three delay cells, and the outputs through an inverter
and the port buffer, which the specification's "one buffer" does not describe.
