Atomic claim
============

The pipeline model's DR-20 case, an atomic that waits for ever while another
input takes each returning request credit of its target, was fixed by the
atomic claim (specification, section Atomics). This record gives the test
that showed the fault on the RTL, the three routes of the changed RTL, and the
checks run on each step. The claim was then reviewed, and three of the
reviewer's findings changed the RTL again before the release build.

The fault on the RTL
--------------------

Run ``atomic`` ends with the DR-20 case: SM 0's normal atomic to SM 5, SM 1
with a normal request for SM 5 always at its head, SM 2 streaming ordinary
responses to SM 0, and SM 5's request credits released one at a time, in every
phase of the release period and with SM 0 returning response credits one or
two cycles after each delivery (15 cases). Each case must be granted within the
bound that the claim gives from the credit pulses it sent, at most 17 cycles
at a sink delay of 1 and 19 at 2. On the RTL before the claim (commit
``51b2efb``), 11 of the 15 cases were never granted::

    BENCH FAIL edge 10667: DR-20 atomic (sink delay 1, release phase 1 of 7) not granted 200 cycles after reaching the head (limit 12)
    BENCH FAIL: 11 errors

The other four were granted in 5 to 8 cycles, where a release happened to
land while SM 0's counter was at 2. With the claim all 15 pass, and the worst
cases meet their limits exactly (12 of 12 and 15 of 15 cycles).

The review's cases
------------------

The reviewer's two cases that the RTL fixes are at the ends of runs
``cyclic`` (DR-26) and ``atomic`` (DR-28). On a scratch copy of the allocator
with the claim as first drawn::

    BENCH FAIL edge 1955: DR-26: no escape request from SM 3 to SM 2 granted in 100 cycles while SM 0's normal atomic claimed SM 2
    BENCH FAIL edge 13185: DR-28: SM 1's escape atomic to SM 2 not granted 1000 cycles after it entered (limit 22)

and on the RTL as built::

    DR-26: escape under a normal claim granted at edges 1861 to 1877, atomic at 1866 (limit 1866)
    DR-28: SM 1's escape atomic to SM 2 granted 16 cycles after it entered (limit 22), 7 normal atomics to SM 4 granted at their picks

Copies with only one of the two fixes fail only the other case. The reference
model's tests of the same cases fail on its copy from before the fixes and pass
now. The DR-26 case in the bench differs from the reviewer's in one way that
matters: its SM 2 frees a normal entry when the first escape request reaches
it, by a hook in the bench's SM. The reviewer's second DR-26 case, an escape
atomic's claim with REQ_CREDIT_ESCAPE at 0, is not in the bench.

Routes
------

Each route below is a full build of the RTL of its step, with the flow
unchanged, into its own build folder. Slacks are our own timing on extracted
parasitics at SS (setup) and FF (hold), and skew is the port register furthest
from the mean at either corner, from the routed build's clock reports.

==========================================  =========  ========  ========  =========  ==========
Route                                       Setup      Hold      Skew      DRC        Area (um2)
==========================================  =========  ========  ========  =========  ==========
R7, before the claim                        +55.4 ps   +2.9 ps   15.5 ps   0          12,910
R8, claim as first drawn                    +17.0 ps   +5.0 ps   19.3 ps   0          13,086
R9, asking VCs alternate                    +47.5 ps   +9.0 ps   15.7 ps   0          13,078
R10, the review's fixes                     +41.2 ps   +9.1 ps   14.1 ps   0          13,122
==========================================  =========  ========  ========  =========  ==========

R8's worst path was not the claim's: synthesis built the 32-bit increment of
event counter 32 as a ripple of 22 gates, which placed far from its flops gave
+17.0 ps. R9 and R10 put the same counters back near the top of the list
(+47.5 ps), and R10's worst path is again the response allocator's queue
update (+41.2 ps, against +55.4 ps on R7), with the request queue update at
+46.7 ps. The claim's own terms sit beside the credit flags and after the
output's round robin, and none is among the worst paths. Synthesis's own
estimate had put the claim's take at +8 ps and the worst path at +3 ps before
layout.

The models
----------

``make model`` passes with the claim: the message model and eight pipeline
model runs, and sixteen variants that must still show their counterexamples,
among them the model without the claim (an atomic waits too long), with both
VCs masked (a deadlock in the message model when the target waits for escape),
and with the claim kept at a same-edge grant. The whole script took 1,326 s on
three threads, each model within its five-minute limit. The model's bounds and
what each model leaves out are in the models' README.

What was not run
----------------

Mutants and gate-level simulation were run only by the release sign-off. The
review's open findings (DR-29 to DR-31) have no test, since the design does
not yet meet them.
