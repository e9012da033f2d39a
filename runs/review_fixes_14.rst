Review findings closed in release 1.4
=====================================

The review of release 1.3 left five findings whose fix was a flow or
constraint change (design review, DR-43, DR-46, DR-48, DR-49 and DR-51). This
record gives the change and the run that shows each. Figures named "first
build" come from the working builds made while the change was written, and
those named "release build" from the clean clone of commit ``8a19b54`` and its
sign-off record run (sign-off record, section Release 1.4).

SRAM checks derated (DR-46)
---------------------------

Both modes' constraints now scale the SRAM's setup and hold checks by 1.10, as
its delays were already scaled. The timer scales a hold check by the early
factor, so ``-early 0.90 -cell_check`` would have made hold 5 ps easier. Both
check factors are therefore 1.10, and setup and hold at every SRAM input go
from 50 to 55 ps. The same routed database read with the old and the new
constraints:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst SRAM pin
     - Check
     - Slack before (ps)
     - Slack after (ps)
   * - Release 1.3
     - ``g_port[0]`` ``raddr_in[3]``
     - setup at SS
     - +82.23
     - +77.23
   * - Release 1.3
     - ``g_port[0]`` ``wdata_in[58]``
     - hold at FF
     - +17.71
     - +12.71
   * - First build
     - ``g_port[5]`` ``raddr_in[2]``
     - setup at SS
     - +117.27
     - +112.27
   * - First build
     - ``g_port[0]`` ``wdata_in[46]``
     - hold at FF
     - +21.94
     - +16.94

Hold repair meets the larger requirement with more delay cells at the SRAM
inputs. On the release build ``make hold-classes`` counts 74 delay cells whose
worst endpoint is an SRAM input, against 32 in release 1.3, and the sign-off
record run of the release reads the worst SRAM input at +138.4 ps of setup at
SS (``g_port[2]`` ``raddr_in[6]``) and +16.5 ps of hold at FF (``g_port[0]``
``wdata_in[51]``).

scan_en timed in shift (DR-49)
------------------------------

The shift constraints no longer hold ``scan_en`` by case analysis, so its
14,433 ends (the SE pins of the scan flops, the clock gates' test enables and
the gates in front of ``scan_out``) are timed as an input. The flow times only
the functional mode, so the route stage lays the shift constraints over the
functional ones for one more hold repair, in which hold is timed from
``scan_en`` alone, and then reads the functional constraints again.

The latest change of ``scan_en`` took three tries. With the scan ports' tester
budget of 2 ns the SE pins kept +5.89 ns of setup at SS on the first build,
but the integration notes asked the tester for 2.5 ns before the next edge,
which the check did not cover (DR-54). At 7.5 ns into the cycle the path from
``scan_en`` through a ``scan_out`` gate to its pin, 1.88 ns long, missed the
2 ns output budget by 1.46 ns at SS in the flow's timing, and the kit-update
ECO began repairing it. The constraints now let ``scan_en`` change up to
5.5 ns into the cycle. Sign-off record run of the release, shift mode:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` ends
     - SS
     - FF
   * - Worst setup slack at a clock gate's test enable
       (``g_east[6].u_east_port.u_req_flit_gate``)
     - +2.20 ns
     - +3.37 ns
   * - Worst setup slack at ``scan_out[6]`` through its gate
     - +0.65 ns
     - +1.59 ns
   * - Worst hold slack at an SE pin
     - +75.9 ps
     - +23.8 ps

The route stage's ``scan_en`` repair added 4 delay cells on the release build
(route log, ``scan_en hold repair: 4 cells added``). The integration notes
(section Scan) take the tester's window from this run.

Delay cells ahead of the reset gates (DR-51)
--------------------------------------------

A valid or credit input reaches its register through a gate whose other input
is ``rst_core_n``, and hold repair put its delay cells between the gate and the
register, where they delayed the reset too. In release 1.3 the reset path to
``g_port[7].u_port.req_valid_q`` kept 116.1 ps of hold at FF with its three
delay cells (44 ps of them) and the data path 29.9 ps, so the reset did not
need them. After the last repair the route stage now moves each such chain to
the gate's data input (``flow/hold_gates.tcl``), where the data path sees the
same delay and the reset path none. Where a moved register's hold slack is then
under the margin, repair runs once more.

On the release build the stage moved 80 delay cells of 48 registers, the moved
registers' worst hold slack was -3.0 ps on the global routes, and the repair
after it added 38 cells (route log). A trial of two repairs in a row on a
first build showed that the second one adds cells at ends that the first left
just above the margin, which is why it only runs when a moved register needs
it. In the sign-off record run of the release the worst ``rst_core_n`` end at
SS is ``g_port[4].u_port.west_rsp_credit[0]`` at +129.9 ps (+130.7 ps in the
flow's own timing), against +67.8 ps for ``g_port[7].u_port.req_valid_q`` in
release 1.3. Its worst hold end at FF keeps +25.2 ps.

Global-route database and views (DR-43, DR-48)
----------------------------------------------

The route stage writes ``route_gr.odb`` after its repairs on the global routes
and before fill and detailed routing. Read back with the flow's setup and the
global-route parasitics, it reproduced the stage's own timing within 0.05 ps
for clk_core setup and hold (one clk_cfg scan hop with 80 ps of slack read 9 ps
lower). The hold margins were measured again from it (hold margin record,
section Release 1.4).

``make views`` now writes ``dsmc_scan_chains.txt`` and ``dsmc_spares.txt``
beside the other views of both builds. ``checks/spare_list.py`` fails on a
layout without spares, an unplaced or misnamed spare, or a missing DEF, and
``make spare-list-selftest`` shows each of those failures on made-up DEFs.
