Scan chains in clock tree order
===============================

The chains are stitched by location after the first global placement, before
any clock tree exists. Once the tree is built, two neighbouring flops of a
chain usually hang on different leaf nets, often behind different clock gates
or branch buffers. With 5 % OCV on the part of the clock path that they do not
share, many shift hops miss hold, and hold repair pays for them with buffers.
Release 1.2 holds 8,991 instances named ``hold*``, and 3,806 of them feed only
SI pins (counted in its ``final.v`` by following each hold cell's output
through further hold cells to the pins that it reaches).

Fix
---

``flow/cts.tcl`` now calls ``scan_restitch`` (``flow/scan.tcl``) once the
trees and the clk_cfg padding stand, before repair. It walks each clock tree
from its port through buffers, inverters and clock gates, and orders the
flops depth first: clk_cfg into chain 0, then clk_core by branch, clock gate
and leaf net. At every net the next subtree is the one whose centre lies
nearest, and the flops of one leaf follow a short path. The clk_core order is
cut into chains 1 to 15 whose lengths differ by one at most, and the pieces
are matched to the ``scan_in`` and ``scan_out`` pins that lie nearest to
their ends. Every SI moves to its new predecessor's QN, the old chain ends
and any buffer left driving nothing are removed, each chain gets its new end
(inverter for an odd length, AND2 with ``scan_en``), and
``scan_chains.txt`` is written again. It now describes the routed netlist,
not ``placed.v``. The crossings before and after go to the log and to
``reports/scan_order.rpt``. ``scan_stitch`` and ``scan_restitch`` share the
code that connects the chains and builds their ends. On one global placement,
the new ``scan_stitch`` and release 1.2's gave the same listing and the same
netlist.

Runs
----

All runs start from release 1.2's synthesized netlist, commit ``df6e2ca``,
with uncommitted changes in the working tree besides this one (port register
boxes in the floorplan, clustering of the gated trees, the SRAM clock aim,
delay cells in hold repair)::

    checks/floorplan_check.py     | 114 +++++++++
    flow/cts.tcl                  | 104 +++++---
    flow/eco.tcl                  |   4 +
    flow/floorplan.tcl            | 215 ++++++++++++++++-
    flow/route.tcl                |   2 +-
    flow/scan.tcl                 | 549 +++++++++++++++++++++++++++++++++++++-----
    flow/settings.tcl             |  20 +-
    flow/setup.tcl                |  12 +
    tests/test_floorplan_check.py | 182 ++++++++++++++

Run S2 is ``make route BUILD=<scratch>`` on that tree (floorplan 7 s,
placement 74 s, clock tree 78 s, routing 55 s, 8 threads). Run C2 is the
control: the same tree with the restitch block taken out of
``flow/cts.tcl``, its clock tree and routing scripts run by hand in the
router on S2's placed database. C2 keeps the chains of that database, which
are S2's chains before the restitch.

From S2's ``reports/scan_order.rpt``::

    consecutive scan flops on different clocks, branches, clock gates and leaf nets,
    and their distance summed over all chains
                clock   branch     gate     leaf  distance um
    before          0     1976     8396     9098        21325
    after           0       16      421     1277        29750
    chain 0: 185 clk_cfg flops, chains 1 to 15: 925 to 926 clk_core flops
    clk_core flops on 16 branches and behind 349 clock gates, 1281 leaf nets in all
    0 of 16 chains start on a flop in a placement region

The flops of each leaf net follow one another, so the 1,281 leaf nets give
1,277 leaf crossings. The clk_core order passes each of its 16 branches once,
which makes 15 branch crossings, since the balance fixes where the chains are
cut. The 16th comes from the rule that chains start outside the placement
regions (see below): the same restitch on S2's tree database without that
rule gave 15 branch and 1,277 leaf crossings, with 5 chains starting in a
region. Chain 0 holds 185 flops, chains 1, 2, 4, 7, 8, 11, 13 and 14 hold 926
and the others 925.

The release build of 1.3 (commit d0d2ad0, with band 0's crossbar boxes moved
and the SRAM feeds changed) gives from its own report::

                clock   branch     gate     leaf  distance um
    before          0     1792     8455     9066        20476
    after           0       16      421     1264        30163

