=============
Design review
=============

Before any design work, the first draft of the specification was reviewed by
reviewers who had no part in it and were given only the requirements and that
draft. They worked concrete cases through it and reported only the faults that
they could show with a failing case. Every fix below is in the specification
and the interface description.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With two reset stages, the pin is sampled high and the SMs, which
       share it, send in the next cycle. The input register takes that flit
       while still in reset, so the flit and its credit are lost, N-1 per port
       and class for N stages.
     - high
     - One sampling register per pin and a buffered fan-out timed as a
       single-cycle path. Input registers qualify the valid with the pin.
     - Runs reset_core and reset_cfg
   * - DR-2
     - Seven SMs send to SM 0 every cycle. With escape offered first at the
       inputs and taken first at the outputs, no normal head is offered again,
       and 124 flits per port wait as long as the load lasts.
     - high
     - Each input offers a VC whose head can be granted now, alternating when
       both can. Outputs still take escape first.
     - Runs workload (maximum flit age, counts per class and VC), hotspot and
       cyclic
   * - DR-3
     - An escape head for an output with no credit blocks a normal head that
       could go. With an initial escape response credit of 1, an escape atomic
       never meets the rule of 2. With 2, ordinary responses take every
       returning credit and the atomic waits without bound.
     - high
     - Inputs offer only heads that can be granted now. Ordinary responses to
       (i, v) are held while an atomic waits on it. An initial response credit
       below 2 is refused.
     - Runs atomic and config, the Murphi models' deadlock check
   * - DR-4
     - SM 2's normal atomic reserves a normal response credit, and SM 5
       answers on escape. The reservation is never released, and after four
       such results every normal response VC toward SM 2 blocks.
     - high
     - A result is matched to a reservation on either VC, the same VC first,
       and delivered on the reserved VC. Targets answer on the request's VC,
       and the testbench's SMs never fall back for results.
     - Run atomic (results on the other VC, all reservations and credits back
       at their initial values after the drain), the Murphi message model
   * - DR-5
     - A tail pointer behind a clock gate enabled by accepted flits gets no
       edge while ``rst_core_n`` is low. It is X at power-on and keeps its old
       value after a reset, replaying stale flits. Configuration registers
       miss ``rst_cfg_n`` the same way.
     - medium
     - Every gated bank with a reset value has the reset in its gate's
       enable.
     - Four-state reset simulation from X and after a scan load, run
       reset_core
   * - DR-6
     - A 50 um west strip left 5,674 um2 beside the SRAMs for about
       4,540 um2 of slice cells (80 %, 97 % at RSP_DEPTH 6). A 540 um2 south
       band had to hold about 710 um2 of configuration and counters.
     - high
     - West strip 70 um, spine 30 um, east strip 20 um. Configuration and
       counters get 1,500 um2 at the south end of the spine, and port
       counters sit with their ports.
     - Density map of the first placement, utilization script by region
   * - DR-7
     - 1,024 bits cross every horizontal cut. A 45 um spine on M5 to M7 gave
       820 tracks, since M6 is horizontal. Moving them to M3 and M5 would add
       the kit update's 10 % capacitance and strain the ECO budget.
     - medium
     - Vertical buses on M5 and M7 over x = 40 to 100 um (about 2,200
       tracks). The crossbar cycle keeps margin, and long paths are timed with
       the updated extraction rules from the first routed build.
     - Global-route overflow map at the first placement, first routed build
       timed with the updated rules
   * - DR-8
     - The IR budget was 3 % of 0.7 V (21 mV). At SS the limit is 3 % of
       0.63 V (18.9 mV), so a grid at 20 mV would have passed the draft and
       failed the requirement.
     - medium
     - IR drop is judged at SS, 18.9 mV per rail, each SRAM at 2 mW.
     - Sign-off power and ir checks
   * - DR-9
     - Our three cycles were added to the SM's four, so a response stream
       carried RSP_DEPTH/7 flit per cycle (0.43 at depth 3) instead of
       RSP_DEPTH/4.
     - medium
     - The loop is four cycles in all. Ours was held to three with the SM
       taking the fourth, and since DR-23 ours is two and a registered SM
       takes two. The depth is chosen only where the throughput holds.
     - Runs stream (RSP_DEPTH/4 from one SM on one VC) and workload
   * - DR-10
     - 300 ps of insertion taken off the east output budget leaves 205 ps.
     - not accepted
     - Port budgets count from the mean clock arrival at the port registers,
       so the insertion cancels and only their spread counts. Every port
       register sits beside its pins behind one buffer.
     - Sign-off sdc, slack and clocks checks on the port paths

The review also corrected two figures, which the specification now uses: the
SRAM has 210 signal pins at a 0.144 um pitch, and the south edge has 143 pins.

Findings during the design
==========================

