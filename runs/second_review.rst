Second review cases
===================

A second review of the plan gave five cases (DR-21 to DR-25 in the design
review). Only the response credit loop (DR-23) needed a change to the RTL.
Its test ran on the signed-off release's RTL (commit ``57c2510``) and on the
changed RTL (``0afbce9``), and the tests of the other cases ran on the changed
RTL, whose change they do not touch. The bad designs below were scratch copies
of the RTL under ``build/tb_bench/bad`` and of the reference model under a
temporary folder, and none was committed.

Response credit loop (DR-23)
----------------------------

The reference model's SMs were made to register their credits, so a credit
pulsed at edge t is spent by a flit at t + 2. With the credit still loaded one
edge after the grant, its stream test gave 0.8 flit per cycle at RSP_DEPTH 4
and 0.6 at 3, against 1 and 0.75. The testbench with the same registered SM
gave 160 flits in 200 cycles on the old RTL in run stream.

The west response credit register now loads from the arbitration result at the
grant edge (commit ``0afbce9``). The same tests give 1 and 0.75 in the model
and 200 in 200 cycles on each VC in the bench, and run latency checks that the
credit comes two edges after the flit entered. The new path crosses from the
allocator to the west edge within the allocation cycle. Route R7 gives it
+95 ps at SS in our own timing, and the sign-off slack check on R7 read
+71.3 ps of setup and +7.0 ps of hold for the whole block.

Atomic hold (DR-21)
-------------------

Run ``atomic`` now opens with the reviewer's case on each VC: a load and
atomics A1 to A4 from SM 0 to SM 1 with four response credits, and SM 1
answering every request in order. Everything is delivered within 40 cycles
and A4 takes 13. The second case sets REQ_CREDIT_NORMAL to 2 and lets SM 1 free
a request entry only when its answer has been accepted, so the atomic waits
for a request credit alone. The answers must keep flowing, and the next one
arrives 8 cycles after SM 0 frees its entries.

With the reservation term removed from the hold, the first case hangs (3 of 4
atomics and none of the 5 answers delivered). With a hold on every waiting
atomic, the second case reports the answers held with their credits back and
then times out. The reference model's new test hangs on the same bad rule.

Crossbar tracks (DR-22)
-----------------------

The multiplexer boxes of DR-14 stand over the vertical buses, so this needs no
new run. The placement of R7 has no gcell over its tracks, and the east strip
uses 50.2 % of its M4 tracks and 49.7 % of M6 (``congestion_map.rpt``). The
routed build has no router violation.

One-cycle core reset (DR-24)
----------------------------

The RTL already qualified the west credit and east valid registers with the pin
and the sampled reset. The bench did not show it. With the pin removed from the
west response credit's input, run ``reset_core`` passed, and with it removed
from an east valid it failed at only one of six resets, on a VC mismatch. The
bench checked quiet outputs from one edge after the pin was first sampled low.
It now checks that edge as well, and both bad copies fail at all six resets,
including the two one-cycle pulses.

Order across VCs (DR-25)
------------------------

Run ``cyclic`` now ends with a store from SM 0 to SM 1 on normal behind a
backlog that SM 1 holds up by withholding its request credits. A load from SM
0 to SM 1 on escape is delivered at edge 1671 and the store at 1720. A load
kept on normal waits and is delivered after its store (edges 1809 and 1808).
With the expected orders swapped, both checks fail. The interface now states
that order holds only per source, destination and VC, and gives the SMs the
rule for two requests to one address.

Figures
-------

=========================================  =============  ==============
Item                                       before         after
=========================================  =============  ==============
One response stream, RSP_DEPTH 4           0.8 (model)    1.0
One response stream, RSP_DEPTH 3           0.6 (model)    0.75 (model)
Setup slack at SS, sign-off slack check    +74.2 ps       +71.3 ps (R7)
Hold slack at FF, sign-off slack check     +4.6 ps        +7.0 ps (R7)
Setup at SS with the kit update, own STA   +52.7 ps       +48.1 ps (R7)
Mutants caught, all and control            30/30, 20/20   30/30, 20/20
=========================================  =============  ==============

The before column of the slacks is the release sign-off. Coverage is 99.44 %
of lines and 99.31 % of branches after the change. Test B of the atomic run
depends on an exact count of loads that fills the credits, and reports that
the case was not made if that count stops fitting. SM 1's answering model
replies one edge after a delivery and is not itself registered, which does not
change what the two atomic cases check. DR-20 still has no bench case.
