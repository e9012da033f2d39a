Kit-update ECO
==============

The kit was updated for yield after sign-off. Every SLVT sequential cell and
every AOI or OAI cell of five or more inputs, in any threshold, is banned, and
the wire capacitance per unit length rises 10 % on M1 to M5. We take the update
by an ECO on the signed-off routed database, ``build/pnr/final.odb``, and the
frozen RTL and layout scripts stay as they are.

``make kit-update`` writes the update from the installed platform into
``build/kit_update``: the scaled ``setRC.tcl`` and extraction rules as before,
and the 45 Liberty files that the flow reads (SEQ, INVBUF, SIMPLE, AO and OA in
LVT, RVT and SLVT at SS, TT and FF) with the SRAM's view, uncompressed and
under their own names. Each banned cell keeps its timing and gets
``dont_use : true``, so no repair can pick one while the instances still in a
layout can be timed. Since release 1.1 the rules ban 130 cell names over all
thresholds (42 SLVT sequential, 48 AOI with the compound A2O1A1O1I, 40 OAI),
of which 99 lie in the files of each corner; release 1.0 matched AOI and OAI
names only and banned 126, 96 a corner.

``make eco`` runs ``flow/eco.tcl`` on that database and kit. It times both
modes at SS, TT and FF, first with the installed rules and then with the
updated ones, replaces each banned instance in place, and repairs setup, hold,
slew and load only where one of them fails. New and resized cells are
legalized around locked neighbours, only their nets are routed again, and the
stage writes ``build/eco`` with one SPEF a corner. ``checks/eco_changes.py``
then counts the changed instances against ``build/pnr/final.def`` and fails
above 5 %.

Release 1.6
-----------

Release 1.6 rebuilt the routed layout from the mended RTL, with the setup
repair on global routes run without buffering. Synthesis chose one AOI221x1,
the first cell in any release's routed build that the kit update bans, so
the ECO replaced a banned cell on a real build for the first time. It put
an AO221x1 in the AOI221x1's place and an inverter beside it, which restores
the output's sense. Only the seven nets of the two cells were routed again, and
no repair was needed on the updated kit::

    eco: banned instances in the signed-off layout: 1
    eco: banned instances kept in place: 1, left to legalization: 0
    eco: repairs run: none
    eco: nets routed again: 7
    eco: instances changed: 1 added, 0 removed, 1 resized, 0 moved
    eco:   AOI221x1 to AO221x1                           1
    eco:   added INVx1                                   1
    eco: banned instances left: 0; SLVT cells: 5997 of 65566 (9.1%)
    changed instances: 2 of 65573 (0.00%), limit 5%

Our timing on the updated kit, before and after the change, gave +8.0 ps of
setup at SS (the path from ``rst_cfg_n`` to the valids) and +6.7 ps of hold at
FF. The sign-off's ECO record run gave +52.5 ps of setup at SS and
+2.5 ps of hold at FF, on the same two paths as the routed build's.

With the ECO build no longer equal to the signed-off DEF, the sign-off
command's frozen check ran on it and passed all seven items, first in a run of
the frozen check alone on the first routed build of the mended RTL and then
in the record run. Both ``tool:`` rows, the frozen check and the goal on the
share of changed instances that takes its figures from it, were removed from
``signoff/pending``.

Release 1.5
-----------

Release 1.5 rebuilt the routed layout from the mended RTL with release 1.4's
flow and the same ECO script. The routed build holds no banned cell (synthesis
chose no AOI or OAI of five inputs, and no spare is one) and meets every
target on the updated kit, so the ECO replaced nothing and changed nothing::

    eco: banned instances in the signed-off layout: 0
    eco: repairs run: none
    eco: the signed-off layout meets every target on the updated kit, so the ECO changes nothing
    eco: banned instances left: 0; SLVT cells: 5935 of 66117 (9.0%)
    changed instances: 0 of 66125 (0.00%), limit 5%

