A claimed target's answers in release 1.6
=========================================

Release 1.5's claim term held ordinary responses to a claimant only from
senders on which no claim is held, so that a claimed target that frees request
entries only as its answers leave can still drain (DR-21). The claimed target
is itself claimed, so its answers to the claimant went at any count. Below a
count of 2 the hold's first term stops them, but it is a register and acts one
edge late, and two answers at consecutive edges could take both credits that
the first term had gathered, just as the claimed request credit came back.
The bound's window admits the target's answers, so the atomic missed the
bound inside its window.

Cause and fix
-------------

In the bench case (REQ_CREDIT_NORMAL 1, RSP_CREDIT_NORMAL 3, ESC_SIZE 1 on
every port, edges counted from e), SM 5 holds one reservation from an atomic
to SM 0 whose result SM 0 keeps, and sends atomic A to SM 2 at e+4. A is the
oldest read-out request of (5, normal) from s = e+7, SM 4's request takes SM
2's one request credit at e+12, and A claims SM 2 at the same edge. SM 2
answers SM 5 at e+15, e+16 and e+17 (west input register edges).

The response allocator now also holds a claimed sender's answers to the
claimant while the claimant's counter is below 2. It reads the response
counter's registered 2-or-more flag in the same cycle, as it reads the claim
registers (``52198b5``). Every claim owner has at most C - 2 reservations, so
the first term holds those answers anyway one edge later, and the change adds
no wait on which a claim could depend.

.. list-table::
   :header-rows: 1

   * - Run atomic, ``claim_keeps_target_answers``
     - Release 1.5's RTL
     - Mended RTL
   * - SM 2's answers to SM 5 granted
     - e+6, e+17 and e+18
     - e+6 and e+17
   * - Answers granted under the claim with (5, normal) below 2
     - 1, at counted edge 11 with a count of 1
     - none
   * - A's grant (limit 16 counted edges)
     - e+24, the 17th
     - e+23, the 16th

On release 1.5's RTL the simulator reported both checks (``BENCH FAIL: 2
errors``). On the mended RTL all 12 bench runs passed in the simulator with
the RTL's assertions evaluated, and the sign-off command's function checks
(lock, design, bench, coverage, mutants) passed in 631 s, with the same
counted edge 16 in its bench and 29 of 30 mutants caught.

Models
------

The reference model and both Murphi models carry the rule, with release 1.5's
kept as a setting (``8d74693``). The reference model's test of the case grants
A at e+23 with the mended rule and at e+24, its 17th counted edge, with the old
one, and matches the case's trace at every edge. Random traffic at RSP_DEPTH 6
kept every atomic within 16 + 6k, but it did so with the old rule too (about
180 runs), so only the directed test tells the rules apart.

The pipeline model could not reach the case at first. Its SMs give each credit
back one edge sooner than the SMs of the bound's window, so two new builds have
SMs on the window's timing, with one request credit. With release 1.5's rule
the normal one shows the case in about 4 s (``allocator_claimed_sender_any_count``,
"atomic waits too long"). With the mended rule the normal bound of 16 is
reached there, and one edge less fails. The new term also removed the worst
cases of the side and escape builds, which were exactly two of the claimed
target's answers taking the count to 0, so two checks that one edge less fails
moved: the normal one to the registered build, and the escape one down to 12
edges lost. ``make model`` then passed every build in 35 minutes on four
threads (specification, section Model-checking results).

Layout
------

The mended RTL went through release 1.5's flow once. Synthesis gave 53,662
cells (54,075 in 1.5) and, for the first time, one AOI221x1, which the kit
update bans. The routed build's cell area, SRAMs aside, came to 10,349.6 um2,
over the 10,329.5 that the spare cells' target allows. The cause was the setup
repair on the global routes. After sizing, only ``cfg_bvalid`` and
``cfg_rvalid`` stayed under its 20 ps margin, and a buffering step that 1.5's
build had taken back was kept here. It gained those two outputs 4 ps in our
timing for 203 buffers and some 1,800 more resized cells, and the area
recovery that followed gave nothing back::

    1s |  0 | 4532 |   0 | ... | +0.3% | 3.208 | -43.4 | 2 | cfg_rvalid
    2b | 69 | 5222 | 194 | ... | +0.2% | 7.143 | -35.5 | 2 | cfg_rvalid
    4b | 91 | 6345 | 203 | ... | +0.2% | 7.143 | -35.5 | 2 | cfg_rvalid

The two outputs' slack is set by the ``rst_cfg_n`` input budget and the AXI
output budget through one gate, which buffering cannot change, so that repair
now runs with ``-skip_buffering`` (``8c25262``). Routed again from the same
clock-tree database, the build gave the figures below, and a rebuild on eight
threads gave the same DEF as the trial on four.

.. list-table::
   :header-rows: 1

   * - Routed build, our timing on extracted parasitics
     - Release 1.5's flow
     - Without buffering on global routes
   * - Setup at SS, between registers
     - +92.0 ps
     - +46.0 ps
   * - Setup at SS, ``rst_cfg_n`` to ``cfg_rvalid``
     - +7.2 ps
     - +7.6 ps
   * - Hold at FF
     - +10.0 ps
     - +6.2 ps (``g_port[5].u_port.esc_q[1]``)
   * - Buffers added and cells resized by the setup repair on global routes
     - 203 and 6,345
     - 0 and 4,569
   * - Cell area, SRAMs aside
     - 10,349.6 um2
     - 10,318.5 um2
   * - Hold-repair cells
     - 2,203
     - 2,198

The kit-update ECO replaced the AOI221x1 by an AO221x1 and an inverter in
place (kit-update ECO record, section Release 1.6). The ECO build is then no
longer the signed-off DEF, so the sign-off command's frozen check ran on it
and passed, and the two ``tool:`` rows that had stood for it since release 1.0
were removed (``04aeedb``).

Sign-off
--------

The release build is a clean clone of ``04aeedb`` (sign-off record, section
Release 1.6). Both configurations passed in the record run, and the routed
build with ``--release``. The ECO build's ``--release`` run has not ended with
the 1.6 record in place; on a clone of ``04aeedb``, which holds 1.5's record,
only its record check failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup at SS, routed build
     - +55.6 ps
     - +52.8 ps (``rst_cfg_n`` to ``cfg_rvalid``), +64.1 ps between registers
   * - Hold at FF, routed build
     - +10.40 ps
     - +2.06 ps (``g_port[5].u_port.esc_q[1]``, from clk_cfg)
   * - Power at SS, routed build
     - 86.09 mW
     - 86.25 mW (limit 86.96)
   * - Cell area, SRAMs aside
     - 10,279 um2
     - 10,319 um2 (limit 10,329.5)
   * - Hold-repair cells
     - 2,325
     - 2,198
   * - ECO build: changed instances, verdict
     - 0, FAIL on its two ``tool:`` rows at ``--release``
     - 2 of 65,573, SIGNOFF PASS

The worst hold end is a clk_cfg to clk_core path that the repair on global
routes and the moves after it took from +24.3 to about its 7 ps margin, and
the sign-off's extraction 4.2 ps further (hold-margin record, section Release
1.6). It meets the limit, and no ECO was made for it.

Not run
-------

The metal-only rehearsal and its trial patch were not run again. The patch is
bound to release 1.5's netlist and runs at commit ``14287be``. The worst hold
end's loss between the global routes and the sign-off's extraction was not
traced further than the hold-margin record shows.
