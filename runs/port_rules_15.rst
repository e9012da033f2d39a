Port rules mended in release 1.5
================================

Four faults at the block's ports were mended in one RTL change (``ec59d0f``)
and laid out once with release 1.4's flow, floorplan and constraints. Each has
a directed testbench case that fails on release 1.4's RTL and passes on the
mended RTL. The figures below come from the simulator on the RTL, the
reference model and the Murphi models, and the build figures from the clean
clone of the release commit (sign-off record, section Release 1.5).

A claim that could not end
--------------------------

An atomic asked for a claim on its wait count alone. With more than C - 2
reservations of its own input and VC outstanding, its response counter can
reach 2 only through one of its own earlier results, and the claim then kept
every other SM's requests to the target on that VC back for as long as that
result took. In the bench case (RSP_CREDIT_NORMAL 2, REQ_CREDIT_NORMAL 1), SM
5's first atomic leaves one reservation, SM 6's result waits at east port 5
behind 300 escape responses from SM 7, and SM 5's second atomic claims SM 4.
SM 0's atomic and SM 1's request to SM 4 then waited for the whole stream. On
the escape VC the same happens with SM 6 answering 120 edges late.

A queue now asks only while the atomic tracker's flag says that at most C - 2
reservations are outstanding, the flag that the hold's first term reads.
Reservations of a queue rise only at its own atomic's grant, so an owner stays
within the limit until its grant, which a new assertion
(``owner_within_limit``) checks.

.. list-table::
   :header-rows: 1

   * - Run atomic, ``atomic_beside_result_wait``
     - Limit (counted edges)
     - Release 1.4's RTL
     - Mended RTL
   * - SM 0's atomic, normal
     - 22
     - 291
     - 1
   * - SM 1's request, normal
     - 28
     - 297
     - 7
   * - SM 0's atomic, escape
     - 21
     - 134
     - 1
   * - SM 1's request, escape
     - 27
     - 140
     - 7

The reference model's test of the same case grants SM 0's atomic and SM 1's
request 1 and 6 edges after the atomic reaches its head, and 327 edges later
with the old rule.

Response credits let go under a claim
-------------------------------------

With the claim taken and the counter brought to 2 by the hold's first term,
neither term of the hold was true while the claimed request credit was still
on its way back, and ordinary responses took the counter down again. In the
bench case (REQ_CREDIT_NORMAL 1, RSP_CREDIT_NORMAL 3, ESC_SIZE 1), SM 5's
atomic A to SM 2 took its claim at the fifth edge of its wait, two of SM 1's
responses to SM 5 were granted at the 10th and 11th counted edges, and A went
at the 17th, one past the bound of 16.

The response allocator now holds ordinary responses to (i, v) while input i
holds a claim for VC v, straight from the claim registers. It never holds the
answers of an SM on which a claim is held. Such an SM may free request entries
only as its answers leave (DR-21), and a first version of the term that held
every sender deadlocked the bench's case of that SM ("atomic without a request
credit", run atomic: SM 1's answers to SM 0 held with SM 0's credits back,
four errors). The message model shows the same deadlock with that variant.

.. list-table::
   :header-rows: 1

   * - Run atomic, ``claim_keeps_response_credits``
     - Release 1.4's RTL
     - Mended RTL
   * - A's grant (limit 16 counted edges)
     - 17th
     - 11th
   * - Ordinary responses to SM 5 granted while A holds its claim
     - 2, at the 10th and 11th
     - none

The term does not hold a claimed SM's answers, so those can still take the
gathered credits. The bound's window in the documents therefore requires that
SM i gets ordinary responses only from SM d and from SMs on which no claim is
held.

AXI valids in a configuration reset
-----------------------------------

``cfg_bvalid`` and ``cfg_rvalid`` were registers with the reset pin ANDed into
their next value, so in the cycle in which ``rst_cfg_n`` fell they were still
1, and the first clk_cfg edge that samples the pin low (E) sampled them 1. They
are now those registers ANDed with the pin. Run reset_cfg judges both valids
in the middle of every clk_core cycle while the pin is low, with a write
response and read data both left waiting and the pin low for 1, 2 and 3
clk_cfg edges. Release 1.4's RTL gave 10 reports there, the mended RTL none.

The new path from ``rst_cfg_n`` through the gate to the two ports is timed by
the pin's input budget (1,000 ps) and the AXI output budget (800 ps), which
leave it 170 ps of the clk_cfg period less the uncertainty. It is now the
block's worst setup path. The delay cell that hold repair puts at the
``rst_cfg_n`` port for the sampling register (64 ps at SS) is on it too.

Assertions in scan shift
------------------------

Shift opens every clock gate, and in the RTL the flops then load values that
mean nothing, so ``partition_kept`` fired at the edge after the first shift
edge, followed by the credit, head buffer, allocator and crossbar assertions.
Every assertion is now disabled while ``scan_en`` is high and checks the same
as before while it is low. The case runs at the end of run reset_core (the
sign-off command allows 12 bench runs): traffic, then shifts of 200 to 1,500
cycles with both clocks at one period and both reset pins low for the last
three, then both resets and traffic again. On release 1.4's RTL the simulator
reports the assertion failures and exits with status 1; on the mended RTL none
fires. The sign-off command's bench builds without the RTL's assertions, so
this case fails only in the runs that evaluate them (``make rtl-random``).

Models
------

The reference model and both Murphi models carry the two claim rules. ``make
model`` passed every build in 37 minutes on four threads, with the bounds
unchanged (16 counted edges on normal, 15 on escape), and every counterexample
variant still showed its counterexample, among them a new one in which a claim
term that holds every sender deadlocks (specification, section Model-checking
results). The reference model's tests passed (49).