Our timing on the updated kit gave +10.5 ps of setup at SS (the path from
``rst_cfg_n`` to the valids) and +12.1 ps of hold at FF (``make kit-timing``),
and the sign-off's ECO run +55.1 ps and +10.8 ps. Both ``tool:`` rows were
tried again on this build. The record run's frozen check stopped with
``frozen.start is the final layout itself``, and a copy of the configuration
whose start is the signed-off ``.odb``, run on a working build whose routed
DEF equals the clone's, stopped as before::

    ERROR frozen       0 of 1 items passed, 64 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

Release 1.3
-----------

Release 1.3 rebuilt the routed layout with the same netlist and a new clock
tree, scan order, SRAM clock feeds and hold repair, and the ECO script gained
one change: its hold repair may use the kit's delay cells, as the flow's does.
The routed build again holds no banned cell and meets every target on the
updated kit, so the ECO replaced nothing and changed nothing (section Release
1.3 of the release sign-off record). The delay cells that hold repair added
are all RVT, none is banned by the update, and none is dont_use in its
Liberty.

The trial (``make eco-trial``) ran on the working build of the release commit
(``d0d2ad0``), whose layout equals the release clone's. It turned 24 AO221x1
cells into AOI221x1, and the ECO replaced all of them in their own footprints::

    eco: banned instances kept in place: 24, left to legalization: 0
    eco: instances changed: 24 added, 0 removed, 24 resized, 0 moved
    eco: banned instances left: 0; SLVT cells: 5066 of 65047 (7.8%)
    changed instances: 48 of 65031 (0.07%), limit 5%
    PASS  frozen       7 of 7 items passed, 281 s

No repair was needed, so the ECO's hold repair with the delay cells ran on
neither the trial nor the real build.

Both ``tool:`` rows were tried again on this build. The record run's frozen
check stopped with ``frozen.start is the final layout itself``, since the ECO
build's DEF is the signed-off DEF, and a copy of the configuration whose start
is the signed-off ``.odb`` stopped as before::

    ERROR frozen       0 of 1 items passed, 65 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The trial's timing on the updated kit was +41.4 ps of setup at SS and +10.5 ps
of hold at FF in our own timing.

Release 1.2
-----------

Release 1.2 rebuilt the routed layout from the changed allocator RTL and the
fixed pin order, with the ECO script of release 1.1 and one fix. The routed
build again holds no banned cell (0 AOI221x1 in synthesis and in the routed
netlist, every sequential cell LVT) and meets every target on the updated
kit, so the ECO replaced nothing and changed nothing. From the make log of the
record runs on a clean clone of ``4eb97bb``::

    eco: banned instances in the signed-off layout: 0
    eco: repairs run: none
    eco: the signed-off layout meets every target on the updated kit, so the ECO changes nothing
    changed instances: 0 of 72407 (0.00%), limit 5%

The before-and-after figures of both builds against release 1.1 are in the
release sign-off record, section Release 1.2. On the updated kit the routed
layout keeps +55.1 ps of setup at SS and +9.3 ps of hold at FF in sign-off
(+40.4 and +9.9 ps in our own timing).

The trial (``make eco-trial``) on the 1.2 build first stopped with ``no legal
twin for AOI221x1_ASAP7_75t_SL``. One of the 24 AO221x1 cells that the trial
turned into AOI221x1 was SLVT, and the ECO's branch for SLVT sequential
cells matched every banned SLVT name, so it looked for an LVT AOI221x1, which
the update also bans. The branch now leaves AOI and OAI names to the next
one, which gives an SLVT AOI221x1 its SLVT AO221x1 twin and an inverter
(commit ``7cec8aa``). The real build holds no banned cell, so its ECO never
reaches that code. With the fix the trial replaced all 24 in their own
footprints::

    eco: banned instances kept in place: 24, left to legalization: 0
    eco: instances changed: 24 added, 0 removed, 24 resized, 0 moved
    changed instances: 48 of 72407 (0.07%), limit 5%
    PASS  frozen       7 of 7 items passed, 235 s