Four more faults turned up after the review, while the units, the bench and
the documents were written. Each changes the architecture, so each is listed
here with the case that showed it and the run that now covers it. The four
changes then went to a reviewer outside the design, with only the
requirements, the specification, the interface description and this table.
Those findings follow as DR-15 to DR-19.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-11
     - Response credits of 2 on (d, v). One atomic from d is granted, so the
       count is 1 with one credit reserved. The next atomic from d waits and
       holds ordinary responses to (d, v). The result that would free the
       reservation sits behind a held response, so the count never reaches 2
       and nothing moves. Found by a random test of the centre units against
       a cycle model at initial credits of 2 and 3, and by the message model.
     - high
     - Ordinary responses to (d, v) are held only while nothing is reserved
       on (d, v). No new reservation on (d, v) can be made while the atomic
       waits, so the count climbs back once the results arrive.
     - Run atomic (credits of 2, saturated response class), both Murphi
       models (deadlock in the message model, liveness in the pipeline model)
   * - DR-12
     - Seven SMs to one. Each input alternated its own VC pointer, so the
       inputs drifted out of phase and in every cycle some input offered
       escape. The output takes escape first, so the normal VC toward the hot
       spot delivered nothing for 250 cycles in the bench's hotspot run. The
       reference model showed the same with all 1,000 flits of a window on
       escape.
     - high
     - One turn bit serves every input and toggles every cycle, so in the
       normal turn every input that holds both VCs offers normal at once.
       Escape keeps its fixed priority at the output.
     - Run hotspot (both VCs move), run workload (maximum flit age), the
       pipeline model and the reference model's hot-spot test
   * - DR-13
     - A one-cycle pulse on rst_core_n. The output registers were qualified by
       the pin alone, so at the edge where the pin is first sampled high they
       took a credit or a valid computed from the state before the reset,
       and the SMs, already out of reset, would count it.
     - high
     - West credit, east valid, bvalid and rvalid registers take both the pin
       and the domain's reset register.
     - Runs reset_core and reset_cfg
   * - DR-14
     - Each output's band needs 1,024 horizontal taps into its two
       multiplexers, but M4 and M6 give only about 820 tracks across a
       22.5 um band, fewer under the grid straps.
     - medium
     - Each output's multiplexer cells and select registers are held, by
       the floorplan, to a box over the vertical buses in the middle of the
       output's band (request at x = 60 to 80 um, response at 80 to 100 um),
       so only the selected bits travel east. Left to itself the placer gave
       an overflow of 49 tracks, boxes over whole bands 340, these boxes none.
     - Global-route overflow map by region at each placement
   * - DR-15
     - Response credits of 2 toward SM 1, ordinary responses to SM 1 without a
       break, an atomic at the head of SM 1's normal request VC and an escape
       request behind which SM 1 can always send. The count reaches 2 only at
       edges where the turn favours escape, so input 1 offers escape, the
       ordinary response takes the credit and the hold returns. The atomic and
       the normal VC behind it wait for ever (DR-11 with DR-12).
     - high
     - The hold also stays on while the atomic meets the rule of 2 and has its
       request credit but has not been granted, so the count stays at 2 until
       the atomic wins. The hold is registered, one cycle behind the state.
     - Run atomic (credits of 2 and 3, the case above in both phases), the
       pipeline model
   * - DR-16
     - SM 0 frees one normal request entry every second cycle, so a credit of
       (0, normal) is usable only at edges of one parity, which the
       alternating turn gave to escape. Input 1 sends only normal to SM 0,
       input 2 has a normal head for SM 0 and escape traffic that can always
       go. Input 2's normal VC got 4 grants in 2,000 cycles.
     - high
     - The shared turn follows a 16-bit LFSR instead of alternating, so no
       periodic credit return can lock with it. Every input still takes the
       same turn, which keeps DR-12's hot spot moving.
     - Run stream (credits every second cycle), run hotspot
   * - DR-17
     - ESC_SIZE of SM 5 at 128 sends everything on escape to SM 0, and SM 2's
       normal requests to SM 0 are never granted. The case is wider (DR-35).
     - medium (raised from low by DR-35)
     - None in the logic. Escape has fixed priority at every output, as
       the requirements set it, and since release 1.2 without exception. The
       specification states the outcome: a normal head waits while another
       input offers escape at its output, and goes once the stream stops.
     - Run cyclic's DR-35 case (release 1.2)
   * - DR-18
     - A configuration written just before a core reset ends: the
       documents did not say whether the credit counters and SRAM pointers
       load from the registers or from the working copies, and both resets
       together with a short core pulse did not deliver the defaults as the
       interface said.
     - medium
     - Counters and pointers load from the registers at the same edge as the
       working copies (the RTL already did), and the interface now says when
       the defaults arrive with both resets together.
     - Run reset_core (a write at H-1 and a one-cycle pulse after a change)
   * - DR-19
     - The floorplan text still gave the west strip 49 % and the
       configuration block 1,500 um2 at the south end of the spine, which the
       multiplexer boxes of bands 0 and 1 now partly take, and the overflow
       figures used two units.
     - low
     - The specification's floorplan figures now follow the boxes, and
       overflow is given throughout as the global router's count of tracks
       over capacity.
     - Density by region at each placement
   * - DR-20
     - Found by the pipeline model once its turn was left free. SM 0's atomic
       waits for the rule of 2 while SM 1 takes each normal request credit
       toward the same target as it returns. The response count reaches 2
       just after the credit has gone, so the hold's second term (the atomic
       can be granted now) is false, the hold lets go, an ordinary response
       takes the count back to 1, and the loop repeats every 6 cycles with the
       turn always normal.
     - medium
     - Fixed by the atomic claim (specification, section Atomics). An atomic
       that has lost at four edges at its head claims its target, and the
       other inputs' heads for that target on its VC are no longer grantable,
       so the request credit waits for the atomic while the hold's first term
       brings the response counter to 2. The claim was reviewed afterwards
       (DR-26 to DR-33 below).
     - Run atomic's DR-20 case (11 of 15 phases never granted on the RTL
       before the claim, all within the bound after), the reference model's
       DR-20 test, the pipeline model's claim runs (``allocator_claim``, and
       ``allocator_no_claim``, which must still fail)

Second review of the plan
=========================