Before repair, on the tree database that ``flow/cts.tcl`` writes, the SI
pins fed by another flop were timed over both corners against the tree
stage's hold margin of 10 ps:

================================  =============  ==============
SI hops before repair             C2             S2
================================  =============  ==============
hops                              13,947         14,052
below the 10 ps margin            2,592          9
worst hop                         -24.1 ps       -7.8 ps
worst chain head (from scan_in)   -59.6 ps       -59.9 ps
================================  =============  ==============

C2 counts fewer hops because 105 of its SI pins sit behind buffers from
placement repair and are counted with the chain heads. The routed builds, with our timing on extracted parasitics:

================================  ==============  ==============  ==============
Routed build                      Release 1.2     C2              S2
================================  ==============  ==============  ==============
cells named ``hold*``             8,991           6,022           2,626
of which feed only SI pins        3,806           3,886           52
clk_core setup, SS                +49.6 ps        +28.3 ps        +42.4 ps
clk_core hold, SS / FF            +16.3 / +9.9    +29.3 / +8.7    +30.7 / +8.6
clk_cfg hold, SS / FF             +35.8 / +11.6   +30.9 / +10.9   +30.9 / +11.3
cell area (route log)             13,254 um2      12,824 um2      12,607 um2
routed wire                       592,643 um      553,258 um      570,790 um
vias                              712,983         674,831         663,816
gcells over derated capacity      18              11              4
router violations                 0               0               0
================================  ==============  ==============  ==============

The restitch takes 3,396 hold cells out of C2 and 217 um2 of cell area. It
costs 17.5 mm of routed wire (3 %), because the leaves of the tree overlap in
space and a chain that finishes one leaf before the next one jumps further
than a chain stitched by location.

First attempt
-------------

Run S1, on an earlier state of the same working tree, started every chain at
the tree order's end nearest its ``scan_in`` pin. Chain 0 then began at
``u_config.write_word_q[8]``, inside the south port box. A chain head needs
hold cells behind ``scan_in`` like any input, and two of them took sites that
the AXI write registers needed. Repair found no room left in the rows for
more hold cells there, and the routed build missed hold::

    u_config.write_data_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  324.39  299.50  -24.89 (VIOLATED)
    g_port[3].u_port.rsp_valid_q$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)  332.99  327.41   -5.57 (VIOLATED)

Its control C1 met hold with 4,410 hold cells, S1 had 2,000. Since then a
chain that starts in a placement region is turned round, or, when both its
ends lie in regions, starts at its first flop outside them.

Checks
------

On S2's routed build:

- ``make scan-sim`` with ``NETLIST`` set to ``final.v`` and
  ``SCAN_LISTING`` to its ``scan_chains.txt``: the netlist's chains match
  the listing, and ``SCAN PASS: 16 chains, 990 shift cycles``.
- ``make scan-sim-selftest`` on the same files fails on the cut chain and on
  the cut scan enable, as it must.
- ``checks/floorplan_check.py`` on ``final.def``, with ``floorplan.def``:
  every rule passes, the scan rule with ``16 chains, chain 0 185 clk_cfg
  flops, chains 1-15 925-926 clk_core flops, none inverts end to end``.
  ``tests/test_floorplan_check.py`` now shows that rule failing on a layout
  whose clk_core chains hold 2 and 4 flops, and passing at 2 and 3.

Not run on S2: the sign-off command, equivalence of the routed netlist,
shift-mode timing after the tree (``timing_shift.rpt`` is written at placement
only), the hand-off views and the ECO. ``make route`` stopped at the picture,
where ``flow/picture.tcl`` did not yet know the new ``ports_*`` placement
groups (since mended). The release build of 1.3 is the same layout as S2 and
was signed off with all of these (``runs/signoff_release.rst``, section
Release 1.3). Its review worked shift at FF and SS on it (DR-48 and DR-49 in
the design review): shift hold equals func hold at every endpoint, so the
func repair covers it. The chain heads lie 10 to 203 um from their
``scan_in`` pins, since the pieces are matched to the pins by both end wires.