The trial's timing on the updated kit was +30.0 ps of setup at SS and +9.8 ps
of hold at FF in our own timing. The trial ran in the working build of the
same sources, not in the release clone.

Release 1.1
-----------

Release 1.1 makes the routed build with the kit as issued and leaves the
update's work to the ECO. Synthesis and repair were offered the update's AOI
and OAI cells of five or more inputs, of which the design's own bars leave
AOI221x1 in each Vt (specification, section The kit update). The ECO script
is release 1.0's, with two changes: a replaced AOI or OAI keeps its name and
place where its twin and the inverter fit the old footprint, and is locked
through legalization; the inverter takes the row's orientation.

Count and budget
~~~~~~~~~~~~~~~~

=========================================  ==========  ===========
Stage                                      AOI221x1    Source
=========================================  ==========  ===========
First synthesis with the cell offered      0           ``build/syn/reports/vt.txt``
Routed build (R9), after every repair      0           ``build/pnr/reports/kit_update_cells.rpt``
Routed netlist, ``make kit-update``        0           ``build/kit_update/banned_in_netlist.rpt``
=========================================  ==========  ===========

The replacement would cost 2 of the frozen check's changes an instance
(resized and added), within the 888 instances that the specification allows
before a synthesis rule, so the cost is 0 and no rule was needed.

Result
~~~~~~

The same as in release 1.0: the routed build holds no banned cell and meets
every target on the updated kit, so the ECO replaced none, ran no repair and
changed nothing. From the make log of the record runs on a clean clone of
``46791d3``::

    eco: cells banned by the updated Liberty: 96
    eco: banned instances in the signed-off layout: 0
    eco: banned instances replaced: 0
    eco: repairs run: none
    eco: the signed-off layout meets every target on the updated kit, so the ECO changes nothing
    eco: instances changed: 0 added, 0 removed, 0 resized, 0 moved
    eco: banned instances left: 0; SLVT cells: 3435 of 71107 (4.8%)
    changed instances: 0 of 71115 (0.00%), limit 5%

Commit ``6bd39b8`` added the compound A2O1A1O1I to the update's ban, which
the specification named and the script had missed; the updated Liberty then
marks 99 cells a corner, and the ECO's log reads 99 on the first line. No
netlist holds the cell, since it has only a fractional drive.

Before and after
~~~~~~~~~~~~~~~~

The ECO changed nothing, so before and after are the same layout. Sign-off
figures are from the record runs on a clean clone of ``46791d3`` (the routed
build with ``signoff/dsmc.toml``, the ECO build with
``signoff/dsmc_eco.toml``); WNS, TNS and hold with our own timing are from
``make kit-timing`` on the same commit, each corner in a session of its own.
Port-register skew is the furthest clk_core port register from the mean
arrival, by the sign-off clocks check.

==========================  ============  ============  ============  ============
Figure                      SS installed  SS updated    FF installed  FF updated
==========================  ============  ============  ============  ============
WNS, setup, sign-off (ps)   +35.7         +31.1         +240.5        +238.1
WNS, setup, own (ps)        +27.4         +22.1         +244.2        +241.8
TNS, setup (ps)             0             0             0             0
Hold, sign-off (ps)         +29.4         +30.0         +9.4          +9.6
Port-register skew (ps)     15.1          14.9          14.3          14.2
Static IR drop (SS)         15.05 mV      15.07 mV      --            --
                            (2.39 %)      (2.39 %)
==========================  ============  ============  ============  ============

At TT on the updated kit, sign-off reads +185.0 ps of setup and +18.2 ps of
hold, and the port registers lie within 12.5 ps of the mean. The shift mode
keeps over 7.3 ns of setup slack at every corner. No pin misses its slew,
load or fanout limit in either build. Power at SS is 88.57 mW on the
installed kit and 88.92 mW on the updated one.

