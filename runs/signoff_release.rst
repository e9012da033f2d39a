Release sign-off
================

The release build is a clean clone of commit ``9424735``, the first with the
frozen RTL, built with ``make synth place cts route views picture`` and signed
off with::

    signoff run signoff/dsmc.toml -j 8 --record

The build took about six minutes on 8 threads and the sign-off 59 minutes, 47
of them in the single-threaded constraint audit of the SS corner in each mode.

Result
------

Every check but one passed::

    PASS  structure    7 of 7 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  electrical   13 of 13 items passed, 534 s
    PASS  slack        36 of 36 items passed, 538 s
    PASS  routing      5 of 5 items passed, 1125 s
    PASS  ir           2 of 2 items passed, 1342 s
    PASS  gatesim      24 of 24 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  clocks       16 of 16 items passed, 3523 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row dsmc:record:run: remove the row
    figures: ... setup_slack_ns=0.074164 hold_slack_ns=0.004604 power_mw=87.377 ...
    SIGNOFF FAIL dsmc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The first complete run, on the routing record's run R4, had failed on
unread configuration inputs and on scan_out ports with two drivers (see the
first sign-off's record). Both are gone here: the inputs have an allow entry,
since the interface ignores them, and the stitch removes the dead tie logic.
The record check failed only because the pending row for the missing record
was still in the list while the same run wrote ``runs/signoff.csv``. That row
is removed, and a repeat of the whole run is the next step.

========================  =====================  =====================
Figure                    First run (R4)         Release build
========================  =====================  =====================
Setup slack, SS           +21.2 ps               +74.2 ps
Hold slack, FF            +2.8 ps                +4.6 ps
Power                     89.1 mW                87.4 mW
Synthesized cells         51,581                 51,252
Cell area                 10,465 um2             10,484 um2
Verdict                   FAIL (structure)       FAIL (record row)
========================  =====================  =====================

The project's own checks passed on the same build (``make own-checks``, one
minute): the scan shift through all 16 chains, the four-state reset runs on
the synthesized and routed netlists, the floorplan check, the port-register
skew at SS and FF, and the kit-update timing, which gives +63.7 ps of setup at
SS with the installed rules and +52.7 ps with 10 % more wire capacitance on M1
to M5, with no banned cell.

Two mutants survived in this run (28 of 30, above the bar of 26). Two tests
added afterwards catch both, and the function checks on that bench give 30 of
30 and 20 of 20.

Not covered
-----------

The SRAM has typical-only views, so every SRAM path and the power and IR
figures are estimates. The DRC deck ran on 50 of the die's 247 windows, and
ASAP7's LVS traces metal and vias to the cells' pins without extracting
devices. The bench change that caught the two survivors came after this run,
so the run's own mutant figures are the older ones.

Repeat
------

The repeat of the whole run on commit ``b47bffc`` (the same build, the
pending row removed and the two mutant tests added) ended::

    SIGNOFF PASS dsmc

with setup slack 74.2 ps at SS, hold 4.6 ps, IR drop 14.7 mV (2.33 %),
power 87.4 mW, lines 99.4 % and branches 99.3 %, and mutants 100 % and 100 % in control.

Release after the second review
-------------------------------

The response credit change of DR-23 changed the RTL, so the release was built
and signed off again. A clean clone of commit ``df835b1`` was built with ``make
synth place cts route views picture`` on 8 threads (about six minutes), signed
off with the same command as above (51 minutes), and the project's own checks
were run on the same build. The first attempt ran without the locked limits
beside the clone, so its lock check read N/A, and it was stopped after the
first checks and started again with them.

::

    PASS  slack        36 of 36 items passed, 382 s
    PASS  bench        16 of 16 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 1420 s
    PASS  clocks       16 of 16 items passed, 3060 s
    PASS  sdc          21 of 21 items passed, 3063 s
    figures: ... power_mw=87.309 ... setup_slack_ns=0.071328 hold_slack_ns=0.00702 ...
    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  =====================  =====================
Figure                    Release (``9424735``)  Release (``df835b1``)
========================  =====================  =====================
Setup slack, SS           +74.2 ps               +71.3 ps
Hold slack, FF            +4.6 ps                +7.0 ps
Port registers from mean  17.6 ps                15.5 ps
IR drop, worst rail       14.7 mV (2.33 %)       14.6 mV (2.33 %)
Power                     87.4 mW                87.3 mW
Synthesized cells         51,252                 51,574
Cell area                 10,484 um2             10,525 um2
Die                       124.200 x 186.300 um   124.254 x 186.300 um
========================  =====================  =====================

