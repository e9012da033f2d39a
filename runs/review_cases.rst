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
