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
layout can be timed. The rules ban 126 cell names over all thresholds (42 SLVT
sequential, 44 AOI, 40 OAI), of which 96 lie in the files of each corner.

``make eco`` runs ``flow/eco.tcl`` on that database and kit. It times both
modes at SS, TT and FF, first with the installed rules and then with the
updated ones, replaces each banned instance in place, and repairs setup, hold,
slew and load only where one of them fails. New and resized cells are
legalized around locked neighbours, only their nets are routed again, and the
stage writes ``build/eco`` with one SPEF a corner. ``checks/eco_changes.py``
then counts the changed instances against ``build/pnr/final.def`` and fails
above 5 %.

Result
------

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

Before and after
----------------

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

Trial on a scratch copy
-----------------------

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

Run time
--------

On 4 threads, ``make eco`` took 2 min 47 s: 75 s for the ECO stage (four
extractions and four timings of the six scenes), 11 to 12 s for each of the
six clock reports before and after, and about 20 s for the GDS merge and the
count. The kit update takes about 20 s more when it is made anew. In the trial with a hold margin of 0, which routed 2,839 nets again,
the stage took 99 s.

What went unchecked
-------------------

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
