Own checks
==========

Beside the sign-off command, the project runs its own checks on the netlists
and the routed database: a scan shift through all 16 chains, a four-state
reset simulation, and the timing of the routed build with the kit update's
extraction rules, together with the count of cells that the update bans. The
floorplan check and the skew report at the port registers join them in
``make own-checks``, and ``make signoff`` runs them after the sign-off command.
``tools/README.rst`` names the tools behind each target.

These figures are for the synthesized netlist of the synthesis run record, the
placed netlist of placement run G, and the routed netlist of the routing run
record. Wall times are with 4 threads.

Scan shift
----------

``make scan-sim`` traces every chain in the netlist itself, from ``scan_out[k]``
back through buffers and inverters to ``scan_in[k]``, so the lengths come from
the gates and not from the layout's chain listing. It then checks the traced
chains against that listing, flop by flop. The testbench holds ``scan_en`` at 1,
runs both clocks at 10 ns and shifts 0011 repeated into every chain at once,
with one bit inverted as a marker at cycle 16 + 3k in chain k. Each chain must
return its own stream unchanged, exactly its length later, for at least 64
bits including the marker.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain 0
     - Chains 1 to 15
     - Inversions per chain
     - Result
     - Wall time
   * - placed
     - 185
     - 911 or 912
     - even (186 to 940)
     - pass, every bit and marker on time
     - 3 s
   * - routed
     - 185
     - 911 or 912
     - even (190 to 938)
     - pass, every bit and marker on time
     - 4 s

Both netlists carry 13,854 scan flops. Repair added inverter pairs on some
links, which is why the count of inversions exceeds the count of flops.

Reset from an unknown state
---------------------------

``make xprop-sim`` starts the simulator with every flop and latch unknown,
holds both resets low for eight clk_core cycles with no traffic, and watches
the control outputs at every clk_core cycle from the second reset edge until
64 cycles after release. The outputs are every credit, east valid and VC, the
AXI readies, valids and responses, and ``scan_out``. None may be unknown, and
once the readies are back the credits and valids must be 0, the readies 1 and
the responses OKAY. A stitched netlist then shifts 1,024 cycles of random data
through its chains, drops ``scan_en``, resets again and is held to the same
rules, which is the case of the design review's DR-5. The synthesized netlist
has no chains, so its second run starts from the simulator's random initial
state instead.

.. list-table::
   :header-rows: 1

   * - Netlist
     - From power-on
     - After random state
     - Wall time
   * - synthesized
     - pass
     - pass (random initial state)
     - 1 s each
   * - placed
     - fails, ``scan_out`` unknown
     - pass (scan load)
     - 3 s
   * - routed
     - fails, ``scan_out`` unknown
     - pass (scan load)
     - 3 s

The routed netlist fails on ``scan_out`` alone::

    from power-on: scan_out is x1000xxxxxxxxxx1 at 22.0 ns
    from power-on: 70 unknown, 0 not idle
    after scan load: 0 unknown, 0 not idle
    from power-on: scan_out unknown in 70 samples

Chains 1 to 10 and 15 end on a flit data register (a response or head buffer
entry, or an east output flit bit), and those registers have no reset by
design. So in function ``scan_out[k]`` shows whatever that register held, and
from power-on it stays unknown until traffic loads it. Every other control
output is known and idle in every run, and after a scan load no stale state
reaches an output, so the gated banks do see the reset. The fix belongs to the
chain stitching: either end every chain on a register that has a reset, or
make the chain's last cell an AND with ``scan_en`` in place of its buffer or
inverter, so that ``scan_out`` reads 0 in function.