Trial with planted cells
~~~~~~~~~~~~~~~~~~~~~~~~

Since the real run replaces nothing, ``make eco-trial`` plants AOI221x1 in a
copy of the routed build and runs the same ECO on it. ``flow/eco_trial.tcl``
turns 24 of the 81 AO221x1 cells that have room beside them into AOI221x1
(each keeps its place; no other cell moves) and routes their 132 nets again.
The trial is not the design, since each planted cell inverts its output.
``make eco-trial ECO_THREADS=8`` on the clean clone of release 1.1
(``0aacbed``), after its release runs, gave:

==============================  ========
Change                          Cells
==============================  ========
AOI221x1 to AO221x1, in place   24
added INVx1 (in the footprint)  24
moved                           0
changed in all (own count)      48 of 71,115 (0.07 %)
nets routed again               156
repairs                         none
==============================  ========

The sign-off command's frozen check on the pair (``signoff run
signoff/dsmc_eco.toml --only frozen`` with the trial's folders given by
``-D``, verdict PARTIAL as for any partial run) passed all seven items, ports, logic, clock tree, placement, pins, pin
order and outline, with the figures cells_added 24, cells_removed 0,
cells_resized 24, cells_moved 0 and nets_rerouted 519. The cell figures
agree with the own count. The ECO routed 156 nets again; why the command
counts 519 nets with changed wires was not analysed. Timing on the updated kit was unchanged at the reported precision
(+22.1 ps setup at SS, +9.8 ps hold at FF). The command noted that nothing
failed under the ``tool:`` row of the frozen check, as expected on a layout
that changed.

