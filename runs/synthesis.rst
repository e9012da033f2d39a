Synthesis
=========

The first synthesis of the complete RTL maps dsmc at ``RSP_DEPTH`` 4 onto the
ASAP7 SS libraries (0.63 V, 100 C) with the functional constraints at 1.0 GHz.
It gives 51,514 logic cells by the sign-off count, 13,854 flip-flops and the
eight SRAMs, in 9,739 um2 of cells and macros, of which the SRAMs take
2,202 um2. Every register-to-register path meets the clock by synthesis
timing, and the netlist is proved equal to the RTL. ``make synth`` and
``make equiv`` repeat the run (see ``tools/README.rst``).

Size by response depth
----------------------

Each depth was synthesized with the same script and constraints, with the
parameter set for the count alone. Logic cells are sign-off's ``logic_cells``
figure (buffers and ties aside).

=====  ===========  ==========  ==========  =========
Depth  Logic cells  Flip-flops  Area (um2)  SLVT
=====  ===========  ==========  ==========  =========
3      47,511       12,734      9,179       3.4%
4      51,514       13,854      9,739       3.7%
5      54,808       14,958      10,241      4.4%
6      58,226       16,062      10,762      4.0%
=====  ===========  ==========  ==========  =========

A step of depth costs about 3,600 cells, not the 2,000 of the plan, because
each added response entry is 64 flip-flops in every one of the 16 response
VCs, with its own clock gate. Depth 4 is nearest 50,000 cells (1,514 over,
against 2,489 under at depth 3), so it stays as planned. The choice still
rests on the bench's throughput at depth 4, which this run does not measure.

Cells and thresholds
--------------------

Of 51,581 standard cells, 1,916 are SLVT (3.7%), far under the limit of 32%,
so SLVT needed no restriction. Every flip-flop is ``DFFHQNx1_ASAP7_75t_L``,
which has the ``SDFHx1`` twin that the scan swap needs. The 348 clock gates
are the RTL's own ``ICGx1_ASAP7_75t_R``, kept as instantiated, and they are
the only RVT sequential cells. The netlist holds no AOI or OAI cell of five or
more inputs, which the kit update bans, because synthesis never had them to
choose from (until release 1.0; see below).

Timing at SS
------------

Synthesis times with ideal clocks and wires estimated by fan-out, at
sign-off's derate of 5%, with 30 ps of setup uncertainty and the port budgets.
The ten worst endpoints all lie in the request allocator's one-cycle
arbitration loop, from the head of one input's queue to the queue update of
another:

============================================  ============================================  ==========
From                                          To                                            Slack (ps)
============================================  ============================================  ==========
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[8]``      56.1
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[4]``      56.1
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[8].filled[2]``        57.6
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[9]``      60.8
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[10]``     60.8
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[11]``     60.8
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[5]``      60.8
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[6]``      60.8
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[14].entries[7]``      60.8
``u_req_allocator.queue[13].entries[1]``      ``u_req_allocator.queue[8].filled[1]``        66.3
============================================  ============================================  ==========

The worst path passes 20 gates after the flip-flop::

    Endpoint u_req_allocator.queue[14].entries[8]$_DFFE_PP_/D, slack 56.1486
    Startpoint u_req_allocator.queue[13].entries[1]$_DFFE_PP_/CLK, rising edge of clk_core
                 895.8046   arrival at u_req_allocator.queue[14].entries[8]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)
                 951.9531   required

OpenSTA on the same netlist without wire loads puts the 32-bit event counters
first (202 ps) and this loop next (208 ps), and the AXI paths on clk_cfg keep
over 740 ps.

The first runs aimed at sign-off's derate of 5% and left this loop and the
counters up to 46 ps short by the same timing, although the synthesis layout
estimate called them met. Synthesis now aims at a late derate of 15% and
reports at 5%. The margin is meant for wire delay that the estimate misses
and for the kit update's heavier wires, and on the same RTL it cost 0.5% of
area:

=============================  ==========  ==========
Synthesis derate (late)        5%          15%
=============================  ==========  ==========
Worst setup slack at 5%        -46.3 ps    +56.1 ps
Total negative slack at 5%     -2,125 ps   0 ps
Cells                          50,884      51,589
Area (um2)                     9,687.9     9,739.4
SLVT share                     2.3%        3.7%
=============================  ==========  ==========

