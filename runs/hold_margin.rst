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

Release 1.4
-----------

The release build of 1.4 is commit ``8a19b54``, made with ``make synth place
cts route views THREADS=8``. We measured it with ``make hold-margins``, which
runs the five sessions of ``checks/hold_margin.tcl`` on four threads and joins
them with ``checks/hold_margin.py`` (22 s in all). The sign-off SPEF is the
``parasitics/FF.spef`` of a sign-off record run (``make signoff
SIGNOFF_FLAGS=--record``) on a clean clone of the same commit, built with the
same thread count. The kit-update SPEF is the ``build/kit_update/final.spef``
that ``make kit-timing`` extracted with the update's rules in that run. Before
reading them with this build's databases we compared the two builds'
``final.def`` with sha256sum, and they are equal byte for byte
(``9fcbe883...b532999a``), as are ``cts.def``, ``route_gr.odb`` and
``final_FF.spef``. The rule makes the same comparison itself when
``HOLD_SPEF_DEF`` names the other clone's DEF.

Every point is read in a session with the FF Liberty alone, and each
endpoint's worst hold path comes from ``find_timing_paths``, which finds the
same 30,247 endpoints as before. The tree point is ``cts.odb`` with placement
parasitics, the clock wires estimated on M5 as the tree stage does it. The
global route point is ``route_gr.odb``, which the route script now writes
after its last repair (the second pass behind the reset gates and the
``scan_en`` repair included), with its own global routes' parasitics. Unlike
releases 1.2 and 1.3 it is read in a session of its own, and its worst end
reads 10.95 ps against 10.99 ps in the flow's two-corner report. The own and
sign-off extractions are ``final.odb`` with ``final_FF.spef`` and with the
record run's SPEF. The kit update point is ``final.odb`` with the update's FF
Liberty and its SPEF. That Liberty differs from the installed one only in its
``dont_use`` marks, so the change comes from the wires alone. As before, the
kit update is compared with our own extraction on the installed rules.

.. list-table::
   :header-rows: 1

   * - Change
     - Ends within 15 ps before
     - Largest loss (ps)
   * - tree to global route
     - 200
     - 0.9
   * - global route to sign-off extraction
     - 26
     - 1.4
   * - global route to own extraction
     - 26
     - 0.4
   * - installed kit to kit update
     - 24
     - 0.0 (one end loses 0.002 ps, the other 23 gain)

The worst hold at FF reads 9.02 ps at the tree, 10.95 ps after the repair on
global routes, 11.14 ps with our extraction, 10.98 ps with the sign-off's and
11.29 ps on the updated kit. The sign-off record run gives 10.98 ps for FF
hold in the functional mode, the same as our session with its SPEF. The one
end below 10 ps at the tree (``g_port[6].u_port.rsp_valid_q``, 9.02 ps) reads
29.2 ps at the global route point. Widened to 25 ps, the window holds 8,061
ends at the global route, and the largest loss to the sign-off extraction is
6.9 ps (``u_config.w_held_q``, from 22.2 to 15.3 ps), at an end that started
that much higher.

The margins still cover the losses. The last repair keeps 7 ps against
1.4 + 0.0 = 1.4 ps, and the repair after the tree keeps 10 ps against 0.9 ps
more. The population is again far smaller than release 1.2's, so we keep the
margins for the reason given for release 1.3.

Release 1.5
-----------

``make hold-margins`` ran the same five sessions on a working build of the
mended RTL whose ``final.def`` equals the release clone's byte for byte
(``6d307def...``), with the clone's sign-off FF SPEF and kit-update SPEF
(``HOLD_SPEF_DEF`` names the clone's DEF, and the rule compared them), on two
threads in 38 s. It finds the same 30,247 endpoints.

.. list-table::
   :header-rows: 1

   * - Change
     - Ends within 15 ps before
     - Largest loss (ps)
   * - tree to global route
     - 613
     - 1.08
   * - global route to sign-off extraction
     - 43
     - 1.77
   * - global route to own extraction
     - 43
     - 0.66
   * - installed kit to kit update
     - 56
     - 0.10

The worst hold at FF reads 4.56 ps at the tree (``g_port[7]``'s request input
gate), 12.00 ps on global routes, 11.88 ps with our extraction, 10.65 ps with
the sign-off's and 12.08 ps on the updated kit. The sign-off record run gives
10.40 ps at the same end, 0.25 ps below our session with its SPEF, which this
record does not explain. The last repair keeps 7 ps against 1.77 ps of loss,
so the margins still cover it.

Release 1.6
-----------

The same five sessions ran on a working build of release 1.6 whose
``final.def`` equals the release clone's byte for byte (``78f7c6e3...``), with
the clone's sign-off FF SPEF and kit-update SPEF, on two threads in 36 s.

.. list-table::
   :header-rows: 1

   * - Change
     - Ends within 15 ps before
     - Largest loss (ps)
   * - tree to global route
     - 404
     - 3.06
   * - global route to sign-off extraction
     - 36
     - 1.41
   * - global route to own extraction
     - 36
     - 0.62
   * - installed kit to kit update
     - 38
     - 0.29

The ends near the margin lose no more than in 1.5, but the worst end is new
and lies outside them. ``g_port[5].u_port.esc_q[1]``, fed from
``u_config.g_esc[5].value_q[1]`` on clk_cfg, reads 23.18 ps at the tree and
24.31 ps in the global-route database, which is written before the repair on
global routes. It then reads 6.23 ps with our extraction of the routed build,
2.04 ps with the sign-off's SPEF and 6.72 ps on the updated kit. The sign-off
record run gives 2.06 ps. So the repair on global routes and the moves that
follow it took some 18 ps from this end and left it near the 7 ps margin, and
the sign-off's extraction took 4.2 ps more, where the other ends lost at most
1.41 ps. The path crosses from clk_cfg to clk_core, so it also depends on both
trees' insertion. Neither step was traced further.

Not checked
-----------

On releases 1.2 and 1.3 the global route point was read inside the flow with
both corners loaded, not in a session of its own. The losses at SS, where hold
also has to hold, were not measured; sign-off's SS hold is well above FF's on
every build (33.8 ps at SS against 11.0 ps at FF on release 1.4). The
populations of releases 1.3 and 1.4 are too small for a percentile.
