Hold repair by endpoint class
=============================

Hold repair runs after the clock tree (``flow/cts.tcl``) and again on the
global routes (``flow/route.tcl``). In release 1.2 it added buffers named
``hold*`` each time, until every endpoint had 10 ps of hold slack at FF and
SS. That build (commit 4eb97bb) holds 8,991 of them (6,043 BUFx2 and
2,948 BUFx4, all RVT), which take 741 um2 and 1.55 mW. This record sorts
those cells by the endpoints that they serve, to show which paths the hold
buffers are paid for.

How the cells are classified
----------------------------

``make hold-classes`` runs ``checks/hold_classes.tcl`` in the router twice and
then ``checks/hold_classes.py``. The first session reads ``final.odb``. It
follows the output of every hold cell through further hold cells and any logic
to the first register pin, SRAM pin or output port. For every register it also
writes the net at its clock pin (the leaf), the branch buffer above it
(``clk_core_west_N`` or ``clk_core_east_N``), its clock, and what drives its
SI pin, traced back through buffers and inverters. The second session reads
``cts_tree.odb``, the tree as it stands before repair, and times it as the
clock tree stage does (both corners, propagated clocks, placement parasitics,
the functional constraints read again). It writes the worst hold path at FF
of every endpoint. The script then applies these rules:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Class
   * - SI, fed from a register on the same leaf net
     - a
   * - SI, fed across leaves below one branch buffer
     - b, one branch (clk_cfg's tree has no branch buffers and counts as one)
   * - SI, fed from another branch
     - b, across branches
   * - SI, fed from a register of the other clock
     - c
   * - SRAM input
     - d
   * - SI at a chain head, or a D pin or clock gate enable whose worst hold
       path before repair starts at an input port
     - e
   * - D pin or clock gate enable, launched and captured by clk_core
     - f
   * - D pin or clock gate enable, launched or captured by clk_cfg
     - g
   * - output port
     - its own row

The register that feeds each SI pin is taken from ``scan_chains.txt`` and must
be the one found in the layout, or the script fails. A hold cell that serves
endpoints of several classes is counted in the class of its endpoint with the
worst slack before repair. In this build 20 cells serve more than one class.

The script also fails on a hold cell whose load it cannot place in a class,
on a missing file, and when the power table does not add up to the sign-off
report's total. ``tests/test_hold_classes.py`` shows each of these failures
on small inputs, and a pass on a good one.

Release 1.2
-----------

Run on release 1.2's routed build, commit 4eb97bb, with the tree database made
as described below and the per-instance power of that build's sign-off run
(``build/signoff/dsmc/power/instances.tsv``, SS, the workload run's activity)::

    make hold-classes BUILD=<scratch> PNR=<clone>/build/pnr \
        POWER_TSV=<release 1.2>/build/signoff/dsmc/power/instances.tsv

The tree session takes the constraints, the flow's setup and the hold margin
from the checkout that it runs in, so we ran it in the clone at 4eb97bb with
the new scripts copied in. It took 12 s and wrote ``hold_classes.rpt``, with
each cell's class in ``hold_classes.tsv`` beside it.

The block's power is the sign-off report's 88.816 mW. That is the 72.816 mW
of the per-instance table plus 2 mW for each of the eight SRAMs, which the
sign-off adds from ``power.macro_mw``, and the script checks the sum to
0.001 mW. The slack is at FF on the tree before repair. The last column
counts every endpoint of the class below the 10 ps margin on that database,
whether or not a hold cell serves it in the end.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
     - Area (um2)
     - Worst slack (ps)
     - Power (uW)
     - Share of block power (%)
     - Endpoints served
     - Endpoints below 10 ps
   * - a. scan SI, same leaf
     - 0
     - 0
     - 
     - 0
     - 0
     - 0
     - 0
   * - b. scan SI, one branch
     - 2,181
     - 159.02
     - -1.5
     - 107.2
     - 0.121
     - 2,180
     - 1,403
   * - b. scan SI, across branches
     - 1,570
     - 125.48
     - -27.0
     - 74.9
     - 0.084
     - 1,401
     - 1,128
   * - c. scan SI, across clocks
     - 0
     - 0
     - 
     - 0
     - 0
     - 0
     - 0
   * - d. SRAM inputs
     - 1,719
     - 148.35
     - -28.7
     - 293.6
     - 0.331
     - 618
     - 563
   * - e. input ports
     - 3,460
     - 303.29
     - -49.6
     - 1,072.9
     - 1.208
     - 1,141
     - 1,136
   * - f. register to register
     - 0
     - 0
     - 
     - 0
     - 0
     - 30
     - 0
   * - g. clk_cfg and between the clocks
     - 61
     - 5.26
     - -0.7
     - 0.2
     - < 0.001
     - 33
     - 20
   * - output ports
     - 0
     - 0
     - 
     - 0
     - 0
     - 0
     - 0
   * - all hold cells
     - 8,991
     - 741.41
     - -49.6
     - 1,548.8
     - 1.744
     - 5,403
     - 4,250

The input ports take the most. The 1,024 west flit registers were all below the
margin, at -32.1 ps at worst, and their 3,182 hold cells draw 1.03 mW, two
thirds of all the hold cells' power, as they carry the workload's data. The
path to the worst of them, timed at FF on the tree before repair, shows why.
The input is launched at the reference register's early clock arrival and
passes only its port buffer, while the port register is checked at its late
arrival, so 5 % OCV on both sides of a 200 ps tree stands against a 10 ps
path::

     175.90  175.90   clock network delay (propagated)
       0.00  175.90 v input external delay
       1.32  177.22 v west_req_flit[448] (in)
       8.27  185.49 v input9829/Y (BUFx3_ASAP7_75t_SL)
       0.03  185.52 v g_port[7].u_port.req_flit_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     ...
     208.29  208.29   clock network delay (propagated)
       8.00  216.29   clock uncertainty
       1.31  217.60   library hold time
     ...
             -32.08   slack (VIOLATED)

The rest of class e is small: 81 cells on the west valid and VC inputs, 69 on
AXI4-Lite, 63 on the 16 chain heads behind ``scan_in`` (the worst endpoint of
all, -49.6 ps), 60 on the east credits and 5 on the resets.

The scan cells are 42 % of the count but draw only 0.18 mW, about 0.05 uW a
cell against 0.31 uW on the input ports. No chain link between flops on one
leaf needed repair, and every scan hold cell sits on a link across leaves:

.. list-table::
   :header-rows: 1

   * - SI link
     - Links
     - Worst slack before repair (ps)
     - Below 10 ps
   * - chain head, from scan_in
     - 16
     - -49.6
     - 16
   * - same leaf
     - 4,257
     - 13.6
     - 0
   * - across leaves, one branch
     - 8,043
     - -1.5
     - 1,403
   * - across branches
     - 1,752
     - -27.0
     - 1,128

Chain 0 holds the clk_cfg flops alone, so no link crosses the clocks. No
register-to-register path on clk_core needed repair, and the 30 such endpoints
served are loads of cells whose worst endpoint lies in another class. Of the
8,991 cells, 7,893 were already in release 1.2's ``cts.def`` and 1,098 were
added on the global routes, 766 of those on scan links below one branch.

The database before repair
--------------------------

Release 1.2 was built before ``flow/cts.tcl`` wrote its tree ahead of repair,
so we made that database. In a clone of the repository at 4eb97bb, we added
``write_db $results/cts_tree.odb`` just before the repair section of
``flow/cts.tcl``, copied release 1.2's ``build/syn`` and ``build/pnr`` into the
clone, and ran the clock tree stage alone, with the command that ``make cts``
gives the router, at the flow's 8 threads (119 s). The clone's ``cts.def`` is
equal to release 1.2's (``diff`` finds nothing), and so are ``cts.odb`` and
``cts.v``, so the tree and its repair were reproduced. A second run at 4
threads, with a line added that prints the reference registers of the port
budgets, wrote the same ``cts.def`` and a ``cts_tree.odb`` equal byte for byte
to the first.

Release 1.3
-----------

The same target on release 1.3's routed build, from the clean clone of the
release commit (``d0d2ad0``), with the power of that clone's sign-off record
run (86.098 mW, equal to the report's). The tree database is the flow's own
``cts_tree.odb``. The last column counts the ends below the last repair's
7 ps margin, which the target reads from the settings of the checkout that
runs it (release 1.2's table counts them below 10 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells (1.2)
     - Hold cells
     - Area (um2)
     - Worst slack before repair (ps)
     - Power (uW)
     - Endpoints served
     - Endpoints below 7 ps
   * - a. scan SI, same leaf
     - 0
     - 0
     - 0
     - 
     - 0
     - 0
     - 0
   * - b. scan SI, one branch
     - 2,181
     - 20
     - 1.17
     - +9.7
     - 0.7
     - 20
     - 0
   * - b. scan SI, across branches
     - 1,570
     - 13
     - 0.76
     - -3.0
     - 0.3
     - 11
     - 2
   * - d. SRAM inputs
     - 1,719
     - 32
     - 2.03
     - +5.1
     - 9.9
     - 32
     - 5
   * - e. input ports
     - 3,460
     - 1,693
     - 141.02
     - -40.8
     - 240.7
     - 1,135
     - 1,127
   * - f. register to register
     - 0
     - 64
     - 3.73
     - +13.4
     - 2.3
     - 64
     - 0
   * - g. clk_cfg and between the clocks
     - 61
     - 81
     - 5.19
     - +0.7
     - 0.1
     - 61
     - 18
   * - all hold cells
     - 8,991
     - 1,903
     - 153.89
     - -40.8
     - 253.9
     - 1,323
     - 1,152

Each fix took the class that it aimed at. The chains along the tree took the
scan classes from 3,751 cells to 33, the SRAM clocks aimed at their input
registers took the SRAM inputs from 1,719 to 32, and the delay cells, each
worth two or three buffers, halved the input ports' count. The cells' area
fell from 741 to 154 um2 and their power from 1.55 to 0.25 mW. Hold repair
also sized 904 of the port buffers into delay cells, which the table does not
count, since they are not cells that repair added. The input ports are now
nearly all that is left: the input is launched at the reference register's
early arrival and checked at the port register's late one, so the 5 % OCV of
the tree stands against the port buffer alone. Useful skew that clocks the
west input registers early would take most of them, and was not tried.

What the figures do not cover
-----------------------------

The worst slack in the table is not the figure in the repair's own log, which
opens at -64.1 ps on ``u_config.cfg_wready`` SI with 4,170 endpoints to
repair. We timed a copy of the clock tree script with reports added just before
its hold repair. That endpoint reads -64.1 ps at SS and -34.3 ps at FF there,
the worst FF endpoint is -48.7 ps, and 4,170 endpoints are below 10 ps at FF.
The repair's first row therefore gives the worst slack over both corners. Our
database comes before ``repair_design`` and setup repair, and the constraints
are read again on the finished tree, which picks another reference register
for the port budgets (3.8 ps at that endpoint). Hence 4,250 endpoints and
-49.6 ps here against 4,170 and -48.7 ps in the run itself. At SS, 1,166
endpoints were below the margin before hold repair, and this record does not
break them down.

The power is the sign-off's at SS with the workload activity, without glitch
power, and the SRAMs' share rests on a typical-only model and the 2 mW figure,
so the shares are estimates. The shift mode is not looked at, since repair runs
in the functional mode alone. Whether a given hold cell could be removed or
replaced by a delay cell was not checked.

Release 1.4
-----------

``make hold-classes`` on the release build of 1.4 (a working build of commit
``8a19b54``, equal byte for byte to the clean clone's), with the power table
of that clone's sign-off record run. The count first failed on the four delay
cells that the route stage's ``scan_en`` repair adds at SE pins, which are no
endpoint of the functional timing, so the check now gives them a class of
their own.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (uW)
   * - input ports
     - 1,898
     - 154.9
     - 269.3
   * - register to register
     - 128
     - 7.5
     - 4.0
   * - SRAM inputs
     - 74
     - 4.8
     - 20.5
   * - clk_cfg and between the clocks
     - 65
     - 3.8
     - 0.1
   * - scan SI, across leaves and branches
     - 30
     - 1.8
     - 1.5
   * - ``scan_en`` to SE pins, in shift
     - 4
     - 0.2
     - 0.0
   * - all
     - 2,199
     - 172.9
     - 295.3

Against release 1.3's 1,903 cells, the SRAM inputs take 42 more under the
derated checks, register-to-register paths 64 more and the input ports 205
more, while clk_cfg takes 16 fewer and the scan links 3 fewer. The second
hold pass after the cells are moved ahead of the reset gates added 38 of
them, and this record does not separate the rest between the new placement
around the spares and the derated checks.

Release 1.5
-----------

``make hold-classes`` on a working build whose routed DEF equals the release
clone's byte for byte, with the power table and the scan listing of that
clone's sign-off record run. A first count on the working tree's own listing
failed on 46 cells, because a later make step there had rewritten the listing
at placement, before the route stage stitched the chains again; the clone's
listing matches the layout.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (uW)
   * - input ports
     - 1,828
     - 149.9
     - 261.6
   * - register to register
     - 195
     - 11.4
     - 6.4
   * - SRAM inputs
     - 172
     - 10.4
     - 45.9
   * - clk_cfg and between the clocks
     - 91
     - 5.3
     - 0.1
   * - scan SI, across leaves and branches
     - 36
     - 2.1
     - 0.8
   * - output ports
     - 2
     - 0.1
     - 0.8
   * - ``scan_en`` to SE pins, in shift
     - 1
     - 0.1
     - 0.0
   * - all
     - 2,325
     - 179.3
     - 315.6

Against release 1.4's 2,199 cells, the SRAM inputs take 98 more and
register-to-register paths 67 more, while the input ports take 70 fewer. The
two output-port cells, which release 1.4's build did not have, sit on
``west_rsp_credit[9]`` and ``west_req_credit[8]``; the paths from
``rst_cfg_n`` to the AXI valids took none. This record does not trace the
rest of the change, which comes with a new placement of the mended netlist.

Release 1.6
-----------

``make hold-classes`` on a working build whose routed DEF equals the release
clone's byte for byte (``78f7c6e3...``), with the power table of that clone's
sign-off record run. The power table adds up to the sign-off's 86.25 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (uW)
   * - input ports
     - 1,762
     - 142.5
     - 247.6
   * - register to register
     - 247
     - 14.4
     - 7.9
   * - SRAM inputs
     - 43
     - 2.8
     - 12.0
   * - clk_cfg and between the clocks
     - 119
     - 6.9
     - 0.1
   * - scan SI, across leaves and branches
     - 26
     - 1.5
     - 0.7
   * - output ports
     - 0
     - 0.0
     - 0.0
   * - ``scan_en`` to SE pins, in shift
     - 1
     - 0.1
     - 0.0
   * - all
     - 2,198
     - 168.2
     - 268.2

Against release 1.5's 2,325 cells, the SRAM inputs take 129 fewer and the
input ports 66 fewer, while register-to-register paths take 52 more and the
clk_cfg class 28 more. The new placement of the mended netlist and the repair
on global routes without buffering come together here, and this record does
not separate them.