Equivalence and early sign-off
------------------------------

The equivalence checker proved the netlist equal to the RTL in 18 s, with
``scan_en`` held at 0, ``scan_out`` left out of both designs and the eight
SRAMs compared at their pins (its verdict line is kept in ``tools/README.rst``).

The same rule, given the placed netlist with its stitched chains and scan
flops (``EQ_NETLIST=build/pnr/placed.v``), also ended ``EQUIVALENT (exit 0)``.
The same job on a copy of the synthesized netlist with one ``XOR2x2`` swapped for an
``XNOR2x2`` ended ``NOT-EQUIVALENT (exit 1)`` and named that gate.

The early sign-off run on the netlist passed the constraint checks in both
modes and at all three corners::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 170 s
    PASS  constrained  19 of 19 items passed, 171 s
    PASS  sdc          21 of 21 items passed, 175 s
    SIGNOFF PARTIAL dsmc (not signed off): 4 passed; not applicable: placement

Release 1.1: the kit update's cells offered
-------------------------------------------

Release 1.0 kept every AOI and OAI cell of five or more inputs out of
synthesis. Release 1.1 offers them as the kit was issued and counts them, so
that the ECO does the update's work. With the fractional drives barred, the
only such cell left is AOI221x1 in each Vt. The netlist changed, but
synthesis chose no AOI221x1. Both runs are ``make synth`` at 4 threads, on the
RTL of release 1.0; the 1.0 column is a rerun of commit ``338cefe``, whose
synthesis script is release 1.0's.

=====================================  ==========  ==========
Figure                                 1.0         1.1
=====================================  ==========  ==========
Standard cells (script's count)        52,795      52,893
SLVT share                             4.4 %       4.8 %
Area (um2, FLOW-040)                   9,894.5     9,894.5
Layout estimate's spare time (ps)      3           8
Worst setup slack at 5 % derate (ps)   -8.0        +38.0
Kit update's AOI and OAI cells         barred      0
=====================================  ==========  ==========

The count by master goes to ``build/syn/reports/vt.txt``. At 0 banned
instances the ECO's replacement costs nothing, far under the budget that the
specification works out (section The kit update), so no synthesis rule
limits the cell. Repair in the layout cannot turn another cell into an
AOI221x1, and the routed build's own report
(``build/pnr/reports/kit_update_cells.rpt``) also counts 0.

Release 1.2: the allocator change
---------------------------------

Release 1.2 gives escape fixed priority at every output, a claim for each VC
of an input and the hold's limit flags, and the synthesis script is 1.1's.
The netlist grew by 763 cells, 32 of them the atomic tracker's new flops;
we did not break the rest down by unit. The 1.2 column is ``make
synth`` at 6 threads on commit ``a5146fc``; synthesis still chose no AOI221x1.

=====================================  ==========  ==========
Figure                                 1.1         1.2
=====================================  ==========  ==========
Standard cells (script's count)        52,893      53,656
Registers                              14,036      14,068
SLVT share                             4.8 %       4.7 %
Area (um2, FLOW-040)                   9,894.5     9,993.6
Layout estimate's spare time (ps)      8           9
Worst setup slack at 5 % derate (ps)   +38.0       +40.6
Kit update's AOI and OAI cells         0           0
=====================================  ==========  ==========

The layout estimate's latest path now ends at a clock gate enable of a
response VC buffer entry, from the port's registered grant VC.

Not covered here
----------------

- Synthesis does not time hold. OpenSTA with ideal clocks gives -12.4 ps at SS
  on the input registers that take a port directly (``west_req_flit`` and
  ``cfg_wdata``, for example), from the 0 ps minimum input delay and 8 ps of
  hold uncertainty. Those inputs need hold buffers in the layout.
- 17 high-fanout nets are over the 320 ps slew limit. These and all buffer
  trees are left to the layout's repair.
- SRAM timing rests on the typical-only model with a 10% derate, so every
  path through an SRAM is an estimate.
- The slacks above are synthesis estimates. The figures that count come from
  sign-off on the routed layout.
