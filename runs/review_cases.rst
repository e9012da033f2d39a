Review cases in the testbench
=============================

The outside review of the design-time changes gave three failing cases for
the testbench (DR-15, DR-16 and DR-18 in the design review). We added each to
an existing run, so the bench still has twelve runs. Each case was run on the
RTL of commit 75c3b7d, from before the fixes, and on the RTL at 80b297c, which
holds the registered hold and the LFSR turn. The old RTL was copied into a
scratch tree under ``build/tbreview`` with the new testbench beside it, and
built with the same options as the sign-off command.

The cases
---------

Run ``atomic`` now ends with an atomic from SM 1 to SM 5 on the normal VC,
sent while SMs 2 and 3 stream ordinary responses to SM 1 on normal and SM 1
streams escape requests to SM 6. SM 1 returns each response credit a fixed 1
to 4 cycles after the delivery. We try eight phases for each delay, at initial
normal response credits of 2 and then 3, which gives 64 trials. A phase sets
the parity after the core reset at which the responses start, and how long
after them the atomic is sent. The atomic must be delivered within 26 + delay
cycles of entering the block. That bound is 8 + delay cycles for the credits
taken before the hold acts to come back, then the longest run of escape turns
in the LFSR's sequence (16), then 2 cycles to the east output register.

Run ``stream`` now ends with SM 0 returning one normal request credit every
second cycle, at even edges and then at odd ones. SM 1 sends only normal
requests to SM 0. SM 2 sends a normal request to SM 0 whenever it holds a
credit, and otherwise escape requests to SM 3, which can always go. Over 2,000
cycles SM 2 must get at least a quarter of SM 0's normal grants. Since the turn
follows the LFSR, SM 2 offers normal in about half of the cycles that have a
credit, and round robin then gives it about a third.

Run ``reset_core`` now ends with five core resets, each with a write performed
at a chosen clk_cfg edge. In four of them the write is performed at H-1, the
last clk_cfg edge before the reset ends. These writes change REQ_CREDIT_NORMAL
from 8 to 4 and then to 6, and ESC_SIZE[0] from 16 to 32 and then to 24. Two
resets are one-cycle pulses and two last four cycles. In the fifth reset the
write lands at H, so it must wait for the next core reset. After each reset SM
4 holds its credits back. It must take exactly the initial request credits of
each VC, and SM 0 must be able to send its partition, the four head entries
and one entry per delivery, all of which must arrive. One more flit sent
without a credit must be dropped. The bench also checks that each write really
was performed at the edge it aimed for.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 75c3b7d
     - RTL at 80b297c
   * - ``atomic``
     - fail, 9 of 64 trials never granted in 300 cycles
     - pass, longest wait 15 cycles (limit 27 to 30)
   * - ``stream``
     - fail at odd edges, SM 2 got 0 of 1,000 grants (500 at even edges)
     - pass, SM 2 got 350 and 339 of 1,000
   * - ``reset_core``
     - pass
     - pass
   * - the other nine runs
     - pass
     - pass

On the old RTL the atomic locked out at credits of 2 with sink delays of 2 and
4, in 8 of the 16 phases, and at credits of 3 with a delay of 4 in one phase.
Odd delays never locked, since the credit then comes back at the other parity
each time round. Lines from the old RTL's logs:

.. code-block:: text

   BENCH FAIL edge 4428: atomic behind responses (credits 2, sink delay 2, phase 1) not granted in 300 cycles
   BENCH FAIL edge 8948: atomic behind responses (credits 2, sink delay 4, phase 6) not granted in 300 cycles
   BENCH FAIL edge 12572: atomic behind responses (credits 3, sink delay 4, phase 6) not granted in 300 cycles
   credits every second cycle, parity 1: SM 0 took 1000 normal requests, 0 from SM 2; SM 2 sent 2000 on escape
   BENCH FAIL edge 18092: credits every second cycle, parity 1: SM 2's normal VC got 0 of 1000 grants to SM 0 in 2000 cycles

