Fixed pin order
===============

Up to release 1.1 the floorplan held each SM's west and east pins to its band
and each south group to a span, and the pin placer chose the order inside them
from the netlist. The order therefore moved between releases 1.0 and 1.1 and
would move at any rebuild, and bits came out of order along the edge. SM 0's
response flits, for example, read ``west_rsp_flit[55:50, 4, 49:40, 3, 39:30,
...]`` in the 1.1 pin table. A parent that places 18 of these blocks beside its
SMs cannot plan its buses on an order like that.

Fix
---

The floorplan no longer runs the pin placer. It places every pin with its own
``place_pin`` at a place worked out from its band or span, its slot in a fixed
sequence and a pitch of 0.096 um, snapped to a track of its layer. Each band
holds request flits 0 to 63, valid, VC and the two credits, then the response
channel the same way, from its south end and centred in the band. The east edge
uses the west edge's heights. Neighbours alternate between M4 and M6 on the
sides and between M5 and M7 on the south edge, because 0.192 um is the smallest
distance that is a whole number of tracks on both layers. The AXI4-Lite
channels run in bus order on either side of the clocks and resets at the
middle of the spine, and the scan pairs stay one to each fifteenth of the south
edge. The floorplan stops with an error if any signal port is left unplaced,
lies off the west, east or south edge, comes within 1 um of a corner or touches
another pin on its layer. The sequences and the pitch derivation are in the
specification, section Pins, and the integration notes, section Pins.

Every one of the 2,319 signal pins moves from its 1.1 place, by 6.5 um along
the edge at the median and 18.7 um at most, and 1,121 change layer. All stay on
their edge and in their band.

Run
---

Both floorplans were placed from one synthesis of the committed RTL of release
1.1, each in a build folder of its own with ``make floorplan place`` on four
CPUs. The 1.1 run used the committed ``flow/floorplan.tcl``, and its global
route gives the same wire length and overflow as the release build's own
placement log, so it is a fair reference. The port figures come from a timing
session on each placed database with the flow's setup, the functional
constraints and global-route parasitics at SS, taking the worst setup path
from or to each group of ports.

From the router's final report of the new placement:

::

    M4              542126        194006           35.79%             1 /  0 /  1
    M6              411361        147923           35.96%             0 /  0 /  0
    M7              371752        103495           27.84%             0 /  0 /  0
    Total          3073722        923064           30.03%             1 /  0 /  1
    Tightest area (77.5, 94.6) (79.8, 96.9) um: 105% of what detailed routing can fill

Results
-------

Setup slack is in ps at placement, with ideal clocks. Every port group keeps
more than 200 ps beyond its budget.

======================  ==========  ============  ============
Figure                  Budget      1.1 order     fixed order
======================  ==========  ============  ============
west data in            450 ps in   +398.5        +400.3
east credits in         500 ps in   +384.0        +379.8
east data out           450 ps out  +337.9        +343.1
west credits out        400 ps out  +289.4        +235.9
AXI4-Lite in            800 ps in   +563.6        +563.4
AXI4-Lite out           800 ps out  +1,028.6      +1,027.3
worst setup, all paths              +31.0         +37.6
TNS                                 0             0
wire length (um)                    653,832       649,592
final HPWL (um)                     489,848       487,109
overflow, M2 to M7                  21            1
die above 100 %                     1.5 %         1.8 %
utilization                         51.1 %        51.1 %
======================  ==========  ============  ============

The only port group that lost more than a few ps is the west credits. Its
worst path in both runs starts at ``g_port[5].u_port.west_req_credit[1]``,
which the placer puts in the spine, 81 to 83 um from the west edge, and drives
the pin through three inverters. ``west_req_credit[11]`` moved 11.6 um north to
128.06 um and the register moved 18 um north, so the path grew by 53 ps. The west credit registers are not held to their bands in either
floorplan (half of them lie more than 28 um from the edge in 1.1 and 39 um in
the new one), which is a larger effect than the pin order.

Checks
------

``make floorplan-check`` passes on the new placement, and the sign-off
command's early run on the placed DEF gives SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing. The pins in the floorplan
DEF and the placed DEF are identical, all FIXED. Read in edge order, every band
on both side edges holds the sequence above, with M4 and M6 alternating and the
east heights equal to the west ones. The 1.1 release build's floorplan and
routed DEFs also hold the same pins, so the flow does not move pins after the
floorplan, and the pin tables in the integration notes were written from the
placed DEF under the routed DEF's name. ``make pin-table`` passes against them
and fails, rewriting the table, when one row of a copy of the notes is changed.
The floorplan's own check stopped the stage, as it should, on a copy of the
script that left out ``scan_out[15]`` and on one that put it on the track of
``scan_in[15]``.

Not checked
-----------

Clock tree, routing, hold repair and sign-off were not run on the new pins.
They come with the full rebuild of release 1.2, which will also give the
routed pin figures, the LEF and the run table's row. Hold slack at placement is
not judged because hold is repaired after the clock tree. The router's pin
access on the alternating layers is only seen through global routing here.
