Hold margins
============

Hold repair runs after the clock tree and again on the global routes, and each
call keeps a margin on top of the 8 ps of hold uncertainty. Release 1.2 used
10 ps at both. For release 1.3 we measured what each later stage takes from the
ends that sit near the margin, and derived the margins from that
(specification, section Hold repair): 10 ps after the tree and 7 ps at the last
repair.

How it was read
---------------

Every endpoint's worst hold slack at FF was written at five points of one
build, with ``report_checks -path_delay min -format end`` over all 30,247
endpoints:

.. list-table::
   :header-rows: 1

   * - Point
     - Database and parasitics
     - Session
   * - tree
     - ``cts.odb`` (after the tree's repair), placement parasitics
     - FF Liberty alone
   * - global route
     - the route script run to the end of its repair on ``cts.odb``,
       global route parasitics
     - the flow's own, both corners loaded
   * - own extraction
     - ``final.odb`` with ``final_FF.spef``
     - FF Liberty alone
   * - sign-off extraction
     - ``final.odb`` with the sign-off run's ``parasitics/FF.spef``
     - FF Liberty alone
   * - kit update
     - ``final.odb`` with the update's FF Liberty and a SPEF extracted with its
       rules
     - the update's FF Liberty alone

The route script writes no database of its global routes, so that point was
made by running the script again up to its repair on the same tree database.
The flow is deterministic at a fixed thread count (the clean clone's
``cts.def`` equals the working build's byte for byte), so this gives the
build's own global routes. Each loss is the change of one endpoint's slack
between two points, over the ends within 15 ps before the change. Our session
with the sign-off's SPEF reads the worst FF hold 0.3 ps below the sign-off's
own figure on release 1.2 (8.54 against 8.8 ps).

Release 1.2
-----------

Release 1.2's routed build (clean clone of 4eb97bb), with its sign-off record
run's SPEF and the kit-timing SPEF of the updated rules. This table set the
margins.

.. list-table::
   :header-rows: 1

   * - Change
     - Ends within 15 ps before
     - Largest loss (ps)
     - 99.9th percentile (ps)
   * - tree to global route
     - 4,101
     - 2.7
     - 1.7
   * - global route to sign-off extraction
     - 2,697
     - 4.1
     - 3.7
   * - global route to own extraction
     - 2,697
     - 3.5
     - 3.1
   * - installed kit to kit update
     - 3,281
     - 2.2
     - 0.7

The last repair covers 4.1 + 2.2 = 6.3 ps and keeps 7 ps. The repair after
the tree covers 2.7 ps more and keeps 10 ps. Ends that sat 15 to 25 ps away lost
up to 10.1 ps from global route to sign-off, but they start that much higher.
On the global routes release 1.2's repair found 124 ends under its 10 ps margin
(the worst at +5.5 ps) and added 1,096 buffers for them.

Release 1.3
-----------

The same points on the first routed build of release 1.3 (commit 6dbd607),
with the SPEF of a sign-off record run on a clean clone of f9b57df, whose
layout is the same, and the ECO build's SPEF, which is the same layout
extracted with the update's rules. The release build moved band 0's crossbar
boxes and the SRAM clock feeds after this, and was not measured again.

.. list-table::
   :header-rows: 1

   * - Change
     - Ends within 15 ps before
     - Largest loss (ps)
   * - tree to global route
     - 225
     - 2.9
   * - global route to sign-off extraction
     - 49
     - 1.2
   * - global route to own extraction
     - 49
     - 0.7
   * - installed kit to kit update
     - 52
     - none (the worst change is a gain of 0.1 ps)

With the chains along the tree, the SRAM clocks early and the delay cells, few
ends sit near the margin, and they lose less. The worst hold at FF reads
8.80 ps at the tree, 10.89 ps after the repair on global routes, 10.65 ps with
our extraction, 10.11 ps with the sign-off's and 10.75 ps on the updated kit.
The 7 ps margin therefore had about 6 ps to spare on that build. We kept it,
since the release 1.2 population is the larger one and a later netlist may put
more ends near the margin again.

The flow's own reports load both corners in one session. In them the west
input gate enables read about 4 ps lower at FF than in a session of one corner
(+8.61 against +12.89 ps at ``g_port[6].u_port.u_req_input_gate.u_icg/ENA``,
design review DR-43), so the flow repairs those ends a little further than
sign-off needs.

Not checked
-----------

The global route point is read inside the flow with both corners loaded, not in
a session of its own. The losses at SS, where hold also has to hold, were not
measured; sign-off's SS hold is well above FF's on both builds. The population
of release 1.3 is too small for a percentile.