The reset case passes on the old RTL as well. That is expected, because DR-18
changed only the documents and the old RTL already loaded the counters and
pointers from the registers at the working copies' edge. To see the check fail
once, we moved the four writes from H-1 to H in a scratch copy of the
testbench and kept the values that the checks expect. A block that missed the
last write would look the same at its pins. The run failed with nine errors,
among them:

.. code-block:: text

   BENCH FAIL edge 2183: after the core reset SM 4 took 8 requests on vc 0 with 4 initial credits
   BENCH FAIL edge 2930: after the core reset SM 0 sent 24 requests on vc 1, expected 32 entries + 4 + 4
   BENCH FAIL edge 3155: after the core reset SM 4 took 4 requests on vc 0 with 6 initial credits

Sign-off on the current RTL
---------------------------

We ran ``signoff run signoff/dsmc.toml --only bench,coverage,mutants`` with 4
threads on the RTL at 80b297c and the new testbench.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the new cases
     - With them
   * - bench, runs passed
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs
     - 1.7 s
     - 2.3 s (limit 40 s)
   * - clk_core cycles of atomic, stream and reset_core
     - 3,207, 13,531 and 2,275
     - 10,095, 18,631 and 4,857
   * - line coverage
     - not run
     - 99.4 % (358 of 360, at least 90)
   * - branch coverage
     - not run
     - 99.3 % (144 of 145, at least 90)
   * - mutants, all modules
     - not run
     - 28 of 30 caught (at least 85 %)
   * - mutants, control logic
     - not run
     - 20 of 20 caught (at least 70 %)

The bench figures did not move (request latency 6, credit to grant 2, flit
rate 617). The two uncovered lines and the one uncovered branch are the event
counters' read of an index past the last counter. The survivors are a stuck bit in one response counter's flag for at least 2
and a stuck bit in one reservation flag of the response allocator.

Not checked
-----------

The gate-level runs were not repeated with the longer testbench. The
specification and the interface description still describe an alternating
turn and the earlier hold, so the bound of case 1 rests on the LFSR and
registered hold as the RTL change describes them. Those documents should give
the longest run of escape turns (16) once they are brought up to date.

Release 1.2
===========

Release 1.2 gives escape offers fixed priority at every output of both
allocators, with no exception for a claim (DR-34). An SM can hold one claim for
each VC (DR-30), and the hold's first term applies while the reservations of
(i, v) are at most the initial response credit less 2 (DR-31). We brought the
bench to these rules, added four cases and a check of the escape priority.
Every bound below is derived in the comment beside its case from the rules,
not from the RTL.

The escape priority check
-------------------------

``tb/dsmc_tb_priority.sv`` asserts at every clk_core edge, at each output of
both allocators, that an output with any escape offer grants escape and
nothing on normal. It reads the allocators' own offer and grant signals, so
it is bound beside the bench only in RTL runs (``make rtl-random`` and the
runs described here). The sign-off command's bench may not reach inside the
design and also runs on netlists, so its file list leaves the check out. The
check is off until the bench's first reset edge and while the allocator's
reset is asserted.