A second review read the plan and the requirements again, ran nothing, and
reported five cases. Each held for the plan as first written. Three had been
found and fixed already (DR-11, DR-13 and DR-14), and each case now has a test
or run of its own on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-21
     - RSP_DEPTH 4. SM 0 sends SM 1 a load and atomics A1 to A4 on normal.
       A1 to A3 take the response counter of (0, normal) to 1, A4 waits, and
       a hold on every ordinary response to (0, normal) keeps the load's
       answer at the head of SM 1's response buffer with the three results
       behind it. SM 0 has nothing to drain, so no credit returns. The same
       happens if A4 lacks only a request credit at SM 1 and SM 1 frees
       request entries only as its answers leave.
     - high
     - Already fixed by DR-11 and DR-15. The hold applies only while the
       counter is below 2 and nothing is reserved on (0, normal), or while
       the atomic can be granted, so neither case holds the load's answer.
     - Run atomic, which opens with both cases on each VC (the first hangs
       with the reservation term removed from the hold, the second with a
       hold on every waiting atomic), the reference model's test of the
       load's answer
   * - DR-22
     - With each output's multiplexers at x = 100 to 120 um, all 1,024 input
       bits of an output cross into its 22.5 um band, against about 820
       tracks on M4 and M6.
     - high
     - Already fixed by DR-14. The multiplexers stand in boxes over the
       vertical buses, so only the selected bits run east.
     - Global-route overflow map by region at each placement (none over
       capacity, M4 and M6 about half used in the east strip), routed build
       with no DRC error
   * - DR-23
     - The west response credit was loaded one edge after the grant. An SM
       must register the credit and send from a register, since the port
       budgets leave no time for both in a cycle, so the loop was five cycles
       and one stream carried 0.8 flit per cycle at depth 4 (0.6 at 3). The
       bench's SM used a credit in the cycle it arrived and hid this.
     - high
     - The credit register loads from the arbitration result at the grant
       edge. The bench's and the reference model's SMs register credits, and
       the interface says a credit is used two edges after its pulse.
     - Run stream (200 flits in 200 cycles on each VC with registered SMs,
       160 on the old RTL), run latency (credit two edges after the flit),
       the reference model's stream test, sign-off timing of the new path
   * - DR-24
     - A one-cycle pulse on rst_core_n. Output valid and credit registers
       that are cleared only through the sampled reset load traffic from
       before the reset at the pulse's edge, and an SM that has restarted
       its count takes one credit too many.
     - high
     - Already fixed by DR-13. The west credit and east valid registers take
       the pin and the sampled reset. The bench, however, still passed with
       the pin removed from the west response credit, and caught its removal
       from an east valid only by chance, because it began to check quiet
       outputs one edge late. It now checks the outputs of the edge at which
       the pin is first sampled low.
     - Run reset_core (pulses of one cycle in mid-traffic), which now fails
       at all six resets with the pin removed from either register
   * - DR-25
     - SM 0 stores to address A in SM 1 on normal behind a backlog, runs out
       of normal credits and sends a load from A on escape, which arrives
       first and reads the old data. The plan gave no ordering rule, and the
       SMs were told to fall back to escape.
     - medium
     - The block is unchanged. Order holds per source, destination and VC,
       and an SM sends a request on the VC of its unanswered earlier requests
       to the same address, waiting for a credit if needed.
     - Run cyclic, which ends with the case (the escape load passes the
       store, a load kept on normal arrives after it), the reference model's
       overtaking test

Review of the atomic claim
==========================