What went unchecked (1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

- The frozen check and its change-share goal still cannot judge the real ECO
  build, whose DEF is byte for byte the routed build's. Both stay ``tool:``
  rows in ``signoff/pending``; the own count (0 of 71,115) stands in, and the
  trial above shows the same table passing on a layout that the ECO changed.
- The trial's goal on the changed share was not computed by the command: a
  partial run measures no placed_cells figure, so the own count stands there.
- The repairs of the ECO (setup, hold, slew and load) ran only in release
  1.0's trial, and the retry on DRT-1231 never ran.
- An AOI or OAI cell whose twin the kit lacks (AOI311, AOI321, OAI311,
  OAI321, OAI322, A2O1A1O1I) still stops the stage with an error. Each has only
  fractional drives, which the design bars.

Release 1.0
-----------

The records below are release 1.0's, on its routed build, which synthesis had
made with every AOI and OAI cell of five or more inputs barred. Release 1.1
replaced that build (section Release 1.1 above).

Result (1.0)
~~~~~~~~~~~~

The ECO was first written and run on route R7, and then on the release build
(a clean clone of commit ``8f62fe8``, built by ``make signoff``), whose figures
follow. That layout also meets every target on the updated kit. It holds no
banned cell, so the ECO replaced none, ran no repair and changed nothing. Its
log says so::

    eco: banned instances in the signed-off layout: 0
    eco: banned instances replaced: 0
    eco: repairs run: none
    eco: the signed-off layout meets every target on the updated kit, so the ECO changes nothing
    eco: instances changed: 0 added, 0 removed, 0 resized, 0 moved
    eco: banned instances left: 0; SLVT cells: 6699 of 71635 (9.4%)

and the count against the signed-off DEF agrees::

    changed instances: 0 of 71643 (0.00%), limit 5%

The count takes every placed instance but fill and taps (71,635 standard
cells and the eight SRAMs). Fill is removed and placed again by any ECO that
touches the rows, and taps carry no logic. On R7 the same run gave 0 of 69,926.

Before and after (1.0)
~~~~~~~~~~~~~~~~~~~~~~

Our own timing on extracted parasitics in the functional mode, with 5 % OCV,
each corner in a session of its own (``make kit-timing`` on the release
build). Port-register skew is the furthest clk_core port register from the
mean arrival, with the spread (max - min) in brackets. The ECO changed
nothing, so before and after are the same layout and the same figures.

==================  ============  ============  ============  ============
Figure              SS installed  SS updated    FF installed  FF updated
==================  ============  ============  ============  ============
WNS, setup (ps)     +41.2         +29.5         +248.3        +246.5
TNS, setup (ps)     0             0             0             0
Hold, worst (ps)    +18.2         +18.5         +9.1          +9.2
Port skew (ps)      12.5 (22.3)   12.3 (22.2)   14.1 (26.1)   14.1 (26.0)
Insertion (ps)      329.9         330.9         203.7         204.2
Static IR drop      at sign-off   at sign-off   at sign-off   at sign-off
==================  ============  ============  ============  ============

At TT on the updated kit, setup is +183.6 ps and hold +16.6 ps, and the
clk_core registers spread by 23.2 ps. The shift mode keeps over 7,300 ps of
setup slack at every corner. No pin misses its slew, load or fanout limit.
The sign-off figures of the ECO build, IR drop among them, are in the release
sign-off record.

Trial on a scratch copy (1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the real run takes neither the replacement nor the repairs, we ran the
stage on a scratch copy of the database (outside the project) with three SLVT
scan flops and six ``AOI221xp5`` planted and their nets routed again, and with
the clocks 7 % faster and 18 ps of hold uncertainty in a copy of the
functional constraints. That copy missed setup by 21.9 ps at SS (65 endpoints,
TNS -415 ps) and hold by 2.5 ps at FF (25 endpoints).

The stage swapped the flops to their LVT twins, turned each AOI221 into an
AO221 with an inverter behind it, and repaired both checks. Afterwards setup
was +1.1 ps and hold +0.7 ps, and no banned cell was left.

==============================  ========
Change                          Cells
==============================  ========
added BUFx2 (hold)              185
added INVx1 (AOI221 twins)      6
resized                         111
of those moved by legalizing    9
changed in all                  302 (0.43 %)
nets routed again               674
router violations at the end    0
==============================  ========

With a hold margin of 0 the repair also padded ends that met narrowly and put
in 1,026 buffers for the same 25 endpoints, so the stage repairs hold with a
margin of -0.1 ps. The sign-off command's frozen check on that trial passed
ports, logic, clock tree, pins, pin order and outline, and failed placement
on exactly the nine resized cells that legalizing had moved. An ECO that
resizes cells will need them listed under ``except``.

Run time (1.0)
~~~~~~~~~~~~~~

On 4 threads, ``make eco`` took 2 min 47 s: 75 s for the ECO stage (four
extractions and four timings of the six scenes), 11 to 12 s for each of the
six clock reports before and after, and about 20 s for the GDS merge and the
count. The kit update takes about 20 s more when it is made anew. In the trial with a hold margin of 0, which routed 2,839 nets again,
the stage took 99 s.

What went unchecked (1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off command's frozen check cannot run. With no change,
  ``build/eco/final.def`` is byte for byte ``build/pnr/final.def``, and the
  command stops with ``frozen.start is the final layout itself``. The goal on
  the changed share, which takes the frozen check's figures, is then not
  computed either. Both stand in ``signoff/pending`` as ``tool:`` rows, and
  the project's own count (0 of 71,643) stands in. On R7, a copy of the ECO's
  DEF with one comment line added passed all seven items of the same table.
- The retry of detailed routing on nets that stop with DRT-1231 was never
  triggered, in the real run or in the trial.
- An AOI or OAI cell whose AO or OA twin the kit lacks (AOI311, AOI321,
  OAI311, OAI321, OAI322) stops the stage with an error. Synthesis bars every
  banned cell, so none is expected.