The own checks passed: the scan shift through all 16 chains, the four-state
reset runs, the floorplan check, the port-register skew, and the kit-update
timing, which gives +55.4 ps of setup at SS with the installed rules and
+48.1 ps with the update's capacitance, with no banned cell.

The die is 54 nm wider than in the first release. The floorplan still sized
the core from the netlist's cell area, although the specification called the
outline frozen, so the first release had a core one site narrower than the
documented 122.094 um, and this one has the documented core only because its
netlist is larger. The settings now fix the core at 122.094 by 184.140 um
(commit ``ecff8e0``), and a rebuild with them gave the same routed layout as
this release: the same DEF and netlist, and a GDS whose records differ only
in their time stamps.

Release 1.0
-----------

The atomic claim (DR-20) and its review changed the RTL, and the kit-update
ECO was added, so both builds were signed off again. A clean clone of commit
``8f62fe8`` was built by ``make signoff`` with ``SIGNOFF_FLAGS="--release
--record"``: the rebuild, the ECO and the views took about ten minutes, and
both sets of own checks passed on that build. Its sign-off step stopped at
once, since the command refuses ``--release`` and ``--record`` together
("write it in a run of your own"), so the Makefile now takes one of them. The
sign-off command then ran on the same build with ``--record``:

- ``signoff/dsmc.toml``, first with the bench of ``8f62fe8``. Every check
  passed but mutants (24 of 30 caught, 80 % against 85 %): the survivors sat
  in the claim logic, which the bench reached only in a few directed cases.
  The bench of ``e2878c0`` catches 29 of 30 (the last is equivalent, since
  the wait count never reaches 5) and 20 of 20 in control.
- Both configurations again on the same build with the clone moved to
  ``e2878c0``, which changes only the bench and documents, side by side
  (``-j 8`` for the routed build and ``-j 6`` for the ECO build).

The routed build, with the bench of ``e2878c0`` (57 minutes)::

    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  ir           2 of 2 items passed
    PASS  sdc          21 of 21 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=52795 die_area_um2=23149 ... power_mw=88.589 setup_slack_ns=0.058493 hold_slack_ns=0.008683 ...
    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO build on the updated kit, the same run side by side::

    OPEN  frozen       0 of 1 items passed, 97 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    figures: ... power_mw=88.928 setup_slack_ns=0.047852 hold_slack_ns=0.008874 ...
    SIGNOFF OPEN dsmc_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on both builds within ``make signoff`` (scan shift
through 16 chains in 988 cycles, the four-state reset runs, the floorplan
check, port-register skew, kit-update timing; on the ECO build the banned
cells, the SLVT share of 9.4 % and 0 of 71,643 instances changed). The ECO
build's DEF and netlist equal the routed build's byte for byte.

==========================  =======================  ======================  ========================
Figure                      Release (``df835b1``)    Routed build (R10)      ECO build, updated kit
==========================  =======================  ======================  ========================
Setup slack, SS             +71.3 ps                 +58.5 ps                +47.9 ps
Hold slack, FF              +7.0 ps                  +8.7 ps                 +8.9 ps
Port registers from mean    15.5 ps                  13.1 ps                 13.1 ps
IR drop, worst rail         14.6 mV (2.33 %)         14.7 mV (2.33 %)        14.7 mV (2.34 %)
Power                       87.3 mW                  88.6 mW                 88.9 mW
Synthesized cells           51,574                   52,795                  52,795
Cell area                   10,525 um2               10,737 um2              10,737 um2
Die                         124.254 x 186.300 um     124.254 x 186.300 um    the same
Verdict                     PASS                     PASS                    OPEN (tool rows)
==========================  =======================  ======================  ========================

The sign-off figures of the two builds differ only by the updated kit's Liberty
and extraction, since the layout is the same.

Release runs
------------

The release bars came last, on a fresh clean clone of commit ``ab3de46``,
which adds only the parallel sign-off step of ``make signoff`` and the
wording of a ``tool:`` row to ``e2878c0``. The clone had an empty home folder
and its own copy of the locked limits.

``make signoff THREADS=8`` rebuilt both builds and judged them side by side
(``-j 7`` each). It passed in 3,881 s, about 5 minutes of it for the rebuild,
ECO and views, and the rest for the two sign-off runs, which ran side by side::

    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dsmc_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    changed instances: 0 of 71643 (0.00%), limit 5%
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes
    make signoff rc=0 after 3881 s