The claim changed the allocator, so the changed sections of the specification
and the interface description went to one more reviewer, who had no part in
the design and was given only those sections and the requirements. The
reviewer worked cases through a small cycle model of the rules as written and
reported eight faults. DR-26, DR-27 and DR-28 were fixed before the block was
built again, and the last two only in the documents. DR-29 to DR-31 each left
a case in which an atomic's wait was bounded only by other SMs' behaviour, not
by its own target and requester. They stayed open until release 1.2, which
fixed DR-30 and DR-31 and closed DR-29 by stating the wait.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-26
     - SM 2's normal request entries are all in use and it frees one only
       after an escape request from SM 3 arrives, the cyclic wait that escape
       is there to drain. SM 0's normal atomic to SM 2 claims SM 2 at edge 5,
       the claim masked escape heads as well, and SM 3's escape request never
       goes. With REQ_CREDIT_ESCAPE at 0, one escape atomic's claim shut every
       normal request out of its target.
     - high
     - A claim masks only the other inputs' heads on its own VC. A normal
       atomic that holds the claim beats escape offers at its output at the
       edge at which it is offered, so escape loses the output only at that
       edge.
     - The bench's and the reference model's escape-drain cases under a
       claim (a deadlock on the RTL before the fix), the pipeline model's
       ``allocator_drain_liveness`` and ``allocator_claim_both_vcs``
   * - DR-27
     - The hold's second term was worded differently in the two documents.
       The specification's wording, without the claim, let an atomic that
       another SM's claim keeps back hold ordinary responses for ever, and the
       result that the claiming atomic waited for sat behind one of them.
     - high
     - Documents only: the RTL takes the term from the head's grantable flag,
       which includes the claim. "Grantable now" is defined once, in Switch
       allocation, and both hold texts refer to it.
     - Run atomic (the RTL as built)
   * - DR-28
     - The input's last-claim VC, which lets the other VC ask in turn, was
       loaded only while the input held a claim. A normal atomic granted at
       the edge at which it was picked took no claim, the VC never changed,
       and the input's escape atomic was never granted in 3,000 edges.
     - medium
     - The last-claim VC is loaded at every edge at which an output without
       a claim picks the input, whether or not the atomic is granted there.
     - The bench's and the reference model's alternation cases
   * - DR-29
     - An atomic whose counter is below 2 with an earlier atomic's result
       outstanding waits for that result. Results on normal lose output 0 to
       an endless stream of escape responses to SM 0, and the claim blocks
       the target's claimed VC meanwhile (500 edges in the reviewer's case).
     - high
     - Closed in release 1.2 by the statement of the wait, with no claim in
       the response class. Escape responses keep fixed priority at every
       output, so a result or response on normal waits while they are
       offered there. The bound on an atomic's wait counts from a window
       with no other escape offer at its output and the requester's results
       beyond C - 2 delivered (specification, section The wait of an
       atomic), and since DR-31's fix a result is needed only beyond C - 2.
     - Run cyclic's response-class case (release 1.2), the reference model's
       response twin of DR-35
   * - DR-30
     - One claim per SM. SM 1's escape atomic holds a claim on SM 2, which
       frees no escape entry until edge 600, and SM 1's normal atomic to SM 4
       loses to an escape stream but cannot ask, so its wait rests on a third
       SM.
     - medium
     - Fixed in release 1.2: an input holds a claim for each VC, and an
       output still holds one. Where both VCs of an input ask for one output,
       the VC of the last pick steps aside.
     - Run atomic's DR-30 case (on release 1.1's RTL 11 of 15 trials were
       never granted in 200 cycles), the pipeline model's
       ``allocator_claim_side`` and the variant ``allocator_one_claim``,
       which must fail, the reference model's DR-30 test
   * - DR-31
     - While a reservation of (i, v) is outstanding the hold's first term is
       off, so ordinary responses take each credit that SM i returns, and the
       atomic waits for the earlier result (edge 406 against 104).
     - medium
     - Fixed in release 1.2 as proposed: the first term applies while the
       reservations of (i, v) are at most the initial response credit less
       2, so the credits not reserved bring the counter to 2.
     - Run atomic's DR-31 case (on release 1.1's RTL every trial waited 208
       to 209 cycles for the earlier result), the pipeline model's variant
       ``allocator_hold_unreserved``, which must fail, the reference model's
       DR-31 test
   * - DR-32
     - A credit used one edge after its pulse was described as one that "may"
       find its entry still taken, which no bench can check.
     - low
     - The interface states when such a flit is dropped and that an SM must
       not use a credit before two edges after its pulse.
     - Documents only
   * - DR-33
     - The output priority of an atomic result delivered on the other VC, and
       which round-robin pointer it moves, were not stated.
     - low
     - The interface states that the result offers on the VC on which it was
       sent and moves that VC's pointer, and is delivered on the reserved VC.
     - Documents only


Review of the fixes
===================