We took the second: the stitch now ends every chain on an AND2 with
``scan_en`` (behind an inverter where the chain's length is odd), which also
matches the RTL's ``scan_out`` tied to 0. On a placement with that stitch
(same netlist and flow otherwise, built into a scratch folder) both runs pass
and the chains still shift::

    from power-on: 0 unknown, 0 not idle
    after scan load: 0 unknown, 0 not idle
    XPROP PASS
    SCAN PASS: 16 chains, 976 shift cycles

The chain tracer and the floorplan check had to learn the new last cell. The
tracer also follows inverter pairs on the ``scan_en`` tree back to its port,
and refuses a chain whose gate is not enabled by ``scan_en``.

Kit update
----------

``make kit-update`` writes the update into ``build/kit_update`` from the
installed platform. ``setRC.tcl`` gets the capacitance of M1 to M5 scaled by
1.10, and so do the coupling and fringe columns of every M1 to M5 table in
the extraction rules (1,400 rows). Resistance tables are left as they are, and
so are the platform's averaged ``set_wire_rc`` estimates, which only guide
placement. The banned cells are read from the SS Liberty files: a cell is
sequential if it has a flip-flop, latch or clock-gating group, and an AOI or
OAI cell is counted by its input pins.

.. list-table::
   :header-rows: 1

   * - Banned
     - Cells
   * - SLVT sequential (flops, latches, clock gates, scan flops)
     - 42
   * - AOI of five or more inputs, every threshold
     - 44
   * - OAI of five or more inputs, every threshold
     - 40

The routed netlist holds none of them. It has 68,818 cells, 3,382 of them
SLVT (4.9 %).

``make kit-timing`` first timed the routed database at SS only, with the
routed build's own parasitics and then with the updated rules. The table
below is from that first version, on an early routed build.

.. list-table::
   :header-rows: 1

   * - At SS
     - Installed rules
     - Updated rules
   * - Setup, worst slack (clk_core)
     - +13.5 ps
     - +7.5 ps
   * - Setup, TNS
     - 0
     - 0
   * - Crossbar into the east output registers, worst slack
     - +133.2 ps
     - +105.7 ps

It now runs four sessions, SS and FF each with the installed and the updated
rules, and gives setup at SS, hold at FF, insertion and the port-register skew
for each. It fails on any miss with the updated rules. The clock-tree record
on the updated kit gives its figures on route R7.

The ECO build has checks of its own (``make own-checks-eco``): the scan shift
and the four-state reset on the ECO's netlist, the port-register skew at SS,
TT and FF from the ECO's clock reports, ``make kit-cells`` (no banned cell and
an SLVT share of 32 % at most, from ``kit/update.py`` on the ECO netlist) and
``make eco-changes``, which counts the instances that the ECO added, removed,
resized or moved against the signed-off DEF and fails above 5 %.

Each check fails on a bad input
-------------------------------

Each check was run once on a copy with one fault, made under ``build/`` by
the targets below, and must fail on it. All of them did.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad copy
     - What failed
   * - ``scan-sim-selftest``
     - Routed netlist, SI of the middle flop of chain 7 left open
     - Trace: chain 7 cut after 456 flops from ``scan_out[7]``. Shift: all 65
       bits of chain 7 unknown, ``SCAN FAIL: 1 of 16 chains``.
   * - ``scan-sim-selftest``
     - Same flop with SE tied low
     - Trace passes. Shift: all 65 bits of chain 7 wrong, ``SCAN FAIL``.
   * - ``xprop-sim-selftest``
     - Synthesized and routed netlists, ``g_east[3]`` east request valid
       register fed from its own output, so no reset reaches it
     - ``east_req_valid`` unknown in 70 samples from power-on, and (routed)
       away from idle in 30 samples after the scan load
   * - ``kit-selftest``
     - Routed netlist with one AOI22x1 renamed AOI221x1
     - ``1 banned``, exit 1
   * - ``kit-selftest``
     - Functional constraints with both clocks 10 % faster (2 % took only
       20 ps once the routed build kept about 50 ps)
     - Setup misses by about 50 ps with the updated rules, and the check
       fails
   * - ``kit-selftest``
     - Routed netlist with every logic cell renamed to SLVT
     - ``SLVT share ... is over 32%``, exit 1
   * - ``eco-changes-selftest``
     - ECO DEF with every tenth placed cell one site further east
     - The count is over 5 % and the check fails

What was not run
----------------

``make signoff`` was not run here, because it rebuilds the layout that the
routing runs own and needs most of the machine's memory for the sign-off
command. Its targets were checked with ``make -n``, and ``make own-checks``
ran in 47 s, failing only on ``xprop-sim``. The simulations have no delays,
so they check the chains and the reset logic, not shift timing, which the
sign-off command's shift mode covers.