``signoff run --release`` then ran on both configurations of the same build,
side by side (``-j 7`` each, 3,121 s). The record check compared the figures
with ``runs/signoff.csv`` and found them equal, because the rebuild repeats
exactly at eight threads::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=88.589 period_ns=1 setup_slack_ns=0.058493 hold_slack_ns=0.008683 ...
    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ERROR frozen       0 of 1 items passed, 106 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        4 of 5 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

At a release nothing may stay open, so the ECO build's two ``tool:`` rows
fail it, and they are exactly what is open. The routed build passes the
release bars. Before these runs the frozen check was tried once more with
signoff 1.6d. It still stops on the ECO build's DEF, and with the signed-off
``.odb`` as its start it cannot read the database (schema revision 0.139
against its 0.129).

The own checks of the ECO build point the routed build's rules at the ECO
folder, so make warns of overridden recipes for ``build/eco/final.odb`` and
``final.gds`` there. Nothing is built under those rules in that step, as the
log shows.

Since release 1.1 the ECO build's own checks name its netlist and clock
reports one by one, and make no longer warns of overridden recipes (none in
the make log of the release 1.1 runs).

Release 1.1
-----------

Release 1.1 rebuilt the routed layout with the kit update's AOI and OAI cells
offered to synthesis and repair (routing run record, R8 and R9). Synthesis
chose none, and the rebuild changed the netlist (52,893 synthesized cells)
and the layout, so both builds were signed off again.

Record runs
~~~~~~~~~~~

A clean clone of commit ``46791d3`` with an empty home folder and its own
copy of the locked limits ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which rebuilt both builds, judged them side by side
(``-j 7`` each) and wrote ``runs/signoff.csv``. It passed in 4,142 s::

    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dsmc_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    changed instances: 0 of 71115 (0.00%), limit 5%
    own checks passed: scan-sim xprop-sim kit-timing floorplan-check clock-check
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes
    make signoff SIGNOFF_FLAGS=--record rc=0 after 4142 s

The record check has nothing to compare in a run that writes the record, so
it is not applicable there. The routed build's DEF from that clone equals,
byte for byte, the one built in the working tree from the same commit.

==========================  ======================  ======================  ======================
Figure                      Routed build, 1.0       Routed build, 1.1       ECO build, 1.1
==========================  ======================  ======================  ======================
Setup slack, SS             +58.5 ps                +35.7 ps                +31.1 ps
Hold slack, FF              +8.7 ps                 +9.4 ps                 +9.6 ps
Port registers from mean    13.1 ps                 15.1 ps                 14.9 ps
IR drop, worst rail         14.7 mV (2.33 %)        15.05 mV (2.39 %)       15.07 mV (2.39 %)
Power                       88.6 mW                 88.6 mW                 88.9 mW
Synthesized cells           52,795                  52,893                  52,893
Placed cells                71,635                  71,107                  71,107
Cell area                   10,737 um2              10,725 um2              10,725 um2
Wire length                 566,158 um              581,615 um              581,615 um
Die                         124.254 x 186.300 um    the same                the same
Verdict                     PASS                    PASS                    OPEN (tool rows)
==========================  ======================  ======================  ======================

Setup lost 22.8 ps against release 1.0 on the routed build and 16.8 ps on
the ECO build. Both keep more than the 20 ps that repair now holds in hand;
release 1.0's margin had come from the same repair aiming at zero, which in
the rebuild left +10.9 ps (routing run record, R8). Hold gained 0.7 ps. The
port registers spread a little more, well inside the specification's 30 ps.
The pin order along each edge changed with the netlist (integration notes,
section Pin order); the die and core did not, and the floorplan script
places the SRAMs from its fixed settings.

Release runs (1.1)
~~~~~~~~~~~~~~~~~~

The release bars ran on a fresh clean clone of commit ``0aacbed``, which adds
the records above, the specification's kit-update section and a comment in
``flow/settings.tcl`` to ``46791d3``, with an empty home folder and its own
copy of the locked limits. ``make signoff THREADS=8`` rebuilt both builds and
judged them side by side; it passed in 4,423 s, and make printed no
overridden recipe::

    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dsmc_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    own checks passed: scan-sim xprop-sim kit-timing floorplan-check clock-check
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes
    make signoff rc=0 after 4423 s

``signoff run --release`` then ran on both configurations of the same build,
side by side (``-j 7`` each, 3,777 s)::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=88.571 period_ns=1 setup_slack_ns=0.03571 hold_slack_ns=0.00944 ...
    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ERROR frozen       0 of 1 items passed, 72 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        4 of 5 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The record check found the figures of both builds equal to the record runs on