The fixes for DR-15 to DR-19, DR-23, DR-26 and DR-28 were read once more
against the requirements, the specification and the interface description,
after release 1.0 had been built. The review read the RTL of the allocator,
atomic tracker, credit logic, ports and top level and the commits of the
fixes, ran the bench's runs stream, atomic, hotspot, reset_core and latency
again on a copy (all passed), and added one directed run of its own on that
copy, not in the bench. It found DR-15, DR-16, DR-18, DR-23 and DR-28 correct
and no new fault in the claim logic, and reported three findings. None of
them changed the RTL then. Release 1.2 fixed DR-34 in the RTL and closed DR-35
as stated behaviour, and DR-36 was fixed in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-34
     - The requirements have each allocator serve escape VCs at fixed
       priority. Since DR-26, a normal atomic that holds an output's claim
       beats the escape offers there at the edge of its grant. In the
       directed run SM 5 streams escape requests to SM 0 and SM 3's normal
       atomic claims output 0, and at its grant edge input 5's escape offer
       loses to it. Escape still wins at least every other edge at a
       claimed output, so a cyclic wait among normal VCs still drains, but
       the priority is no longer fixed in the request class.
     - medium
     - Fixed in release 1.2. The requirements decide it: escape has fixed
       priority at every output of both classes, and a claim only masks the
       other inputs' heads on its VC. The claimed atomic goes at the first
       edge without an escape offer at its output.
     - RTL assertion ``escape_offer_wins``, the bench's escape priority
       check in ``make rtl-random`` (it fails on release 1.1's RTL), run
       cyclic's DR-26 cases (the atomic at the edge after the stream), the
       pipeline model's variant ``allocator_claim_beats_escape``, which must
       fail
   * - DR-35
     - DR-17 is wider than its row said. It needs no ESC_SIZE of 128: with
       the default ESC_SIZE, SM 5 streaming escape requests to SM 0 kept SM
       2's four normal requests to SM 0 from any grant in 1,000 cycles, and
       a normal atomic queued behind them was not delivered in 1,200 cycles,
       although another SM's atomic claimed output 0 and went through in
       that time. All five were delivered once SM 5 stopped. The claim helps
       only an atomic at the head of its VC.
     - medium
     - Closed in release 1.2 as stated behaviour. The wait is what fixed
       escape priority gives, and the specification states it with an
       example. No claim shortens it any more.
     - Run cyclic's DR-35 case: none of SM 2's five is granted while SM 5's
       stream lasts, and all are delivered within 5 edges of its end
   * - DR-36
     - DR-19 fixed the unit of overflow only in part. The placement record
       counts tracks over the derated capacity, the route record gcells over
       the real tracks, and the specification spoke of gcells over the
       derated capacity, so DR-14's 49 and 340 could not be set against the
       route record's 0.
     - low
     - The specification now gives overflow in tracks over the derated
       capacity, the placement record's unit, and says that the route
       record's gcell count is a different figure.
     - Documents only

Review of release 1.2's allocator
=================================

Release 1.2 gave escape fixed priority at every output (DR-34), a claim for
each VC of an input (DR-30) and the hold's first term by spare credits
(DR-31). The changed sections of the specification (Switch allocation,
Atomics) and of the interface description (VCs and atomics, When requests
meet) went to one more reviewer who had no part in the design and was given
only those sections and the requirements. The reviewer worked cases through
them by hand, with a short script for the LFSR sequence, and reported six
faults. DR-37 changed the RTL before the block was built again. The others
changed the documents, and DR-39 stands with a reason.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-37
     - An input that held a normal claim offered the claimed VC whenever both
       of its VCs were grantable. SM 3 holds the normal claim on SM 2 and its
       atomic is grantable, SM 4 streams escape requests to SM 2, and SM 3
       has escape requests to SM 6 that nothing else contends for. Input 3
       offers normal at every edge and loses output 2 each time, so its
       escape requests never go while SM 4 sends. If SM 4 polls SM 2 until
       SM 6 writes a flag that SM 6 writes only after SM 3's escape request
       arrives, the escape VCs deadlock.
     - high
     - An input offers its escape claim's VC first, and otherwise the VC of
       the turn. A normal claim leaves the choice to the turn, and the mask
       and the hold keep its atomic grantable until a normal turn comes.
     - RTL assertion ``turn_unless_escape_claim``, run cyclic's DR-37 case
       (SM 3's escape requests to SM 6 go within 16 edges of each other
       during the stream, the atomic at the first normal turn after it), the
       pipeline model's variant ``allocator_claimed_vc_first``, which must
       fail, the reference model's test of the case
   * - DR-38
     - The hold's first term can deadlock with an SM that frees response
       entries only in order. With RSP_CREDIT_ESCAPE at 2, SM 1 sends
       escape loads to SM 4 and SM 5 and then an escape atomic. The second
       load's response arrives first and SM 1 keeps its entry, so the
       counter is 1, and the atomic at the head holds the first load's
       response for ever. Release 1.1's first term held in the same case.
     - high
     - Documents. The interface (section Credits) now states that an SM must
       free every entry within a bounded time of receiving its flit, without
       waiting for any further flit from the block, except that a normal
       request entry may wait for an escape flit. The specification's
       argument for the hold names this condition.
     - Documents only. The bench's SMs free every entry unconditionally.
   * - DR-39
     - An output holds one claim, so a normal claim that waits for an escape
       stream to end keeps an escape atomic from claiming the same output.
       SM 6's escape atomic to SM 2 then races SM 4's escape stream for the
       request credits of (2, escape), as in DR-20.
     - medium
     - None. The DR-30 fix keeps one claim per output. The wait lasts only
       while other inputs offer escape at the output, which the bound
       leaves out. Once the stream stops, SM 6's atomic is the only escape
       offer there and goes at the next credit, and the normal atomic
       follows. The specification, section The wait of an atomic, states
       the case.
     - Documents only
   * - DR-40
     - The bound was a placeholder, counted from a single edge without an
       escape offer, and exceeded with eight ports. With REQ_CREDIT_NORMAL at
       1 and seven normal atomics waiting for SM 2, the grants fall 6 edges
       apart, and the last waits 37 edges against the model's 16.
     - medium
     - Documents. The bound is now B + 6k edges over a window of edges with
       no other escape offer at the output, the requester's results beyond
       C - 2 delivered and SMs that free entries at the bench's timing. B is
       the pipeline model's bound for one competitor, and k is the number
       of claims ahead in the round robin, each costing one request credit
       loop of 6 edges.
     - The pipeline model's bound checks (k = 0). Larger k rests on the
       argument in the specification.
   * - DR-41
     - The interface said that an output grants escape at an edge at which
       any SM's escape flit for it "can be granted", where the specification
       says "offered". In a normal turn SM 3 has a grantable escape head for
       SM 0 and offers normal, and output 0 grants SM 4's normal flit, which
       the interface's wording forbade.
     - medium
     - Documents. "Offers" is defined once in the interface and used in the
       grant rule, the claim's grant condition and the bound.
     - Documents only
   * - DR-42
     - The DR-26 example gave five edges from the escape request's grant to
       the atomic's. By the documents' own timing it is six: the flit
       reaches the east output register at g+2, the SM frees the entry at
       g+3, the credit is captured at g+4 and can be used at g+6.
     - low
     - Documents. Both examples say six edges and give the SM's timing.
     - Documents only

Review of release 1.3's clocking, scan and hold repair
======================================================

Release 1.3 stitched the scan chains again along the clock tree, made the
trunk and branch buffers SLVT, aimed each SRAM's clock at its input registers,
gave hold repair the kit's delay cells and derived its margins, and held the
port registers beside their pins. The changed sections of the specification
(Scan and modes, Clock tree, Timing budgets with Hold repair, the cell rules),
the integration notes (Clocks, Resets, Scan, Hand-off views) and the flow
scripts went, with the requirements, to one more reviewer who had no part in
the change. The reviewer worked scan shift at FF and SS, SRAM writes and reads
at SS and FF, a core reset and the ECO build on the updated kit through them,
with timing sessions of one corner each on the first routed build of release
1.3 (commit ``6dbd607``, the same layout as the release), the scan shift and
four-state simulations, and a check-derate trial on the SRAM. Every case met
timing: hold at FF +10.65 ps on the installed kit and +10.75 ps on the updated
one, setup at SS +42.4 ps and +33.0 ps. The ten findings are about documents
that did not match the build and about costs that the documents left out.
DR-45 changed how the SRAM clock buffers are fed before the release build, the
others changed documents, and DR-43, DR-46, DR-48 and DR-51 leave a flow change
for a later build, listed in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-43
     - The hold margins rested on a loss table that named no run, session or
       population and could not be made again, since release 1.2 kept no
       global route database. Its ends near the margin were mostly scan hops
       repaired with BUFx2 and BUFx4, which release 1.3 no longer has. The
       flow's FF report, with both corners loaded, reads the west input gate
       enables 4.28 ps lower than a session with the FF Liberty alone
       (+8.61 against +12.89 ps at ``g_port[6].u_port.u_req_input_gate``),
       which is as large as the table's largest loss.
     - medium
     - Documents. The run record of the hold margins names the builds, the
       sessions and the counts, and repeats the measurement on release 1.3
       by running the route script to its repair on the release's tree
       database. The specification says that the losses are read one
       corner a session, as sign-off reads them, and that the flow's own
       two-corner reports read the west inputs low, so the flow repairs
       them a little further than sign-off needs. The route script still
       keeps no global route database (open item).
     - The stage-loss runs of the hold margin record, one corner a session
       except the global route stage
   * - DR-44
     - The cell rules said "Sequential cells in LVT, never RVT or SLVT", but
       13,705 of the 14,068 scan flops of the routed build are RVT. The swap
       writes LVT, and setup repair at placement moves flops with spare
       setup to RVT (7,076 threshold swaps in the placement log), since the
       flow bars only SLVT sequential cells. Release 1.2 was the same, with
       13,643 RVT.
     - medium
     - Documents. The rule now reads LVT or RVT, never SLVT: the swap writes
       LVT, and repair keeps LVT where the clock-to-output is needed and
       takes RVT elsewhere, which leaks less and holds longer. Releases 1.2
       and 1.3 were both signed off this way (13,643 and 13,575 RVT flops
       in their release builds). The update's SLVT ban still reaches
       nothing.
     - The sign-off's slack and power checks on the build as it is; the
       kit-update count of banned cells, which holds SLVT sequential cells
       to none
   * - DR-45
     - Each SRAM's clock buffer takes its candidate feeds from the clock path
       of the first of its launch registers, which for six of the eight
       SRAMs sits on a branch that clocks few of them (``g_port[3]`` is fed
       below ``clk_core_west_2``, which clocks 8 of its 129 launch
       registers). The routed SRAM clocks come 36.5 to 56.8 ps before the
       mean at SS, not 60 ps.
     - low
     - Flow (``d0d2ad0``). The feed now comes from the branch that clocks
       most of the launch registers, low in its tree, which also took
       5 ps off the insertion at the port registers. No net of those
       branches comes early enough for the 60 ps aim, so the release build
       clocks the SRAMs 22.9 to 49.7 ps before the mean at SS, and the
       specification gives that range. Hold at every driven SRAM input meets
       at FF (worst +17.7 ps, 32 delay cells on 640 bits) and setup at SS
       (worst +82.2 ps).
     - Timing sessions of one corner on the release build; the sign-off's
       slack check
   * - DR-46
     - The SDCs derate the SRAM's delays but not its 50 ps setup and hold
       checks. The early SRAM clock is paid from the setup of its inputs,
       which the specification did not say: ``g_port[7]`` ``raddr_in[2]`` is
       the third-worst setup end at +63.7 ps at SS (+52.8 ps on the updated
       kit), against +115.4 ps for the worst SRAM input of release 1.2.
     - low
     - Documents. Section Clock tree states the setup cost. A 10 % derate
       on the checks takes 5 ps from each: the reviewer's trial read
       +58.7 ps of setup, and hold keeps about 16 ps, so the constraints
       stay as they are for this release (open item).
     - Check-derate trial of the review
   * - DR-47
     - The specification said that 14 delay cells serve the 1,152 SRAM input
       bits. The 14 is right, but only 640 bits are driven (write data, both
       addresses and both enables, 80 per SRAM), and the 512 write mask
       bits are tied.
     - low
     - Documents. The specification and the clock tree record say 640
       driven bits.
     - Documents only
   * - DR-48
     - The integration notes said that each chain starts at the pin nearest
       to its first flop. None does: the restitch matches the pieces to the
       pins by the sum of both end wires, and the heads lie 10 to 203 um
       from their ``scan_in``. The chain listing was not named in the
       hand-off, although the order changes with each build. The sign-off
       configurations' ``[[inserted]]`` reason and the scan order record
       still described the stitch by location alone.
     - low
     - Documents. The notes describe the matching and name the build's
       chain listing as part of the hand-off. The reasons and the record
       are brought up to date. ``make views`` does not yet copy the listing
       (open item).
     - Documents only
   * - DR-49
     - ``scan_en`` is held constant in both modes, so its fan-out of 14,433
       ends is never timed. With the case analysis taken out of the shift
       constraints it settles 1.74 ns after the pin at SS, through up to 15
       buffers with slews up to 266 ps against the kit's 320 ps. The
       integration notes did not say how long the tester must wait.
     - low
     - Documents. The integration notes give 2 ns at SS between a
       ``scan_en`` change and the next capture or shift edge.
     - The review's shift run without the case analysis (not kept as a
       check)
   * - DR-50
     - ``u_core_reset.rst_n`` is placed 124 um from ``rst_core_n`` (74 um in
       release 1.2). The specification's definition of a port register took
       it in, while the floorplan and its check give reset ports none, and a
       floorplan comment said that the reset sampling registers stay beside
       their pins.
     - low
     - Documents. Clock, reset and scan ports have no port register. The
       reset sampling register is placed toward its fan-out and held by the
       ``rst_core_n`` budget (+225.5 ps at SS). The floorplan comment is
       corrected.
     - Documents only
   * - DR-51
     - Delay cells behind the reset gate of the valid and credit inputs now
       load the ``rst_core_n`` budget. ``rst_core_n`` to
       ``g_port[7].u_port.req_valid_q`` is the worst of its 113 ends at
       +67.8 ps at SS (+66.4 ps on the updated kit), against +159.3 ps for
       the same end in release 1.2. Three delay cells after the gate take
       146 ps at SS and 65.5 ps at FF, where that end needed them for hold.
       The documents gave the delay cells' FF delay and area, not their cost
       in setup at SS.
     - medium
     - Documents. Section Hold repair says that a delay cell costs about
       2.2 times its FF delay in setup at SS, and the ``rst_core_n`` row
       counts the delay cells of the inputs that the reset gates. Repair
       only adds a cell where setup keeps its margin, and the worst reset
       end keeps 67.8 ps. Putting such cells on the pin side of the gate is
       left for the next build (open item).
     - Timing runs of one corner on the routed build and on the updated kit
       (review)
   * - DR-52
     - The specification said that each clock gate's registers, about 40,
       form one cluster. In the routed netlist the median gate clocks 32
       registers, 16 gates clock 65, above the cluster size of 64, and 181
       of the 349 gates have more than one buffer below them.
     - low
     - Documents. Section Clock tree and the clock tree record give the
       spread.
     - Documents only