The cases
---------

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - Case
     - Run
     - What the bench asserts
     - Bound
   * - DR-26, changed
     - ``cyclic``
     - SM 3's 16 escape requests to SM 2 go at consecutive edges under SM 0's
       normal claim, and the claimed atomic, whose credit is back during the
       stream, is granted at the edge after the last escape grant and not
       before. The same holds for the two other claimant and target pairs.
     - exactly L + 1, with L the last escape grant
   * - DR-35 and DR-17, new
     - ``cyclic``
     - SM 5 streams 300 escape requests to SM 0 with no gap. SM 2's four
       normal requests to SM 0 and the normal atomic behind them are not
       granted up to L, and all five are granted by L + 5.
     - L + 5
   * - DR-29 twin, new
     - ``cyclic``
     - SM 6 streams 300 escape responses to SM 0 with no gap. SM 4's
       ordinary response and SM 3's atomic result, both on normal, are not
       granted up to L, and both are granted by L + 2.
     - L + 2
   * - DR-30, new
     - ``atomic``
     - SM 1's escape atomic claims SM 2, which has no escape credit until 600
       edges after the start. SM 1's normal atomic to SM 4 meets the DR-20
       pattern (SM 3's normal requests, ordinary responses from SM 2) and must
       be granted within the DR-20 bound, while the escape atomic is not
       delivered. The escape atomic is then granted 2 edges after SM 2's
       credit pulse. Sink delays 1 and 2 with every release phase, 15
       trials.
     - period + 9 + delay edges from the head, less where the first release
       comes early
   * - DR-31, new
     - ``atomic``
     - SM 1's first atomic to SM 5 leaves one normal reservation that SM 5
       answers only 200 edges after the next atomic entered. SM 2's ordinary
       responses to SM 1 on normal use every free credit. SM 1's next atomic
       on normal, to SM 6, must be granted without that result. Initial
       normal response credits of 3 and 4, sink delays 1 to 3.
     - a + 8 + delay, with a the edge at which the atomic entered

DR-20, DR-28 and ``claim_then_grant`` needed no new expected edges, since no
escape offer meets their claimed normal atomics. In DR-28 the picker's two VCs
now ask at different outputs, so that case no longer exercises the rule by
which one VC steps aside for the other at the same output.

Results
-------

Release 1.1's RTL was taken from 0aacbed into a scratch tree outside the
checkout and built with the new bench and the priority check, with the same
Verilator options as the sign-off command. The release 1.2 RTL was run the
same way, and through ``signoff run signoff/dsmc.toml --only design,bench``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL
     - Release 1.2 RTL
   * - DR-26 (3 pairs)
     - fail, the atomic takes one edge out of the escape stream in all 3
     - pass, the atomic goes at L + 1
   * - DR-35
     - pass
     - pass, the five at L + 1 to L + 5
   * - DR-29 twin
     - pass
     - pass, at L + 1 and L + 2
   * - DR-30 (15 trials)
     - fail, 11 trials not granted in 200 cycles
     - pass, longest wait 15 cycles (at its limit of 15)
   * - DR-31 (6 trials)
     - fail, all 6 granted 208 or 209 cycles after entering, once the
       earlier result was back
     - pass, longest 11 cycles (limit 11)
   * - escape priority check
     - fails in ``cyclic``, ``mix`` (both seeds), ``reset_core`` and
       ``reset_cfg``
     - pass in every run
   * - sign-off bench, 12 runs
     - not run (the command uses the checkout's RTL)
     - 12 of 12, 4.1 s of simulation (3.1 s before the new cases, limit 40 s)

DR-35 and the DR-29 twin pass on release 1.1 as well. They state what both
releases do, and the claim of release 1.1 never helped an atomic queued behind
ordinary requests or a response. Lines from release 1.1's logs:

.. code-block:: text

   BENCH FAIL edge 1865: escape priority: request output 2 offered escape and granted normal or nothing
   BENCH FAIL edge 1879: DR-26: SM 3's escape stream to SM 2 granted from edge 1861 to 1877 with 1 gaps
   BENCH FAIL edge 1879: DR-26: SM 0's claimed atomic to SM 2 granted at edge 1866, expected 1878 after escape grants from 1861 to 1877
   BENCH FAIL edge 13613: DR-30: SM 1's normal atomic (sink delay 1, release phase 1 of 7) not granted 200 cycles after reaching the head while its escape atomic held a claim (limit 12)
   BENCH FAIL edge 22872: DR-31: SM 1's atomic (credits 3, sink delay 1) granted 208 cycles after it entered, with an earlier result outstanding (limit 9)

Several new bounds are met with no cycle to spare (DR-35, DR-30 at delay 2,
DR-31 at credits 3), which is what we expect where the derivation follows the
worst case exactly.

Runs from a random start
------------------------

``make rtl-random`` runs the 12 bench runs from random register states for the
seeds 5, 41 and 977 in the simulator, with the priority check added. On the
release 1.2 RTL all 36 runs passed, in 124 s and 151 s on two tries with 4
CPUs. To see the target fail, we removed the core reset's effect on the
allocator queues' filled bits in a copy of the RTL (the reset branch kept the
old value) and pointed ``RANDOM_RTL`` at it. All 36 runs failed and the target
exited with an error, with the seed setting which SM's phantom entries showed
first:

.. code-block:: text

   BENCH FAIL edge 9: SM 0 class 1 vc 1: credit returned that was not taken (1 of 0)
   rtl-random on .../rtl_fault/rtl, seeds 5 41 977: 36 of 36 runs made, 36 failed or missing, 83 s

On release 1.1's RTL the target failed 18 of 36 runs, the six runs in which
the priority check or a release 1.2 case fails above, for every seed.

The turn with a normal claim, and two claims of one SM
------------------------------------------------------

A later change to the input stage (Padstow-DSMC specification, section
Claims) gives the turn the choice whenever an SM holds a normal claim. With
both VCs grantable, an SM offers escape if it holds an escape claim, and
otherwise the VC of the turn. Our first release 1.2 RTL offered the claimed VC
first, so an SM's escape request to a free target waited behind its own
claimed atomic for as long as another SM streamed escape requests to the
claimed target. We added a case for that, and two for the order of claims
that no case had reached before. The bench now models the allocators' LFSR
from the last core reset, as the interface description gives it (section
When requests meet), and the DR-37 case, named F1 in the bench's messages, checks
that model against the grants.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - Case
     - Run
     - What the bench asserts
     - Bound
   * - DR-37 (F1), new
     - ``cyclic``
     - SM 1 holds both normal entries of SM 2, and SM 3's normal atomic to
       SM 2 waits out and claims it. SM 4 then streams 300 escape requests to
       SM 2, lengthened by a few so that the edge after the last one is an
       escape turn, and the first of them frees a normal entry, so the atomic
       is grantable for most of the stream. SM 3 has 400 escape requests for
       SM 6, where nothing else goes. While the stream lasts, each of SM 3's
       grants at SM 6 follows its head or the previous grant within 16 edges,
       and once the atomic is grantable those grants fall on the escape turns
       and only there. The atomic goes at the first normal turn after the
       last stream grant L, since SM 3 still offers escape at escape turns.
     - 16 edges (15 normal turns and the escape turn after them), atomic
       exactly at the first normal turn from L + 1
   * - claim order, new
     - ``atomic``
     - SM 7's normal and escape atomics both wait out at SM 4, which has no
       request credit. SM 1's normal requests and SM 2's and SM 6's escape
       requests to SM 4 come before SM 7 in their round robins and show
       which claim stands. Credits are then given one at a time. The first
       escape credit goes to SM 2, because SM 7 holds only the normal claim.
       A normal credit goes to SM 7's normal atomic, with SM 1 masked. The
       next escape credit goes to SM 7's escape atomic, with SM 6 masked,
       because the escape VC claimed SM 4 at the edge after the normal
       atomic's grant.
     - exactly one grant per credit, 4 edges after the credit is set
   * - both claims, new
     - ``atomic``
     - SM 7 holds the normal claim on SM 4 and the escape claim on SM 5. A
       credit for each atomic and three escape credits for SM 2's escape
       requests to SM 4 are given so that all are first usable at one edge r,
       chosen to be a normal turn. The escape atomic goes at r. SM 2 wins
       output 4 at r to r + 2, and the normal atomic, offered alone from
       r + 1, goes at r + 3.
     - exactly r and r + 3

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL
     - Release 1.2 RTL
   * - DR-37 (F1)
     - fail, the atomic is granted inside the stream (edge 3188), which
       leaves a gap in it, and SM 3's escape request goes at a normal turn
     - pass, stream from 3189 to 3489, SM 3 waited at most 7 edges at SM 6
       (limit 16), atomic at 3492 after escape turns at 3490 and 3491
   * - claim order
     - pass
     - pass, normal atomic at 24780 and escape atomic at 24790
   * - both claims
     - fail, the normal atomic beats SM 2's escape offer at its output and
       goes first, and the escape atomic follows one edge later
     - pass, escape atomic at 25006 (a normal turn) and normal atomic at
       25009

claim order passes on release 1.1 as well. There an SM held one claim in all, so
its escape VC could ask only after the normal atomic's grant, which gives the
same order in this case. Note that the two atomics enter one edge apart, since
an SM sends one request per edge, so the normal one waits out first and asks
alone. The case therefore checks the order of claims and grants, and not the
rule by which one VC steps aside for the other at the same target (see the
survivors below). Lines from release 1.1's logs:

.. code-block:: text

   BENCH FAIL edge 3187: escape priority: request output 2 offered escape and granted normal or nothing
   BENCH FAIL edge 3485: F1: SM 3's claimed atomic to SM 2 granted at edge 3188, expected 3486, the first normal turn after escape grants from 3183 to 3483
   BENCH FAIL edge 25085: escape priority: request output 4 offered escape and granted normal or nothing
   BENCH FAIL edge 25089: both claims: SM 7's normal atomic to SM 4 granted at edge 25086, expected 25089 after escape grants at SM 4 to 25088

The release 1.1 runs used the bench as it stood before two later edits. The
stream of the DR-37 case was not yet lengthened to end before an escape turn, and
the both-claims case stopped watching SM 2's escape requests once both atomics were
granted, so on that RTL it also reported the case as not made. Neither edit
changes a result on release 1.2. The first release 1.2 RTL, which offered the
claimed VC first, is not kept, so the DR-37 case was not run on it. By the rule
it broke, SM 3 would offer its atomic at every edge once it was grantable,
and its escape requests to SM 6 would wait for the whole stream.

Sign-off run with the new cases
-------------------------------

We ran ``signoff run signoff/dsmc.toml --only lock,design,bench,coverage,mutants``
with 4 threads on the release 1.2 RTL of the working tree and this bench, on
2026-12-20, with its own output folder beside the working build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, runs passed
     - 12 of 12
   * - simulation time of all runs
     - 4.4 s (limit 40 s), 4.1 s before these cases
   * - line coverage
     - 99.5 % (398 of 400, at least 90)
   * - branch coverage
     - 99.4 % (160 of 161, at least 90)
   * - mutants, all modules
     - 28 of 30 caught, one more proved equivalent (at least 85 %)
   * - mutants, control logic
     - 19 of 20 caught (at least 70 %)

``make rtl-random`` then ran the 12 runs with the edited bench and the priority
check from random starts for the seeds 5, 41 and 977. All 36 passed, in 114 s
with 4 CPUs, and the three new cases passed for every seed.

The two uncovered lines and the uncovered branch are the event counters'
read of an index past the last counter, as before. Three mutants survived, all
in the request allocator:

* ``claim[0].chosen_queue[12]`` stuck at 1. SM 6's normal VC then counts as
  picked at output 0 whenever it wins there, so an SM picked at output 0 at
  such an edge takes no claim. No case has an atomic wait out at SM 0 while
  SM 6's normal requests win there, with a competitor to show the missing
  mask.
* Bit 0 of the wait count stuck at 0 in the compare with 4. The compare is
  then also true at 5, which the count never reaches after a reset, so no run
  can show it. The proof did not finish in its time.
* ``picked_normal[7]`` stuck at 0, so SM 7's last pick VC is never loaded with
  normal. It shows only when both VCs of SM 7 wait out at one target at the
  same edge after a normal pick. In claim order they wait out one edge apart. We
  tried a second pair after a normal pick at SM 5, but it had the same one
  edge between the atomics and failed on the correct RTL, so it was taken
  out. A test must hold the earlier atomic back by one edge, for example
  behind an ordinary request granted one edge after it reaches its head.

We found no RTL fault. The bars pass with these survivors. Two of them got
cases of their own, described next.

Cases for the survivors
-----------------------

Two cases were added at the end of run ``atomic``, so the bench keeps its
twelve runs. The expected grants follow from the Padstow-DSMC specification,
sections Switch allocation and Claims, with no figure taken from the RTL.
In the step-aside case SM 7's two atomics still enter one edge apart, as in claim order. Another
SM holds the claim on SM 4 while they wait out, so both VCs ask at the edge
after that claim ends. We did not need to hold one atomic back behind an
ordinary request.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - Case
     - Run
     - What the bench asserts
     - Bound
   * - step aside, new
     - ``atomic``
     - SM 1's normal atomic claims SM 4, which has no request credit, while
       SM 7's normal and escape atomics to SM 4 wait out behind it. At the
       edge after SM 1's grant both VCs of SM 7 ask, and the normal VC takes
       the claim, so the next escape credit goes to SM 2. SM 0's normal
       atomic claims SM 4 after SM 7's normal atomic is granted, and SM 7's
       second normal atomic waits out beside the escape one. When SM 0's
       atomic goes, the escape VC must ask, since the last pick was normal.
       Its claim masks SM 6, so the last escape credit goes to SM 7 and not
       to SM 6, which comes first in the round robin.
     - exactly one grant per credit, 4 edges after the credit is set
   * - claim beside a winner, new
     - ``atomic``
     - SM 3 holds one of its two normal response entries, and its normal
       atomic to SM 0 waits out while SM 6 streams normal requests to SM 0.
       SM 6 must win output 0 at every edge from a + 4 to a + 8 (a is the
       edge at which the atomic entered), or the case was not made. The
       claim taken at a + 8 masks SM 6 from a + 9, and the atomic is granted
       2 edges after SM 3 returns the credit at a + 30.
     - no SM 6 grant from a + 9 to the atomic's grant, which is exactly 2
       edges after the credit

Each case was first run on a copy of the RTL with its mutant applied by hand,
in a scratch tree outside the checkout, and built with the same Verilator
options as the sign-off command. Both fail there and pass on the release 1.2
RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutated RTL
     - Release 1.2 RTL
   * - step aside
     - fails with ``picked_normal[7]`` stuck at 0. SM 7's normal VC asks
       again and takes the claim, and SM 6 gets the last escape credit.
       The claim-beside-a-winner case passes on this copy.
     - pass, escape atomic at 25301
   * - claim beside a winner
     - fails with ``claim[0].chosen_queue[12]`` stuck at 1. No claim is
       taken while SM 6 wins output 0, and SM 6 is granted 25 more times
       before the atomic. The step-aside case passes on this copy.
     - pass, SM 6's last grant at 25544, atomic at 25570

.. code-block:: text

   BENCH FAIL edge 25307: step aside: second escape credit of SM 4, usable at edge 25301, expected SM 7's escape atomic, which asks after a normal pick, granted SM 6 vc 1 at 25301
   BENCH FAIL edge 25572: claim beside a winner: SM 6 granted 25 times at SM 0 from edge 25545 (first at 25545) while SM 3's atomic held the claim from 25545

The third survivor, bit 0 of the wait count stuck at 0 in the compare with 4,
has no case. The compare differs only at a count of 5, and the count stops at
4 from every reset, so no run can reach it.

We then ran ``signoff run signoff/dsmc.toml --only lock,design,bench,coverage,mutants``
with 4 threads on the release 1.2 RTL and this bench, on 2026-12-21, with the
output in its own folder beside the working build.

.. list-table::
   :header-rows: 1

   * - Check
     - Before these cases
     - With them
   * - bench, runs passed
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs
     - 4.3 s
     - 4.3 s (limit 40 s)
   * - line coverage
     - 99.5 % (398 of 400)
     - 99.5 % (398 of 400)
   * - branch coverage
     - 99.4 % (160 of 161)
     - 99.4 % (160 of 161)
   * - mutants, all modules
     - 28 of 30, one equivalent
     - 29 of 30, one equivalent (96.7 %, at least 85 %)
   * - mutants, control logic
     - 19 of 20
     - 20 of 20 (at least 70 %)

Mutants 12 and 107 are now caught by run ``atomic``. Mutant 22, the wait
count compare, is the one survivor, for the reason above.

``make rtl-random`` then ran the 12 runs with these cases and the priority
check from random starts for the seeds 5, 41 and 977. All 36 passed, in 166 s
with 4 CPUs, and both new cases passed for every seed.

Not checked
-----------

The gate-level runs were not repeated with the new cases. The priority check
is not part of the sign-off command's bench, so it runs only in ``make
rtl-random``. The sign-off run of 2026-12-20 used the bench before two edits,
which change no result on release 1.2: the both-claims case now also waits for SM 2's
three escape grants, and one DR-37 message was split in two. The run of
2026-12-21 had both edits.