``46791d3``. As in release 1.0, the ECO build fails the release bars on its
two ``tool:`` rows alone: the ECO changed nothing, so the frozen check has no
change to judge. The frozen check itself was tried on the 1.1 ECO build
before these runs, with the same stop, and on the trial copy of ``make
eco-trial``, where it passed (kit-update ECO record, section Release 1.1).

Release 1.2
-----------

Release 1.2 changed the allocator RTL (escape at fixed priority at every
output, a claim per input and VC, the hold's limit flags, an input stage that
puts only an escape claim ahead of the turn) and fixed the pin order in the
floorplan script, so both builds were rebuilt and signed off again. A clean
clone of the release commit ``4eb97bb`` with an empty home folder and its own
copy of the locked limits ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which rebuilt both builds, judged them side by side
(``-j 7`` each) and wrote ``runs/signoff.csv``::

    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dsmc_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    changed instances: 0 of 72407 (0.00%), limit 5%
    rtl-random on rtl, seeds 5 41 977: 36 of 36 runs made, 0 failed or missing, 115 s
    own checks passed: scan-sim xprop-sim kit-timing floorplan-check clock-check rtl-random
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes
    make signoff SIGNOFF_FLAGS=--record rc=0 after 5376 s

The record check has nothing to compare in a run that writes the record, so
it is not applicable there. The routed DEF of the clone equals, byte for byte,
the one built in the working tree from the same sources, and ``make
pin-table`` on the clone found the pin tables of the integration notes equal
to its routed DEF.

A first attempt on commit ``7cec8aa``, with other runs sharing the machine,
lost the ECO build's sign-off to the kernel's out-of-memory killer, so its
make signoff failed; it was stopped and the clone above started afresh with
nothing else running beside it. To finish in time, the two ``--release`` runs
started on the same build while the record runs were still going, each with
its own output folder (``build/release/NAME``), 25 and 64 minutes after the
record runs began.

The before and after against release 1.1 (record runs on a clean clone of
``46791d3``). Sign-off figures are the sign-off command's; own timing is
``make kit-timing`` on the working build of the same sources, one corner and
one set of extraction rules a session. Port registers are the furthest
clk_core port register from the mean arrival.

===============================  ====================  ====================  ====================  ====================
Figure                           Routed build, 1.1     Routed build, 1.2     ECO build, 1.1        ECO build, 1.2
===============================  ====================  ====================  ====================  ====================
Setup slack, SS, sign-off        +35.7 ps              +63.3 ps              +31.1 ps              +55.1 ps
Setup slack, FF, sign-off        +240.5 ps             +246.0 ps             +238.1 ps             +243.8 ps
Hold slack, SS, sign-off         +29.4 ps              +17.1 ps              +30.0 ps              +17.4 ps
Hold slack, FF, sign-off         +9.4 ps               +8.8 ps               +9.6 ps               +9.3 ps
Setup slack, SS, own             +27.4 ps              +49.6 ps              +22.1 ps              +40.4 ps
Setup slack, FF, own             +244.2 ps             +245.9 ps             +241.8 ps             +244.4 ps
Hold slack, SS, own              +28.8 ps              +16.3 ps              +28.8 ps              +16.4 ps
Hold slack, FF, own              +9.7 ps               +9.9 ps               +9.8 ps               +9.9 ps
Port registers from mean, SS     15.1 ps               10.9 ps               14.9 ps               10.7 ps
Port registers from mean, TT     12.7 ps               12.2 ps               12.5 ps               12.5 ps
Port registers from mean, FF     14.3 ps               15.5 ps               14.2 ps               15.8 ps
IR drop, worst rail              15.05 mV (2.39 %)     14.88 mV (2.36 %)     15.07 mV (2.39 %)     14.97 mV (2.38 %)
Power at SS                      88.57 mW              88.82 mW              88.92 mW              89.17 mW
Synthesized cells                52,893                53,656                52,893                53,656
Placed cells, fill and taps out  71,107                72,399                71,107                72,399
Hold buffers (tree and route)    8,701                 8,985                 the same layout       the same layout
Cell area                        10,725 um2            10,869 um2            10,725 um2            10,869 um2
Wire length                      581,615 um            592,643 um            581,615 um            592,643 um
Verdict, record run              PASS                  PASS                  OPEN (tool rows)      OPEN (tool rows)
===============================  ====================  ====================  ====================  ====================