Review of release 1.4's spare cells, metal-only ECO and constraints
===================================================================

Release 1.4 adds 40 clusters of spare cells to the base layers, a metal-only
ECO stage that maps a patch onto them, and a trial fix made with it, and it
changes the constraints: the SRAM's setup and hold checks are derated as its
delays are, and ``scan_en`` is timed in shift. The specification's new
sections (Spare cells, Metal-only ECO) and its changed sections (Scan and
modes, Timing budgets with Hold repair), the integration notes (Scan, Metal
fixes after tape-out) and both modes' constraints went, with the requirements,
to one more reviewer who had no part in the change. The reviewer worked six
cases through them: a fix at the
point of the standard-cell area farthest from any cluster, a fix that needs a
register with the core reset, hold of a new connection at FF and setup at SS,
scan shift and the scan check with a used spare flop off the chains, the kit
update on a layout with spares, and ``scan_en`` settling as the shift
constraints now time it. The eight findings follow. DR-54 changed the shift
constraints before the release build, DR-55 to DR-57 changed the metal-only
ECO stage and the floorplan check after it, and DR-58 gave the stage a choice
of kit. The failing cases of DR-55 to DR-58 below are the ones reproduced,
before the stage was changed, on a working build of commit ``8a19b54`` whose
layout equals the release build's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-53
     - The integration notes took the ``scan_en`` settling figures from a
       working build and counted the tester's window from the mean clock
       arrival without saying how far that lies from the clock pins, so a
       tester program written from them could not place the window.
     - low
     - Documents. The notes give the window from the edge at the clock pins
       (0.31 ns to 5.5 ns after it), with the slacks of the sign-off record
       run of the release.
     - The sign-off record run of release 1.4 (shift mode, SS and FF)
   * - DR-54
     - The shift constraints timed ``scan_en`` with the scan ports' tester
       budget of 2 ns, while the integration notes asked the tester for
       2.5 ns before the next edge, so the window that the notes gave was
       not the one that sign-off checked. The worst clock gate needs its
       test enable 2.34 ns before the edge.
     - medium
     - Constraints. ``scan_en`` now changes up to 5.5 ns into the cycle
       (``8b9e36a``). A first try at 7.5 ns (``d054e45``) made the path from
       ``scan_en`` through a ``scan_out`` gate, 1.88 ns long, miss the 2 ns
       output budget by 1.46 ns at SS, and the kit-update ECO began
       repairing it. At 5.5 ns that path keeps +0.65 ns and the worst test
       enable +2.20 ns at SS in sign-off.
     - The sign-off slack check in shift mode on both builds
   * - DR-55
     - A new register took the leaf clock net of its model's clock, gate and
       phase whose driver lay nearest the spare, and any net with a CLK pin
       counted as a leaf, clock gates and buffer inputs included. For
       clk_core, ungated, 411 nets qualified and 156 of them clock scan
       flops, and at 52 of the 80 spare flop sites the nearest one clocks
       none. With the trial's flop put on ``spare_2_2_sdfh_0`` the stage
       clocked it from ``clknet_leaf_13_clk_core_west_2_net``, which feeds
       two clock gates and a buffer, and its clock came 67.9 ps before its
       model's at SS and 35.3 ps at FF.
     - medium
     - Flow (``50bce16``). A leaf must clock only scan flops of the model's
       clock, gate and phase, and the model's own leaf is kept unless
       another leaf's driver is more than 10 um nearer. The spares report
       gives the leaf, its distance and its sinks before and after, and the
       stage's timing the new flop's clock against its model's. On the trial
       the flop's clock comes 4.0 ps before its model's at SS and 3.2 ps
       after it at FF. The arrival has no limit of its own, and the 10 um
       rests on one case (open item).
     - The trial on the release build's layout (metal-only ECO
       record); the same flop put on two other spares
   * - DR-56
     - A register that needs the core reset took it from one fixed pin, the
       QN of the reset synchronizer's register, wherever its spare lay. In
       the trial that wire took the root net from 0.28 to 2.69 fF, the worst
       setup through it fell from 185.1 to 175.5 ps at SS, and the new flop's
       D kept 8.19 ps of hold at FF, the worst of the layout, against the
       7 ps margin. Nothing reported the released paths whose slack the
       change took.
     - medium
     - Flow (``50bce16``). A patch input can name a signal's tree, and the
       stage taps the nearest net of that tree at the same polarity: the
       core reset now comes 4.3 um from its reader, the root net keeps
       0.28 fF and the new flop 37.3 ps of hold at FF. The stage compares
       every endpoint's setup at SS and hold at FF with the start and fails
       if a released endpoint goes below zero (``lost_slack.rpt``).
     - The trial on the release build's layout; the patch's proof
       (``make trial-patch-equiv``); the stage's self-test with one
       endpoint's slack set below zero
   * - DR-57
     - The floorplan check exempted every ``spare_*`` flop from its scan
       rules by name. On the trial's ECO layout it passed the scan chains
       while ``spare_2_3_sdfh_0`` was clocked, wired, on no chain and had SE
       tied low, and the stage never ran the check. The documents said
       nothing of a used spare flop in scan shift or the scan check.
     - medium
     - Flow and check (``50bce16``). Only free spares are exempt. The stage
       lists the spare flops that it uses as non-scan registers and runs the
       floorplan check on its layout with that list, and a used spare flop
       that the list does not name fails the check. The specification and
       the integration notes say that such a register is not scanned, that
       the start's chain listing still holds, and that the list goes with
       it to test generation.
     - The stage's self-test (an empty list fails the check on the
       trial's flop); ``make floorplan-check-selftest``; the floorplan check
       in the trial
   * - DR-58
     - The stage timed, extracted and repaired with the installed kit
       alone and started from the routed build, while a fix after tape-out
       has to be judged on the layout whose masks were made and on the kit
       they were made with. Here that is the ECO build on the updated kit,
       on which the trial's setup at SS is 12.6 ps lower than on the
       installed kit.
     - medium
     - Flow (``50bce16``, ``758c20c``). ``METAL_ECO_KIT`` and ``START``
       choose the kit and the start build, and the start is extracted again
       with the chosen rules. The trial on the ECO build and the updated
       kit takes setup at SS from 87.1 to 39.9 ps and keeps hold at FF at
       11.3 ps. The trial's sign-off configuration judges the installed
       kit's build, and nothing ties the kit to its start build (open
       item).
     - The trial on the ECO build with the updated kit (working build
       of the release's layout)
   * - DR-59
     - The floorplan check measures the reach as a straight line to the
       nearest spare of any kind, tie cells included, while a wire runs along
       rows and columns. From the core's south-west corner, 19.5 um from a
       spare by that measure, the nearest spare is 26.4 um away along the
       routes, and the nearest flop, NAND2 or delay cell 27.9 to 29.1 um.
       Only clusters 0_7 and 0_8 lie within 30 um, and a NAND2xp5 driving
       27 um takes about 170 ps at SS.
     - low
     - Documents. Section Spare cells gives the reach along the routes at
       that corner, the cells within 30 um and the cost of each spare
       stage there. The check still measures the reach to any spare, which
       is what the requirement states (open item).
     - Documents only
   * - DR-60
     - Section Hold repair said that repair runs once more where a reset
       path would miss its margin after the move. The second pass runs over
       the whole design: on the release build it added 38 delay cells, most
       at flit data registers that the first pass had left just above the
       margin, and two of them between a reset gate and its register again.
     - low
     - Documents. Section Hold repair describes the second pass as it runs.
       Restricting it to the moved registers is left open.
     - The route log of the release build

The flow changes that the review of release 1.3 left open are all made in this
release, each with its run:

- DR-43: the route script writes ``route_gr.odb`` after its repairs on the
  global routes, and ``make hold-margins`` reads the five points of the hold
  margins from the databases, one corner a session. On the release build the
  largest loss from the global routes to the sign-off extraction is 1.4 ps,
  inside the 7 ps margin (hold margin record, section Release 1.4).
- DR-46: both modes' constraints derate the SRAM's setup and hold checks by
  1.10, as its delays are, and the specification gives the derate's basis
  (section Timing budgets). The sign-off record run reads the worst SRAM
  input at +138.4 ps of setup at SS (``g_port[2]`` ``raddr_in[6]``) and
  +16.5 ps of hold at FF (``g_port[0]`` ``wdata_in[51]``). Release 1.3's
  layout under the derated checks read +77.2 and +12.7 ps (record of the
  review fixes of 1.4).
- DR-48: ``make views`` hands off the chain listing and the spare list of
  both builds.
- DR-49: ``scan_en`` is timed in the shift mode (DR-53 and DR-54 above).
- DR-51: the route stage moves the delay cells of the reset-gated inputs to
  the pin side of the gate (``flow/hold_gates.tcl``). On the release build it
  moved 80 cells of 48 registers, and the worst ``rst_core_n`` end keeps
  +129.9 ps at SS in sign-off (``g_port[4].u_port.west_rsp_credit[0]``),
  against +67.8 ps in release 1.3.
