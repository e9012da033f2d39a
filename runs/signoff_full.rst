First complete sign-off
=======================

The first complete sign-off of dsmc ran on the routed layout of the routing
record's run R4, from ``build/pnr/final.def`` and ``build/pnr/final.gds``, with
the synthesized netlist of 51,581 cells::

    signoff run signoff/dsmc.toml -j 8 --out build/signoff/full

It took 52 minutes. Most of that went to the constraint audit of the SS corner
in each mode, which traces every one of the 2,285 ports before and after the
exceptions and ran single-threaded for 45 minutes. The verdict was::

    SIGNOFF FAIL dsmc (not signed off): 27 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

A first attempt an hour earlier stopped at once in the netlist checks, because
the clock tree script gave each new buffer and its output net the same name,
which a Verilog netlist cannot hold. The nets now end in ``_net``.

Failures
--------

=========================  ===============================================  ===========================================
Check and item             Figure                                           Cause
=========================  ===============================================  ===========================================
structure: unread_input    31 inputs                                        cfg_araddr[1:0], cfg_awaddr[1:0],
                                                                            cfg_wdata[31:8] and cfg_wstrb[3:1], which
                                                                            the register map ignores
structure: drivers         16 nets                                          scan_out[0] to scan_out[15]
record: run                no row                                           runs/signoff.csv does not exist yet
=========================  ===============================================  ===========================================

The 16 scan_out nets come from the scan stitch. It took each scan_out port off
the net that synthesis had tied low through a buffer, and left that net, still
named after the port, with its buffer. Our own netlist writer renames such a
net, but the sign-off exports its netlist from the DEF under the port's name::

    BUFx2_ASAP7_75t_L _088400_ (.A(net12),
       .Y(scan_out[0]));

so each scan_out port had two drivers there. The clock tree stage now removes
every buffer and tie cell that drives nothing before it buffers the ports.

The unread inputs are the address bits [1:0] and the bits of the write data
and strobes above byte 0. The register map ignores them on purpose, and the
sign-off configuration now lists them under ``[[allow]]`` with that reason.

The record check fails until ``runs/signoff.csv`` holds a row, which a run
with ``--record`` writes once the design passes.

Figures
-------

===============================  =============  =============  =============
Figure                           SS             TT             FF
===============================  =============  =============  =============
Setup slack, func                +21.2 ps       +188.9 ps      +248.7 ps
Hold slack, func                 +28.1 ps       +11.7 ps       +2.8 ps
Setup slack, shift               +7,321 ps      +7,535 ps      +7,656 ps
Hold slack, shift                +28.1 ps       +11.7 ps       +2.8 ps
clk_core mean arrival            313.4 ps       237.3 ps       194.7 ps
clk_cfg mean arrival             296.3 ps       219.5 ps       175.2 ps
===============================  =============  =============  =============

Clock skew 36.7 ps over related registers, port skew 19.5 ps from the mean,
clock slew 25 ps at TT. Power is 89.1 mW at SS on the workload (60.5 mW of it
in the SRAMs, from their typical Liberty and the 2 mW each that the limits
add), and the static drop is 14.8 mV on VDD (2.35 %) and 12.6 mV on VSS
(2.01 %) against 18.9 mV. Router violations 0, DRC 0 beyond the 41,564
markers of the 13 rules that stock blocks also break, LVS clean with the SRAMs
as black boxes. The bench gave 617 flits per thousand cycles, 6 cycles of
request latency and 2 cycles from credit to grant.

Our own flow read hold at FF as +8.7 ps where the sign-off reads +2.8 ps,
about the 6 ps that the notes on closing lead us to expect between a session
with both corners and one corner at a time. Any later change that costs hold at
FF needs a larger hold margin than the 10 ps used now.

Supply feed
-----------

The block is fed at the parent's bumps and not over every strap. A VDD and a
VSS bump stand at each of the twelve points of the specification's lattice
(x = 20, 60, 100 um, y = 22.5, 67.5, 112.5, 157.5 um), about 40 by 45 um
apart, which is a micro-bump pitch, since a chip's C4 bumps at 150 um or more
would leave one bump of each kind over the whole block. The VDD pad sits 9 um
below each point and the VSS pad 9 um above it, so the two do not overlap. A
pad is taken as 16 um square, and the M9 straps of its own net under it (one
or two, at a 10.8 um pitch) are fed at three points each, 6 um apart. That
models the width of a bump on the thin M9, where one point for each bump reads
about twice the drop. The sign-off configuration lists the 60 points of each
net.

After the run
-------------

The layout was rebuilt twice after this run (the routing record's R5 and R6),
with the dead scan-out ties removed, the RTL and scan stitch that had changed
in the meantime, a buffer on every output that logic drives, and clk_cfg
balanced again after repair. The structure, electrical and slack checks were
run on the last build, the others were not::

    signoff run signoff/dsmc.toml --only structure,electrical,slack -j 8

===============================  =============  =============  =============
Figure, rebuilt layout           SS             TT             FF
===============================  =============  =============  =============
Setup slack, func                +74.2 ps       +202.3 ps      +257.9 ps
Hold slack, func                 +29.2 ps       +15.1 ps       +4.6 ps
===============================  =============  =============  =============

Structure, electrical and slack passed, apart from the pending rows, which
had gone stale and were removed. The record row is the only one left in
``signoff/pending``. The complete sign-off has to be run again on this build,
and it takes close to an hour at this size.

Not run or not judged
---------------------

Antenna rules do not exist in the kit, and no fault or frozen table is listed
yet. The SRAMs' timing and power come from their typical-only views, so every
figure that involves them is an estimate.