Setup gained 27.6 ps on the routed build: the 32-bit counter increment that
limited 1.1 now keeps +56.9 ps in our timing, and the worst path is a
response allocator queue entry (routing run record, R10). Hold at FF lost
0.6 ps and stays above zero with the 8 ps uncertainty inside it; hold at SS
fell from +29.4 to +17.1 ps with no target near it. The fixed pin order moved
every pin by at most 18.7 um along its edge, and the port registers' spread at
FF grew by 1.2 ps, well inside the specification's 30 ps.

Release runs (1.2)
~~~~~~~~~~~~~~~~~~

``signoff run signoff/dsmc_eco.toml -j 5 --release`` on the clone's build
ended in 4,849 s::

    ERROR frozen       0 of 1 items passed, 40 s
    ERROR goals        4 of 5 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ...
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=89.168 period_ns=1 setup_slack_ns=0.055087 hold_slack_ns=0.009307 ...
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

As in releases 1.0 and 1.1, the ECO build fails the release bars on its two
``tool:`` rows alone, and its figures equal the record. Both tool rows were
tried again on this build before the release (pending list): the frozen
check refuses the unchanged DEF as its own start and cannot read the .odb.

``signoff run signoff/dsmc.toml -j 6 --release`` started on the same build 64
minutes after the record runs began and had not finished when the release was
landed. By then 23 checks had passed and none had failed (lock, placement,
design, size, grid, structure, lvs, rtl, equiv, macros, crossings, power,
parasitics, electrical, slack, corners, ir, routing, bench, coverage,
gatesim, drc, mutants), with frozen, rebuilt and antenna not applicable. The
single-threaded constraint audits of the SS corner in each mode were still
running, and clocks, sdc, constrained, exceptions, goals and record had not
reported. Its verdict was not recorded at that landing. The routed build has
no pending row, so the release bars add only the record comparison to the
record run, which passed every check.

The same run was then repeated alone on that clean clone's build, with its own
output folder and the locked limits as they stood (``signoff run
signoff/dsmc.toml -j 4 --release``, started after the landing and before any
change for release 1.3). It finished in 4,902 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled the record (setup, hold, IR, power, cells, areas and
the bench figures), and the clocks, sdc, constrained, exceptions and goals
checks that had not reported before all passed.

Release 1.3
-----------

Release 1.3 kept the RTL, testbench, outline and pins and rebuilt both builds
with the new clock tree, scan order, SRAM clock feeds, hold repair and port
register boxes. A clean clone of the release commit ``d0d2ad0`` with an empty
home folder and its own copy of the locked limits, which now hold the
testbench, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``::

    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dsmc_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    rtl-random on rtl, seeds 5 41 977: 36 of 36 runs made, 0 failed or missing, 134 s
    own checks passed: scan-sim xprop-sim kit-timing floorplan-check floorplan-check-routed clock-check rtl-random
    changed instances: 0 of 65031 (0.00%), limit 5%
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes
    make signoff SIGNOFF_FLAGS=--record rc=0 after 4617 s

The clone's placed and tree DEFs equal, byte for byte, the ones built in the
working tree from the same sources.

A first record run, on commit ``f9b57df``, failed the
placement check on both builds::

    FAIL  placement    3 of 4 items passed, 87 s
            fail legal: check_placement: region placement (8): _059877_, _074862_ and 6 more

The AXI port boxes overlapped band 0's crossbar boxes (``runs/port_registers.rst``,
section Overlapping boxes). It was stopped, the boxes were kept apart and
snapped to the site grid, and the floorplan check now fails such a layout. A
second record run, on ``a534dce``, was stopped during its rebuild when the SRAM
clock feeds were changed (DR-45), and the run above started afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack at SS, routed build / ECO build
     - +63.3 / +55.1 ps
     - +61.9 / +55.4 ps
   * - Hold slack at FF, routed build / ECO build
     - +8.8 / +9.3 ps
     - +10.4 / +10.4 ps
   * - Power at SS, routed build / ECO build
     - 88.8 / 89.2 mW
     - 86.1 / 86.4 mW
   * - Clock power and leakage, routed build
     - 11.11 and 2.19 mW
     - 10.00 and 2.04 mW
   * - Mean clk_core arrival at SS
     - 303.4 ps
     - 284.7 ps
   * - Port registers from their mean, SS / TT / FF
     - 10.9 / 12.2 / 15.5 ps
     - 13.5 / 11.1 / 12.4 ps
   * - IR drop, worst rail
     - 14.88 mV
     - 14.55 mV
   * - Cell area, SRAMs aside
     - 10,869 um2
     - 10,263 um2
   * - Placed cells
     - 72,399
     - 65,023
   * - Wire length
     - 592.6 mm
     - 554.0 mm

