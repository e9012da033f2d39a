Placement and global route
==========================

The first placements of dsmc at full size, with scan flops and clock gates, placed
at the SS corner and globally routed on M2 to M7. ``make place`` repeats the last
one (see ``tools/README.rst`` for the tools behind it), and ``make checks`` holds it
to the floorplan and scan targets.

Outline
-------

The floorplan stage sizes the core from the netlist it reads. The current netlist
has 8,548 um2 of cells once every flop is counted as its scan flop, and the SRAMs
take 2,247 um2. At 48 % that needs a core of 22,490 um2, and with the die 1.5
times as tall as wide and a 1.08 um margin we get a core of 122.1 x 184.1 um in a
die of 124.3 x 186.3 um, close to the plan's 120 x 180 um. Taps and end caps bring
the floorplan to 48.6 %, and repair to 50.2 % after placement.

Guidance
--------

Left alone, the placer gave few overflows but drew every east output register
toward the middle of the east edge (output 0's registers sat at y = 60 um, its band
being 0 to 23 um), so the pin wires ran up and down the east edge. Holding those
registers to their bands (run C) made things far worse: the crossbar multiplexers
followed them east, and every output band then pulled all 1,024 input bits across
into the east strip. A band has roughly 1,000 horizontal tracks on M2, M4 and M6
after derating, so the horizontal layers overflowed over a quarter of the die.
DR-7 counted the vertical bits but not these horizontal branches.

We therefore keep the multiplexers over the vertical buses and let only the
selected bits cross east. The floorplan finds each output's multiplexer gates as
the cells in the fan-in of exactly one output's registers, and holds them, with
that output's select registers, to a box in the middle half of its band, x = 60 to
80 um (plan) for the request class and 80 to 100 um for the response class. The
east registers get the middle 60 % of their band from x = 104 um. The placer keeps
all other cells out of a region, which is why the boxes do not cover whole bands:
with full bands (run D) everything else was squeezed into the west strip at 83 %.
Port slices and the centre units are left free.

Two smaller changes followed. Once setup repair was held to sizing and buffering,
run E's floorplan left 15 tracks over on M6 above the top SRAMs, where M6 is the
only horizontal layer, so M6 is derated by 15 % instead of 25 %. Run F's last
overflow, one M3 track on the east side of the spine where all buses ran, went
once the request and response gates took boxes side by side (run G).

======  ========  =================================================  ========  ===========  ==========
run     netlist   guidance                                           overflow  die > 100 %  clk_core
======  ========  =================================================  ========  ===========  ==========
A       first     none                                               49        0.9 %        +47 ps
B       first     port slices and east registers in their bands      254,885   25.5 %       not read
C       first     east registers in their bands                      276,069   26.2 %       not read
D       first     C, and multiplexer gates in whole spine bands      340       2.3 %        -0.4 ps
E       second    D with boxes on part of each band                  0         0.0 %        +85 ps
F       current   E, no pin swaps in repair, M6 derated 15 %         1         0.7 %        +65 ps
G       current   F with request and response in separate boxes      0         1.1 %        +70 ps
======  ========  =================================================  ========  ===========  ==========

Overflow is the router's count of tracks over its derated capacity on M2 to M7,
"die > 100 %" its share of the die above what detailed routing can fill, and
clk_core the worst setup slack on global-route parasitics at SS with 5 % OCV and
30 ps of uncertainty. The netlists were successive first syntheses (51,624, 51,083
and 51,581 cells).

Run G
-----

From the router's final report:

::

    M5              562082        141131           25.11%             0 /  0 /  0
    M6              411361        144033           35.01%             0 /  0 /  0
    M7              371752        103230           27.77%             0 /  0 /  0
    Total          3075390        896167           29.14%             0 /  0 /  0
    Tightest area (31.9, 130.0) (34.2, 132.2) um: 108% of what detailed routing can fill

======================  ============  ============  ===========
region (plan x)         free um2      cells um2     density
======================  ============  ============  ===========
west strip, 0 to 70     9,782         5,407         55 %
spine, 70 to 100        5,720         2,119         37 %
east strip, 100 to 120  3,615         1,505         42 %
======================  ============  ============  ===========

The worst clk_core path runs from ``g_port[3].u_port.req_grant_vc_q`` through the
port's VC select and the request crossbar to ``g_east[6]``'s flit register, 838 ps
of 908 ps. In shift mode every path meets with over 7 ns to spare. The 16 chains
hold 185 clk_cfg flops and 911 or 912 clk_core flops each, and the early sign-off
run passes (SIGNOFF PARTIAL, no failure).

Not yet checked
---------------

Hold is read only with ideal clocks (-11 ps on scan paths at FF); it is repaired
after the clock tree. Detailed routing was not run, so the tightest gcells over the
odd SRAM column, at up to 108 % of what the router expects to fill, are unproven.
Port slices spread beyond their bands (port 4's registers from 95 to 137 um against
its band of 93 to 116 um) and the configuration block is not held to the south end
of the spine. Neither costs timing or tracks now, so we give them no region.
