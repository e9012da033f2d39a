Clock tree on the updated kit
=============================

The kit update raises the wire capacitance of M1 to M5 by 10 %. The trunk and
branches of clk_core run mostly on M5 to M7, and the trees below the branches
mostly on M2 to M5, so we measured how far insertion, skew at the port
registers and hold at FF move on the routed layout of run R7, and whether the
trunk and branches should be held above M5.

How it was measured
-------------------

``make kit-timing`` now times the routed database in four sessions, one for
each corner and set of extraction rules, with only that corner's libraries
loaded. The first session with the updated rules extracts them and writes the
SPEF that the other one reads. Each session reads the SPEF, then the
constraints, then the SPEF again, and reports setup, hold and the clock
figures of ``checks/clock_report.tcl``. The whole run takes 21 s on four
threads.

Two controls agree with the routing stage. Extracted again in the same way
with the installed rules, the layout gave exactly the routing stage's setup and
skew, and the clock reports of the two installed sessions equal the routing
stage's ``final_clock_SS.rpt`` and ``final_clock_FF.rpt`` line for line. The
updated SPEF holds 7.6 % more wire capacitance over all nets (106.0 against
98.5 pF), since M6 and M7 are unchanged.

Results
-------

Insertion is the mean late arrival over all clk_core registers. Skew is the
furthest port register from their mean, which must stay within 30 ps, and the
spread from the earliest to the latest port register is given beside it.

==========================================  ==========  ==========  ==========
Figure                                      Installed   Updated     Change
==========================================  ==========  ==========  ==========
clk_core insertion, SS                      324.0 ps    325.5 ps    +1.5 ps
clk_core insertion, FF                      199.9 ps    200.7 ps    +0.8 ps
Port registers from the mean, SS            15.4 ps     15.8 ps     +0.4 ps
Port registers from the mean, FF            15.5 ps     15.8 ps     +0.3 ps
Port register spread, SS                    29.5 ps     30.9 ps     +1.4 ps
Port register spread, FF                    23.9 ps     24.0 ps     +0.1 ps
clk_cfg insertion, SS                       324.5 ps    325.1 ps    +0.6 ps
clk_cfg insertion, FF                       185.0 ps    185.4 ps    +0.4 ps
Hold at FF, one corner a session            +7.8 ps     +7.2 ps     -0.6 ps
Hold at FF, both corners in one session     +2.9 ps     +2.6 ps     -0.3 ps
Setup at SS                                 +55.4 ps    +48.1 ps    -7.3 ps
Crossbar into the east registers, SS        +132.3 ps   +108.9 ps   -23.4 ps
==========================================  ==========  ==========  ==========

Setup TNS stays 0 at both corners. The worst setup path stays in the response
allocator (``u_rsp_allocator.queue[10].filled[1]``), and the crossbar paths,
with the longest wires, lose most.

The two hold figures differ in the port budgets. The routing stage times both
corners in one session, where the reference register of the budgets is chosen
across both corners. Its worst FF hold is then the input path from
``west_rsp_flit[126]`` to ``g_port[1].u_port.rsp_flit_q[62]``, with an early
input delay of 165.6 ps. With FF alone loaded, as in sign-off, that delay is
171.1 ps and the path has +8.4 ps, and the worst hold is the scan hop into
``u_rsp_crossbar.g_output[0].vc_q`` (SI) at +7.8 ps. With the updated rules the
capture clock of the input path arrives 1.2 ps later, so it becomes the worst
again::

    Startpoint: west_rsp_flit[126] (input port clocked by clk_core)
    Endpoint: g_port[1].u_port.rsp_flit_q[62]$_DFF_P_
       0.0  171.0 v input external delay
       8.0  210.4   clock uncertainty
       2.5  212.8   library hold time
              7.2   slack (MET)

Why the clock moves so little
-----------------------------

The clock wires of the routed DEF by layer:

=========================  ==========  ==========  ================
clk_core nets              Nets        Length      On M1 to M5
=========================  ==========  ==========  ================
Trunk (root to bands)      11          718 um      92 um (13 %)
Branches                   16          216 um      122 um (56 %)
Pads ahead of branches     39          19 um       19 um (100 %)
Trees below the branches   2,452       38.9 mm     25.5 mm (66 %)
=========================  ==========  ==========  ================

Nearly all the clock wire on the scaled layers lies in the trees below the
branches, which the clock of every register passes through alike. Insertion
rises by 1.5 ps at SS, and the port registers' distance from their mean grows
by only 0.4 ps.

Decision
--------

The trunk and branches stay as they are, and the clock tree script is
unchanged. Skew at the port registers loses 0.4 ps of a 14.6 ps margin at SS
and 0.3 ps of 14.5 ps at FF, and hold at FF loses 0.6 ps of the release
sign-off's +7.0 ps (0.3 ps of the routing stage's +2.9 ps). Each is far
below half its margin. Holding the trunk and branches above M5 could move at
most the 0.2 mm of their wire on M5 and below, against 25.5 mm in the trees
below them.

``make kit-timing`` now fails if, with the updated rules, setup at SS or hold
at FF is negative, or a port register lies beyond 30 ps from the mean at
either corner. The installed sessions only report.

Each check seen to fail
-----------------------

================================================  ============================================
Bad input                                         What failed
================================================  ============================================
Both clocks 10 % faster (900 and 1800 ps)         ``setup fails by 51.9 ps`` at SS, updated
Hold uncertainty 16 ps instead of 8               ``hold fails by 0.8 ps`` at FF, updated
Skew limit 15.6 ps (``LIMIT=15.6``)               ``a port register lies 15.8 ps from the mean``,
                                                  at SS and FF with the updated rules only
================================================  ============================================

What failed or went unchecked
-----------------------------

``make kit-selftest`` fails on this layout, with the committed check as well
as the new one. Its bad copy makes both clocks 2 % faster, which costs 20 ps,
and setup keeps +28.1 ps with the updated rules, so the message is
``kit-timing passed with the clocks 2% faster``. The copy with clocks 10 %
faster fails as it must (above), so that step needs to grow.

The global-route comparison of a trunk and branches held above M5 was not
run, since the margins did not call for it. Note that a layer range set only in
the clock tree script would not reach the router, because the routing script
sets the clock layers again from the settings.

Only the functional mode was timed. Shift mode, the typical corner and the
sign-off command were not run on the updated parasitics, and paths into the
SRAMs rest on their typical-only model, so those slacks are estimates.