Once the record runs had ended, both release runs started side by side on the
same build, each with its own output folder, and ended after 3,575 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ERROR frozen       0 of 1 items passed, 52 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        4 of 5 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The routed build is signed off at the release bars. The ECO build fails them
on its two ``tool:`` rows alone, as in every release since 1.0, with its
figures equal to the record.

Release 1.4
-----------

Release 1.4 kept the RTL, testbench, outline and pins and rebuilt both builds
with the spare cells, the derated SRAM checks, ``scan_en`` timed in shift and
the delay cells moved ahead of the reset gates. A clean clone of the release
commit ``8a19b54`` with an empty home folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 3,477 s, which passed, but the clone had no copy
of the locked limits beside it, so both runs read the lock check as N/A,
having nothing to compare::

    SIGNOFF PASS dsmc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release runs that had started after it were stopped, the locked limits
were copied beside the clone, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran again on the same clone in 3,452 s. In between,
a make command in the working tree, pointed by mistake at the clone's routed
build to reduce its picture, had rewritten the place stage's stamp file with
other paths, so make ran place, tree and route again from the same inputs.
The routed DEF came out equal byte for byte (sha256 ``9fcbe883...``) to the
first run's and to the working build's::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dsmc_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    rtl-random on rtl, seeds 5 41 977: 36 of 36 runs made, 0 failed or missing, 57 s
    own checks passed: scan-sim xprop-sim kit-timing floorplan-check floorplan-check-routed clock-check rtl-random
    changed instances: 0 of 65802 (0.00%), limit 5%
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack at SS, routed build / ECO build
     - +61.9 / +55.4 ps
     - +101.9 / +97.1 ps
   * - Hold slack at FF, routed build / ECO build
     - +10.4 / +10.4 ps
     - +11.0 / +11.1 ps
   * - Setup slack at FF and hold slack at SS, routed build / ECO build
     - not kept in the records
     - +266.5 / +265.3 ps and +33.8 / +34.1 ps
   * - Setup and hold at the worst SRAM input, SS and FF, checks derated
     - not derated
     - +138.4 and +16.5 ps
   * - ``scan_en`` in shift: setup at SS, hold at FF
     - held by case analysis
     - +0.65 ns (``scan_out[6]``), +23.8 ps
   * - Power at SS, routed build / ECO build
     - 86.1 / 86.4 mW
     - 86.1 / 86.5 mW
   * - Clock power and leakage, routed build
     - 10.00 and 2.04 mW
     - 10.26 and 2.01 mW
   * - Mean clk_core arrival at SS
     - 284.7 ps
     - 282.9 ps
   * - Port registers from their mean, SS / TT / FF
     - 13.5 / 11.1 / 12.4 ps
     - 11.6 / 10.0 / 11.2 ps
   * - IR drop, worst rail
     - 14.55 mV
     - 14.48 mV
   * - Cell area, SRAMs aside
     - 10,263 um2
     - 10,280 um2, 66.5 of them spares
   * - Spare cells and their power at SS
     - none
     - 680 cells, 0.67 uW (leakage alone, since every input is tied)
   * - Placed cells
     - 65,023
     - 65,794, 680 of them spares
   * - Hold-repair cells
     - 1,903
     - 2,199
   * - Synthesized cells
     - 53,656
     - 53,709
   * - Wire length
     - 554.0 mm
     - 572.4 mm

Once the record runs had ended, both release runs started side by side on the
same build, each with its own output folder, and nothing else ran beside
them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ERROR frozen       0 of 1 items passed, 67 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        4 of 5 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

Both ended after 2,430 s. The routed build is signed off at the release bars.
The ECO build fails them on its two ``tool:`` rows alone, as in every release
since 1.0, with its figures equal to the record. Both rows were tried again
on this build: the frozen check with the signed-off DEF as its start stops as
above, and with the signed-off ``.odb`` it cannot read the database
(``incompatible database schema revision 0.139 > 0.129``).

Then the metal-only rehearsal ran on the same clone's build, at commit
``f985f07`` of the stage, with nothing else beside it but a CI run on another
clone: ``make metal-eco`` passed in 201 s, and ``signoff run
signoff/dsmc_trial.toml --record`` ended after 1,770 s::

    PASS  frozen       9 of 9 items passed, 172 s
    SIGNOFF PASS dsmc_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures and the change itself are in the metal-only ECO record.

The later commits change the metal-only ECO stage, the floorplan check's rule
for used spare flops, the hold-class count, documents and records. To show
that none of them changes the release build or its sign-off, a clean clone of
``2419b3b`` with an empty home folder and the locked limits beside it ran the
same two steps. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` passed in
2,591 s with the same routed DEF (sha256 ``9fcbe883...``), the same recorded
figures and the own checks passed on both builds, and the release runs, side
by side with nothing else beside them, ended after 2,086 s::

    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

Release 1.5
-----------

Release 1.5 changed the RTL (the four port rules, ``runs/port_rules_15.rst``)
and the testbench, and kept the flow, floorplan, pins, constraints and spare
cells of 1.4. A clean clone of the release commit ``14287be`` with an empty
home folder and the locked limits beside it ran ``make signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in 5,500 s, with a working build's
sign-off and a model run beside it for part of the time. It passed. The
routed DEF equals the working build's byte for byte (sha256
``6d307def...``)::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dsmc_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    rtl-random on rtl, seeds 5 41 977: 36 of 36 runs made, 0 failed or missing, 119 s
    own checks passed: scan-sim xprop-sim kit-timing floorplan-check floorplan-check-routed clock-check rtl-random
    changed instances: 0 of 66125 (0.00%), limit 5%
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup slack at SS, routed build / ECO build
     - +101.9 / +97.1 ps
     - +55.6 / +55.1 ps
   * - Worst setup path at SS, routed build
     - between registers
     - ``rst_cfg_n`` to ``cfg_bvalid`` (+55.6 ps); between registers +66.2 ps
       (``claim_escape[3]`` to ``last_pick_escape[7]``)
   * - Hold slack at FF, routed build / ECO build
     - +11.0 / +11.1 ps
     - +10.4 / +10.8 ps
   * - Setup slack at FF and hold slack at SS, routed build / ECO build
     - +266.5 / +265.3 ps and +33.8 / +34.1 ps
     - +111.7 / +111.6 ps (the ``rst_cfg_n`` path) and +36.9 / +36.9 ps
   * - Setup and hold at the worst SRAM input, SS and FF, checks derated
     - +138.4 and +16.5 ps
     - +98.1 and +18.3 ps
   * - ``scan_en`` in shift: setup at SS, hold at FF
     - +0.65 ns (``scan_out[6]``), +23.8 ps
     - +0.81 ns (``scan_out[0]``), +27.2 ps
   * - Power at SS, routed build / ECO build
     - 86.1 / 86.5 mW
     - 86.1 / 86.4 mW
   * - Clock power and leakage, routed build
     - 10.26 and 2.01 mW
     - 10.02 and 2.07 mW
   * - Mean clk_core arrival at SS
     - 282.9 ps
     - 290.3 ps
   * - Port registers from their mean, SS / TT / FF
     - 11.6 / 10.0 / 11.2 ps
     - 17.8 / 15.6 / 15.4 ps
   * - IR drop, worst rail
     - 14.48 mV
     - 14.56 mV
   * - Cell area, SRAMs aside
     - 10,280 um2, 66.5 of them spares
     - 10,279 um2, 66.5 of them spares
   * - Placed cells
     - 65,794, 680 of them spares
     - 66,117, 680 of them spares
   * - Hold-repair cells
     - 2,199
     - 2,325
   * - Synthesized cells
     - 53,709
     - 54,075
   * - SLVT share of the routed cells
     - 7.3 %
     - 9.0 %
   * - Wire length
     - 572.4 mm
     - 580.3 mm

The new path from ``rst_cfg_n`` through the gate to the two valids has 170 ps
of the clk_cfg period between the two budgets, and the delay cell that hold
repair puts at the ``rst_cfg_n`` port for the sampling register (64 ps at SS)
lies on it. The worst path between registers now runs through the request
allocator's claim pick, whose ask also reads the reservation flag, and keeps
35.7 ps less than 1.4's worst. The cause of the loss and of the higher SLVT
share was not traced further.

Once the record runs had ended, both release runs started side by side on the
same build, each with its own output folder, while the rehearsal's sign-off
ran on a working build. The first dsmc run was killed by the kernel's
out-of-memory handler after 347 s, with three sign-off runs on the machine
(its main process held 7.4 GB of the 47 GB). It was started again when the
rehearsal's run was in its last step, single-threaded, beside the ECO's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 449 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ERROR frozen       0 of 1 items passed, 40 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        4 of 5 items passed, 0 s
            error changed_cells_pct: this run measured no figure cells_added; ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The dsmc run took 3,365 s and the ECO's 3,650 s. The routed build is signed
off at the release bars. The ECO build fails them on its two ``tool:`` rows
alone, as in every release since 1.0, with its figures equal to the record.
Both rows were tried again on this build (kit-update ECO record, section
Release 1.5).

The metal-only rehearsal of this release ran on a working build equal to the
clone's, beside the clone's record runs (metal-only ECO record, section
Release 1.5): ``signoff run signoff/dsmc_trial.toml --record`` gave SIGNOFF
PASS with 29 passed and the frozen check 9 of 9.

Release 1.6
-----------

Release 1.6 changed the RTL (the claim term for claimed senders,
``runs/claim_term_16.rst``), the testbench and the setup repair on global
routes, and kept the floorplan, pins, constraints and spare cells of 1.5. A
clean clone of the release commit ``04aeedb`` with an empty home folder and
the locked limits beside it ran ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in 5,314 s. It passed, with SIGNOFF PASS on both
configurations (dsmc 28 passed, dsmc_eco 29 passed with the frozen check 7 of
7) and the own checks of both builds, and wrote the record that
``runs/signoff.csv`` holds since ``01465ff``.

``signoff run signoff/dsmc.toml --release`` then ran on the same clone, with
its own output folder, and printed::

    SIGNOFF PASS dsmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 3,527 s, with the record check 17 of 17. The ECO build's ``--release`` run,
beside it, had not ended when the machine was shut down, and its output was
lost with the machine.

Both were judged again with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
on a second clean clone of ``04aeedb``, with an empty home folder. Its routed
and ECO DEFs equal the first clone's byte for byte (sha256 ``78f7c6e3...`` and
``5527d38b...``). Both configurations failed on the record check alone::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 5.6686e+05, recorded as 5.8034e+05 (within 1.16e+04)
    SIGNOFF FAIL dsmc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  record       15 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): changed_cells_pct
            fail wire_length_um: 5.6686e+05, recorded as 5.8034e+05 (within 1.16e+04)
    SIGNOFF FAIL dsmc_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
    own checks passed: scan-sim xprop-sim kit-timing floorplan-check floorplan-check-routed clock-check rtl-random
    own checks passed: scan-sim xprop-sim clock-check kit-cells eco-changes

The commit ``04aeedb`` holds release 1.5's record, since 1.6's was written by
the record run and landed after it, so the record check compared 1.6's build
with 1.5's figures. Every figure of both reports equals release 1.6's record
in ``runs/signoff.csv`` (15 figures of dsmc and 16 of dsmc_eco compared; the
cell area is recorded to 0.1 um2). The lock check was not applicable, since the
locked limits were put beside that clone only after its sign-off runs had
started. A ``--release`` run of the ECO build on a clone of a commit that holds
the 1.6 record (``7f48608`` or later; no build input differs from
``04aeedb``) has not been made, and stays an open item.

.. list-table::
   :header-rows: 1

   * - Figure (second clone's reports, equal to the record)
     - Release 1.5
     - Release 1.6
   * - Setup slack at SS, routed build / ECO build
     - +55.6 / +55.1 ps
     - +52.8 / +52.5 ps
   * - Hold slack at FF, routed build / ECO build
     - +10.4 / +10.8 ps
     - +2.06 / +2.46 ps
   * - Setup slack at FF and hold slack at SS, routed build
     - +111.7 ps and +36.9 ps
     - +109.5 ps and +28.9 ps
   * - ``scan_en`` in shift: setup at SS, routed build
     - +0.81 ns
     - +1.11 ns
   * - Power at SS, routed build / ECO build
     - 86.1 / 86.4 mW
     - 86.25 / 86.57 mW
   * - Clock power and leakage, routed build
     - 10.02 and 2.07 mW
     - 10.11 and 2.08 mW
   * - Mean clk_core arrival at SS
     - 290.3 ps
     - 286.7 ps
   * - Port registers from their mean at SS, routed build
     - 17.8 ps
     - 17.3 ps
   * - IR drop, worst rail, routed build / ECO build
     - 14.56 mV
     - 14.61 / 14.63 mV
   * - Cell area, SRAMs aside
     - 10,279 um2
     - 10,319 um2
   * - Placed cells, routed build / ECO build
     - 66,117
     - 65,565 / 65,566
   * - Synthesized cells
     - 54,075
     - 53,654
   * - Wire length
     - 580.3 mm
     - 566.9 mm
   * - ECO build: changes
     - none
     - 1 cell resized in place, 1 added, 10 nets rerouted (0.003 %)
