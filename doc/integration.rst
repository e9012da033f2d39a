=================
Integration notes
=================

Padstow-DSMC is placed once in each of the GPU's 18 clusters, as a hard block
of 124.25 um by 186.30 um with its west and east edges the long ones. That is
the outline that the placement run record gives for the current netlist, and
it is frozen at RTL freeze. The cluster's eight SMs connect on the west edge
for what they send and on the east edge for what they receive, each in its own
band, and the chip connects configuration, clocks, resets and scan on the
south edge. The north edge has no pins. Measured figures for the block (area, insertion delay, power, IR drop and
slack) are in the table of targets and results that opens the project.

Pins
====

Each SM's pins sit in its band of the die, with SM 0 at the south. The die
height is cut into eight equal bands, so SM n's band runs from y = 23.29 n to
23.29 (n + 1) um. The west edge carries the SM's ``west_*`` pins of both
classes (136) and the east edge its ``east_*`` pins (136). Side pins are on M4
and M6, and south pins on M5 and M7. Neighbouring pins alternate between the
two layers of their edge at a pitch of 0.096 um, so the pins of one layer are
0.192 um apart. Every pin is placed by the floorplan script at a fixed place,
and all of them are FIXED in the DEF.

Every band holds the same sequence of pins from its south end, centred in the
band. The east edge repeats the west edge's heights, so ``east_req_flit[b]``
leaves at the height at which ``west_req_flit[b]`` enters. For SM n:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Slots
     - Layers
     - West pins (``east_*`` of the same name on the east edge)
   * - 0 to 63
     - M4, M6
     - ``west_req_flit[64n]`` to ``west_req_flit[64n+63]``
   * - 64
     - M4
     - ``west_req_valid[n]``
   * - 65
     - M6
     - ``west_req_vc[n]``
   * - 66, 67
     - M4, M6
     - ``west_req_credit[2n]`` (normal VC), ``west_req_credit[2n+1]`` (escape VC)
   * - 68 to 131
     - M4, M6
     - ``west_rsp_flit[64n]`` to ``west_rsp_flit[64n+63]``
   * - 132
     - M4
     - ``west_rsp_valid[n]``
   * - 133
     - M6
     - ``west_rsp_vc[n]``
   * - 134, 135
     - M4, M6
     - ``west_rsp_credit[2n]`` (normal VC), ``west_rsp_credit[2n+1]`` (escape VC)

Even slots are on M4 and odd slots on M6. In SM 0's band, for example,
``west_req_flit[0]`` is at y = 5.100 um on M4, ``west_req_flit[1]`` at 5.200
um on M6 and ``west_rsp_credit[1]`` at 18.064 um on M6. Each pin sits on a
track of its own layer, so the gap to the next pin alternates between 0.100
and 0.092 um. SM n's sequence starts on the M4 track nearest to
y = 5.16 + 23.29 n um that keeps this alternation, which is never more than
0.096 um away.

The south edge uses the same pitch, with even slots on M5 and odd slots on M7.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - x on the south edge (um)
     - Pins, from west to east
   * - 72.49 to 72.68
     - ``scan_en``, ``scan_in[0]``, ``scan_out[0]``, at the west end of the
       spine beside the clk_cfg registers
   * - 82.48 to 87.76
     - AXI4-Lite write channels in bus order: ``cfg_awvalid``,
       ``cfg_awready``, ``cfg_awaddr[0]`` to ``[11]``, ``cfg_wvalid``,
       ``cfg_wready``, ``cfg_wdata[0]`` to ``[31]``, ``cfg_wstrb[0]`` to
       ``[3]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[0]``, ``[1]``
   * - 87.95 to 88.24
     - ``clk_cfg``, ``rst_cfg_n``, ``clk_core``, ``rst_core_n``, over the
       middle of the spine where both trees start. Both clocks are on M7, and
       an empty slot on each side keeps them off the AXI pins.
   * - 88.43 to 93.14
     - AXI4-Lite read channels in bus order: ``cfg_arvalid``,
       ``cfg_arready``, ``cfg_araddr[0]`` to ``[11]``, ``cfg_rvalid``,
       ``cfg_rready``, ``cfg_rdata[0]`` to ``[31]``, ``cfg_rresp[0]``, ``[1]``
   * - 8.28 (k - 0.5)
     - ``scan_in[k]`` on M5 and ``scan_out[k]`` on M7 for k = 1 to 15, one
       slot apart at the middle of the k-th fifteenth of the edge. Chain 11
       would fall among the AXI pins and moves west of them to 82.09 and
       82.19 um.

Pin order
---------

From release 1.2 on, the pin order is fixed by the floorplan script and does
not follow the netlist. Up to release 1.1 the pin placer chose the order
inside each band and span from the netlist, so it moved between releases 1.0
and 1.1 and would have moved again at any rebuild. It also left bits out of
order along the edge (SM 0's response flits came out as
``west_rsp_flit[55:50, 4, 49:40, 3, ...]``). A parent that places 18 of these
blocks beside its SMs needs an order that stays put, and bits in order let it
route each 64-bit channel as one straight bus.

Release 1.2 therefore moves every pin once more from 1.1. Every pin stays on
its edge, on the same two layers and inside its SM's band, but its place along
the edge changes, so a parent planned on 1.1 must take the 1.2 LEF and these
tables. After that, a new netlist cannot move a pin. Only a change of the
floorplan script, the pin settings or the outline can, and the table below
then changes with it. The ECO build keeps the pins of the routed build that it
starts from. The parent connects each pin on the layer given, and the LEF of
the hand-off has the shape of every pin (0.096 um deep from the die edge, as
wide as its layer's wires).

.. pin order, generated by checks/pin_table.py: edit the script, not the table

The tables below are generated by ``checks/pin_table.py`` from
``build/pnr/final.def``, and ``make pin-table`` fails when they differ from it. Each
row is a run of pins of one bus that follow each other along the edge, with
the centres of its first and last pin and its bits in edge order (``a:b``
for three or more bits that step by one). Positions are in um from the
die's south west corner, y on the west and east edges and x on the south
edge.

West edge, from south to north, 1,088 pins:

============  =======  =======  ======  ====
Order         First y  Last y   Layers  Pins
============  =======  =======  ======  ====
1 to 64       5.100    11.152   M4 M6   ``west_req_flit[0:63]``
65            11.244   11.244   M4      ``west_req_valid[0]``
66            11.344   11.344   M6      ``west_req_vc[0]``
67 to 68      11.436   11.536   M4 M6   ``west_req_credit[0, 1]``
69 to 132     11.628   17.680   M4 M6   ``west_rsp_flit[0:63]``
133           17.772   17.772   M4      ``west_rsp_valid[0]``
134           17.872   17.872   M6      ``west_rsp_vc[0]``
135 to 136    17.964   18.064   M4 M6   ``west_rsp_credit[0, 1]``
137 to 200    28.524   34.576   M4 M6   ``west_req_flit[64:127]``
201           34.668   34.668   M4      ``west_req_valid[1]``
202           34.768   34.768   M6      ``west_req_vc[1]``
203 to 204    34.860   34.960   M4 M6   ``west_req_credit[2, 3]``
205 to 268    35.052   41.104   M4 M6   ``west_rsp_flit[64:127]``
269           41.196   41.196   M4      ``west_rsp_valid[1]``
270           41.296   41.296   M6      ``west_rsp_vc[1]``
271 to 272    41.388   41.488   M4 M6   ``west_rsp_credit[2, 3]``
273 to 336    51.756   57.808   M4 M6   ``west_req_flit[128:191]``
337           57.900   57.900   M4      ``west_req_valid[2]``
338           58.000   58.000   M6      ``west_req_vc[2]``
339 to 340    58.092   58.192   M4 M6   ``west_req_credit[4, 5]``
341 to 404    58.284   64.336   M4 M6   ``west_rsp_flit[128:191]``
405           64.428   64.428   M4      ``west_rsp_valid[2]``
406           64.528   64.528   M6      ``west_rsp_vc[2]``
407 to 408    64.620   64.720   M4 M6   ``west_rsp_credit[4, 5]``
409 to 472    74.988   81.040   M4 M6   ``west_req_flit[192:255]``
473           81.132   81.132   M4      ``west_req_valid[3]``
474           81.232   81.232   M6      ``west_req_vc[3]``
475 to 476    81.324   81.424   M4 M6   ``west_req_credit[6, 7]``
477 to 540    81.516   87.568   M4 M6   ``west_rsp_flit[192:255]``
541           87.660   87.660   M4      ``west_rsp_valid[3]``
542           87.760   87.760   M6      ``west_rsp_vc[3]``
543 to 544    87.852   87.952   M4 M6   ``west_rsp_credit[6, 7]``
545 to 608    98.220   104.272  M4 M6   ``west_req_flit[256:319]``
609           104.364  104.364  M4      ``west_req_valid[4]``
610           104.464  104.464  M6      ``west_req_vc[4]``
611 to 612    104.556  104.656  M4 M6   ``west_req_credit[8, 9]``
613 to 676    104.748  110.800  M4 M6   ``west_rsp_flit[256:319]``
677           110.892  110.892  M4      ``west_rsp_valid[4]``
678           110.992  110.992  M6      ``west_rsp_vc[4]``
679 to 680    111.084  111.184  M4 M6   ``west_rsp_credit[8, 9]``
681 to 744    121.644  127.696  M4 M6   ``west_req_flit[320:383]``
745           127.788  127.788  M4      ``west_req_valid[5]``
746           127.888  127.888  M6      ``west_req_vc[5]``
747 to 748    127.980  128.080  M4 M6   ``west_req_credit[10, 11]``
749 to 812    128.172  134.224  M4 M6   ``west_rsp_flit[320:383]``
813           134.316  134.316  M4      ``west_rsp_valid[5]``
814           134.416  134.416  M6      ``west_rsp_vc[5]``
815 to 816    134.508  134.608  M4 M6   ``west_rsp_credit[10, 11]``
817 to 880    144.876  150.928  M4 M6   ``west_req_flit[384:447]``
881           151.020  151.020  M4      ``west_req_valid[6]``
882           151.120  151.120  M6      ``west_req_vc[6]``
883 to 884    151.212  151.312  M4 M6   ``west_req_credit[12, 13]``
885 to 948    151.404  157.456  M4 M6   ``west_rsp_flit[384:447]``
949           157.548  157.548  M4      ``west_rsp_valid[6]``
950           157.648  157.648  M6      ``west_rsp_vc[6]``
951 to 952    157.740  157.840  M4 M6   ``west_rsp_credit[12, 13]``
953 to 1016   168.108  174.160  M4 M6   ``west_req_flit[448:511]``
1017          174.252  174.252  M4      ``west_req_valid[7]``
1018          174.352  174.352  M6      ``west_req_vc[7]``
1019 to 1020  174.444  174.544  M4 M6   ``west_req_credit[14, 15]``
1021 to 1084  174.636  180.688  M4 M6   ``west_rsp_flit[448:511]``
1085          180.780  180.780  M4      ``west_rsp_valid[7]``
1086          180.880  180.880  M6      ``west_rsp_vc[7]``
1087 to 1088  180.972  181.072  M4 M6   ``west_rsp_credit[14, 15]``
============  =======  =======  ======  ====

East edge, from south to north, 1,088 pins:

============  =======  =======  ======  ====
Order         First y  Last y   Layers  Pins
============  =======  =======  ======  ====
1 to 64       5.100    11.152   M4 M6   ``east_req_flit[0:63]``
65            11.244   11.244   M4      ``east_req_valid[0]``
66            11.344   11.344   M6      ``east_req_vc[0]``
67 to 68      11.436   11.536   M4 M6   ``east_req_credit[0, 1]``
69 to 132     11.628   17.680   M4 M6   ``east_rsp_flit[0:63]``
133           17.772   17.772   M4      ``east_rsp_valid[0]``
134           17.872   17.872   M6      ``east_rsp_vc[0]``
135 to 136    17.964   18.064   M4 M6   ``east_rsp_credit[0, 1]``
137 to 200    28.524   34.576   M4 M6   ``east_req_flit[64:127]``
201           34.668   34.668   M4      ``east_req_valid[1]``
202           34.768   34.768   M6      ``east_req_vc[1]``
203 to 204    34.860   34.960   M4 M6   ``east_req_credit[2, 3]``
205 to 268    35.052   41.104   M4 M6   ``east_rsp_flit[64:127]``
269           41.196   41.196   M4      ``east_rsp_valid[1]``
270           41.296   41.296   M6      ``east_rsp_vc[1]``
271 to 272    41.388   41.488   M4 M6   ``east_rsp_credit[2, 3]``
273 to 336    51.756   57.808   M4 M6   ``east_req_flit[128:191]``
337           57.900   57.900   M4      ``east_req_valid[2]``
338           58.000   58.000   M6      ``east_req_vc[2]``
339 to 340    58.092   58.192   M4 M6   ``east_req_credit[4, 5]``
341 to 404    58.284   64.336   M4 M6   ``east_rsp_flit[128:191]``
405           64.428   64.428   M4      ``east_rsp_valid[2]``
406           64.528   64.528   M6      ``east_rsp_vc[2]``
407 to 408    64.620   64.720   M4 M6   ``east_rsp_credit[4, 5]``
409 to 472    74.988   81.040   M4 M6   ``east_req_flit[192:255]``
473           81.132   81.132   M4      ``east_req_valid[3]``
474           81.232   81.232   M6      ``east_req_vc[3]``
475 to 476    81.324   81.424   M4 M6   ``east_req_credit[6, 7]``
477 to 540    81.516   87.568   M4 M6   ``east_rsp_flit[192:255]``
541           87.660   87.660   M4      ``east_rsp_valid[3]``
542           87.760   87.760   M6      ``east_rsp_vc[3]``
543 to 544    87.852   87.952   M4 M6   ``east_rsp_credit[6, 7]``
545 to 608    98.220   104.272  M4 M6   ``east_req_flit[256:319]``
609           104.364  104.364  M4      ``east_req_valid[4]``
610           104.464  104.464  M6      ``east_req_vc[4]``
611 to 612    104.556  104.656  M4 M6   ``east_req_credit[8, 9]``
613 to 676    104.748  110.800  M4 M6   ``east_rsp_flit[256:319]``
677           110.892  110.892  M4      ``east_rsp_valid[4]``
678           110.992  110.992  M6      ``east_rsp_vc[4]``
679 to 680    111.084  111.184  M4 M6   ``east_rsp_credit[8, 9]``
681 to 744    121.644  127.696  M4 M6   ``east_req_flit[320:383]``
745           127.788  127.788  M4      ``east_req_valid[5]``
746           127.888  127.888  M6      ``east_req_vc[5]``
747 to 748    127.980  128.080  M4 M6   ``east_req_credit[10, 11]``
749 to 812    128.172  134.224  M4 M6   ``east_rsp_flit[320:383]``
813           134.316  134.316  M4      ``east_rsp_valid[5]``
814           134.416  134.416  M6      ``east_rsp_vc[5]``
815 to 816    134.508  134.608  M4 M6   ``east_rsp_credit[10, 11]``
817 to 880    144.876  150.928  M4 M6   ``east_req_flit[384:447]``
881           151.020  151.020  M4      ``east_req_valid[6]``
882           151.120  151.120  M6      ``east_req_vc[6]``
883 to 884    151.212  151.312  M4 M6   ``east_req_credit[12, 13]``
885 to 948    151.404  157.456  M4 M6   ``east_rsp_flit[384:447]``
949           157.548  157.548  M4      ``east_rsp_valid[6]``
950           157.648  157.648  M6      ``east_rsp_vc[6]``
951 to 952    157.740  157.840  M4 M6   ``east_rsp_credit[12, 13]``
953 to 1016   168.108  174.160  M4 M6   ``east_req_flit[448:511]``
1017          174.252  174.252  M4      ``east_req_valid[7]``
1018          174.352  174.352  M6      ``east_req_vc[7]``
1019 to 1020  174.444  174.544  M4 M6   ``east_req_credit[14, 15]``
1021 to 1084  174.636  180.688  M4 M6   ``east_rsp_flit[448:511]``
1085          180.780  180.780  M4      ``east_rsp_valid[7]``
1086          180.880  180.880  M6      ``east_rsp_vc[7]``
1087 to 1088  180.972  181.072  M4 M6   ``east_rsp_credit[14, 15]``
============  =======  =======  ======  ====

South edge, from west to east, 143 pins:

==========  =======  =======  ======  ====
Order       First x  Last x   Layers  Pins
==========  =======  =======  ======  ====
1           4.140    4.140    M5      ``scan_in[1]``
2           4.240    4.240    M7      ``scan_out[1]``
3           12.396   12.396   M5      ``scan_in[2]``
4           12.496   12.496   M7      ``scan_out[2]``
5           20.652   20.652   M5      ``scan_in[3]``
6           20.752   20.752   M7      ``scan_out[3]``
7           28.908   28.908   M5      ``scan_in[4]``
8           29.008   29.008   M7      ``scan_out[4]``
9           37.164   37.164   M5      ``scan_in[5]``
10          37.264   37.264   M7      ``scan_out[5]``
11          45.420   45.420   M5      ``scan_in[6]``
12          45.520   45.520   M7      ``scan_out[6]``
13          53.868   53.868   M5      ``scan_in[7]``
14          53.968   53.968   M7      ``scan_out[7]``
15          62.124   62.124   M5      ``scan_in[8]``
16          62.224   62.224   M7      ``scan_out[8]``
17          70.380   70.380   M5      ``scan_in[9]``
18          70.480   70.480   M7      ``scan_out[9]``
19          72.492   72.492   M5      ``scan_en``
20          72.592   72.592   M7      ``scan_in[0]``
21          72.684   72.684   M5      ``scan_out[0]``
22          78.636   78.636   M5      ``scan_in[10]``
23          78.736   78.736   M7      ``scan_out[10]``
24          82.092   82.092   M5      ``scan_in[11]``
25          82.192   82.192   M7      ``scan_out[11]``
26          82.476   82.476   M5      ``cfg_awvalid``
27          82.576   82.576   M7      ``cfg_awready``
28 to 39    82.668   83.728   M5 M7   ``cfg_awaddr[0:11]``
40          83.820   83.820   M5      ``cfg_wvalid``
41          83.920   83.920   M7      ``cfg_wready``
42 to 73    84.012   86.992   M5 M7   ``cfg_wdata[0:31]``
74 to 77    87.084   87.376   M5 M7   ``cfg_wstrb[0:3]``
78          87.468   87.468   M5      ``cfg_bvalid``
79          87.568   87.568   M7      ``cfg_bready``
80 to 81    87.660   87.760   M5 M7   ``cfg_bresp[0, 1]``
82          87.952   87.952   M7      ``clk_cfg``
83          88.044   88.044   M5      ``rst_cfg_n``
84          88.144   88.144   M7      ``clk_core``
85          88.236   88.236   M5      ``rst_core_n``
86          88.428   88.428   M5      ``cfg_arvalid``
87          88.528   88.528   M7      ``cfg_arready``
88 to 99    88.620   89.680   M5 M7   ``cfg_araddr[0:11]``
100         89.772   89.772   M5      ``cfg_rvalid``
101         89.872   89.872   M7      ``cfg_rready``
102 to 133  89.964   92.944   M5 M7   ``cfg_rdata[0:31]``
134 to 135  93.036   93.136   M5 M7   ``cfg_rresp[0, 1]``
136         95.148   95.148   M5      ``scan_in[12]``
137         95.248   95.248   M7      ``scan_out[12]``
138         103.404  103.404  M5      ``scan_in[13]``
139         103.504  103.504  M7      ``scan_out[13]``
140         111.852  111.852  M5      ``scan_in[14]``
141         111.952  111.952  M7      ``scan_out[14]``
142         120.108  120.108  M5      ``scan_in[15]``
143         120.208  120.208  M7      ``scan_out[15]``
==========  =======  =======  ======  ====

``VDD`` has 11 straps on M9 over the whole height,
centred at x = 5.680, 16.480, 27.280, 38.080, 48.880, 59.680, 70.480, 81.280, 92.080, 102.880, 113.680.

``VSS`` has 12 straps on M9 over the whole height,
centred at x = 3.080, 13.880, 24.680, 35.480, 46.280, 57.080, 67.880, 78.680, 89.480, 100.280, 111.080, 121.880.

.. end of the generated pin order

Clocks
======

clk_core runs at 1.0 GHz and clk_cfg at 500 MHz. The chip makes clk_cfg by
dividing clk_core by two, and must bring every rising edge of clk_cfg to our
pin together with a rising edge of clk_core. We time the transfers between the
two as single-cycle paths with the edges aligned at our pins, so any offset
that the chip leaves between them adds to their uncertainty and has to be
agreed and timed again. Our two trees are balanced to the same insertion delay.

The AXI4-Lite master must drive and sample the ``cfg_*`` ports on clk_cfg. The
port budgets are in the specification, section Timing budgets. In scan shift
both clocks run at 10 ns.

Resets
======

Both resets are synchronous and active low. The chip must drive ``rst_core_n``
from a clk_core register and ``rst_cfg_n`` from a clk_cfg register, and route
each as a single-cycle path within the outside budget of the specification,
section Timing budgets (half the period). ``rst_cfg_n`` also reaches
``cfg_bvalid`` and ``cfg_rvalid`` through gates alone, so that both are low for
as long as it is low. That path is timed within the reset's input budget and
the AXI output budget together, in one clk_cfg cycle, so the chip's timing must
include the path from its reset register through the block to the master's
register that samples the valids. A pulse of one cycle is enough for either
reset alone.

The block and the cluster's eight SMs share ``rst_core_n``, and they must all
see it at the same clk_core edges, because the SMs' credit counts and the
block's state restart together. At that reset the SMs set their west credit
counts to the values in force (escape ESC_SIZE[n], normal 128 - ESC_SIZE[n],
response RSP_DEPTH per VC), drop what they had in flight toward the block, and
make room to receive the block's initial east credits. They can send in the
first cycle after the pin rises. New configuration values only take effect at a
core reset, so software that changes them must follow the writes with one. The
exact edges are in the interface description, section Resets.

When the chip asserts both resets together, for example at power-on, the
defaults reach the traffic logic only if the core reset lasts long enough. The
block's working copies of the configuration take what the registers hold as
the core reset ends, and the registers take their defaults at the first
clk_cfg edge after ``rst_cfg_n`` is sampled low. So ``rst_core_n`` must still
be sampled low at that edge. With both pins sampled low first at the same
edge, that means at least three clk_core cycles of core reset. A shorter core
pulse leaves the values from before the configuration reset in force until the
next core reset.

A configuration reset alone leaves traffic running. The AXI master must reset
with it or abandon any transaction that it had open.

Power
=====

The block is fed on M9 at the parent's power bumps, at the pads given in the
specification, section Power grid, and the parent must land its VDD and VSS
bumps there. Sign-off holds the block's own drop, from those pads to any cell,
to 3 % of 0.63 V (18.9 mV per rail) at SS. The drop in the parent above the
bumps adds to it and is the parent's to budget. The block uses M8 and M9 for
its own supply mesh and M1 to M7 for signals, so the parent routes no signal
over it below the pad layer.

Hand-off views
==============

We hand off two builds of the same floorplan. The routed build is the one
signed off on the installed kit, and the ECO build is that database closed on
the updated kit (section Kit update). Macros, pins and the outline are the same
in both. ``make views`` writes the views of the routed build into
``build/views/dsmc`` and those of the ECO build into ``build/views/dsmc_eco``,
each from its own build. The ECO views can only be made once the ECO build
exists, and ``make views`` makes it first if it is missing. Every file is named
after the cell, ``dsmc``, in both folders.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - Files
     - Content
   * - GDS
     - ``dsmc.gds``
     - The routed block. The kit has no layout for ``fakeregfile_128x64``,
       so its eight instances are empty cells that the chip's GDS merge
       must fill.
   * - LEF
     - ``dsmc.lef``
     - Outline, pins as placed, VDD and VSS on M9, obstructions on M1 to M9.
       The two builds' LEF files are the same.
   * - Liberty
     - ``dsmc_SS.lib``, ``dsmc_FF.lib``
     - Mode ``func`` at SS (0.63 V, 100 C) and at FF, as libraries
       ``dsmc_SS`` and ``dsmc_FF`` in the routed build and ``dsmc_eco_SS``
       and ``dsmc_eco_FF`` in the ECO build. SRAM arcs rest on a
       typical-only model and are estimates.
   * - Netlist
     - ``dsmc.v``
     - Verilog of the routed block with scan stitched, without fill and tap
       cells
   * - SPEF
     - ``dsmc_SS.spef``, ``dsmc_FF.spef``, and ``dsmc_TT.spef`` in the ECO
       build
     - One extraction of the block, written once for each corner of the build.
       The kit has one set of extraction rules, so the files of one build
       are the same.
   * - SDC
     - ``dsmc_func.sdc``, ``dsmc_shift.sdc``
     - Modes ``func`` and ``shift``, the same in both builds
   * - Chain listing
     - ``dsmc_scan_chains.txt``
     - The order of every scan chain, register by register, as stitched in
       this build. It changes with every build, so the tester's patterns must
       be generated from the listing of the netlist that they are run on. The
       ECO build keeps the routed build's chains.
   * - Spare cells
     - ``dsmc_spares.txt``
     - Every spare cell with its master, cluster and place, taken from the
       layout (section Metal-only ECO)

The routed build's views are made with the installed kit throughout. The ECO
build's Liberty models are timed with the updated kit's Liberty, and its SPEF
comes from the updated extraction rules.

Each Liberty model is written in a session that loads only its own corner,
because with both corners loaded the fast model can take figures of the slow
one. The models are written from the functional SDC without its
``set_driving_cell`` lines, so the parent's own clock drivers are counted once.
They hold the block's delays without the 5 % OCV derate of our constraints, and
the parent's own derate applies to them as to any cell. In the routed build's
models the median clock-to-output of the output pins (rising, into 5.76 fF) is
454 ps at SS and 257 ps at FF, and the median hold check at the input pins is
194 ps and 134 ps. A model that shows the other corner's figures has been
loaded for the wrong corner.

Both SDC files source the sign-off command's SDC helper, which counts the port
budgets from the mean clock arrival at our registers, so they can only be read
where that helper is installed. The parent needs them only to time the block
flat from its netlist and SPEF, since the Liberty models stand for it
otherwise.

Kit update
==========

The kit update was issued for yield after the block was signed off. It bans
every SLVT sequential cell and every AOI or OAI cell of five or more inputs in
any Vt, and raises the wire capacitance per unit length by 10 % on M1 to M5.
We make it by script from the installed kit (``kit/update.py``), into
``build/kit_update``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``lib/``
     - The installed Liberty at SS, TT and FF, for the Vt flavors and the SRAM
       that the flow reads, with ``dont_use : true`` in every banned cell.
       Banned cells keep their timing, so a netlist that still holds one can
       be timed.
   * - ``rcx_patterns.rules``, ``setRC.tcl``
     - Extraction rules and the wire model per layer, with the capacitance of
       M1 to M5 scaled by 1.10
   * - ``banned_cells.txt``
     - Every banned cell, with the reason and the Liberty file that it comes
       from
   * - ``dont_use.txt``
     - The banned cells' names alone, one a line

The ECO build starts from the signed-off routed database and keeps its macros,
pins and clock trees. It replaces every banned instance by an allowed cell
(an SLVT register by its LVT twin on the same footprint, and an AOI or OAI cell
of five or more inputs by its AO or OA twin with an inverter), and repairs
timing only where a check fails on the updated kit. Its changes are counted
against the signed-off layout, and at most 5 % of the placed instances may
change.

On the release 1.3 build, as on 1.1 and 1.2, the ECO changed nothing: the
routed build, made with the update's AOI and OAI cells offered to synthesis and
repair, held none of them, every sequential cell is LVT or RVT by the design's
own rule, the delay cells that hold repair uses are neither banned nor
dont_use in the update, and the layout met every target on the updated kit, so
the ECO build is the same layout, timed and extracted on the updated kit. The
figures below are our own timing, one corner a session (``make kit-timing`` on
the release clone of commit ``d0d2ad0``), and the count against the signed-off
DEF.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Banned instances in the routed build
     - 0
   * - Banned instances in the ECO build
     - 0
   * - Placed instances changed (at most 5 %)
     - 0 of 65,031
   * - Worst setup slack at SS, updated kit
     - +41.4 ps (+52.4 ps on the installed kit)
   * - Worst hold slack at FF, updated kit
     - +10.5 ps (+10.4 ps on the installed kit)

Chip integration that moves to the updated kit must load:

* the updated Liberty from ``lib/`` for its own standard cells, at the corners
  that it signs off,
* the banned cells' list (``dont_use.txt``, with the reasons in
  ``banned_cells.txt``) as dont-use cells for its synthesis and repair. The
  Liberty marks them too, but a tool that takes names needs the list,
* the updated extraction rules and wire model (``rcx_patterns.rules`` and
  ``setRC.tcl``) for its own wiring, which are the ones that the block's SPEF
  and Liberty models were made with,
* the ECO build's views from ``build/views/dsmc_eco``, never those of the
  routed build, whose cells and parasitics are of the installed kit.

A parent that stays on the installed kit takes the routed build's views with
the installed Liberty and rules.

Scan
====

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the 185
clk_cfg flops, and chains 1 to 15 hold the clk_core flops, 925 or 926 each.
From release 1.3 the chains are stitched again once the clock tree stands, in
the order of the tree (specification, section Scan and modes), so each chain
takes the flops of a run of leaves. The fifteen clk_core pieces are matched to
the pin pairs by the summed length of their two end wires, so a chain's first
flop can lie far from its ``scan_in`` (up to 249 um in the release build of
1.3). Every scan
flop drives only its inverting output, and a chain of odd length ends in an
inverter, so each chain passes its data unchanged from ``scan_in`` to
``scan_out``. The order of the flops within each chain is the one in the
hand-off netlist and in the build's chain listing (``build/pnr/scan_chains.txt``,
written by ``make route``), which goes with the hand-off and changes from one
build to the next. The ECO changes no sequential cell, so both builds share
that order.

To shift, the tester holds ``scan_en`` at 1, which also opens every clock gate,
and runs both clocks at 10 ns. ``scan_en`` reaches its 14,433 loads (the SE
pins of 14,068 scan flops and 349 clock gates, and the 16 gates in front of
``scan_out``) through a buffer tree about 19 cells deep. The shift constraints
time it as an input, so the tester's window for a change of ``scan_en`` is
part of the sign-off. Like the port budgets, the window is counted from the
clock arrival at a register near the mean, which comes 0.31 ns after the edge
at the clock pins at SS and 0.20 ns after it at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``scan_en`` in the sign-off record run of release 1.4
     - SS
     - FF
   * - Worst setup slack at a clock gate's test enable, change 5.5 ns into the cycle
       (``g_east[6].u_east_port.u_req_flit_gate``)
     - +2.20 ns
     - +3.37 ns
   * - Worst setup slack at ``scan_out[6]`` through its gate, strobed 2 ns before the edge
     - +0.65 ns
     - +1.59 ns
   * - Worst hold slack at an SE pin, change at the clock arrival
     - +75.9 ps
     - +23.8 ps

The tester must therefore change ``scan_en`` no sooner than 0.31 ns after a
rising edge at the clock pins, and no later than 5.5 ns after it, both in shift
and around capture. The early bound keeps the hold at FF, which is counted from
that arrival, and the late bound lets the change reach every SE pin and,
through the ``scan_out`` gates, the pins before the tester's strobe.
``scan_in`` keeps the tester budget of 2 ns. The reset pins do not matter while
shifting, because both resets are synchronous and the scan input takes the
flop's data path. In function ``scan_en`` must be tied to 0.

Metal fixes after tape-out
==========================

A fix after tape-out is made in the metal layers alone, on the spare cells that
the base layers carry (specification, sections Spare cells and Metal-only ECO).
The stage reads the build whose masks were made and a patch description made
from that build's netlist, and writes a new layout whose base layers equal the
released ones. Both layouts are timed on the kit that the masks were made
with.

Running it
----------

The stage is run by ``make metal-eco``. Its inputs and outputs are set by
these variables:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Variable
     - Default
     - Contents
   * - ``PATCH``
     - ``build/trial/patch.json``
     - The patch description. It records the SHA-256 of ``START``'s
       ``final.v``, and the stage refuses it on any other start.
   * - ``START``
     - ``build/pnr``
     - The build whose masks were made, ``build/pnr`` (the routed build) or
       ``build/eco`` (the ECO build on the kit update), with ``final.odb``,
       ``final.def``, ``final.v`` and ``final_SS.spef``. It is only read, and
       make never builds it.
   * - ``METAL_ECO_KIT``
     - ``installed``
     - The kit that the masks were made with, ``installed`` or ``updated``.
       Its Liberty times the start and the fix, and its extraction rules
       extract both. ``updated`` reads the kit update in ``build/kit_update``,
       which ``make kit-update`` must have written first.
   * - ``METAL_ECO``
     - ``build/metal_eco``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``,
       ``final_SS.spef`` (with TT and FF), ``views/``, ``reports/`` and
       ``logs/``.

``START`` and ``METAL_ECO_KIT`` go together, and the stage does not check that
they agree. A fix on the routed build takes the defaults. A fix on the ECO
build is run, for the trial, as ``make trial-patch metal-eco START=build/eco
METAL_ECO_KIT=updated``. The trial's patch is written from ``START``'s
``final.v``, but it is not made again when only ``START`` changes, so a patch
that the stage refuses as bound to another netlist must be deleted first. The
stage itself runs again when a file of the start changes, when the chosen
kit's extraction rules or the kit update's Liberty change, or when the kit is
changed.

``make metal-eco-selftest`` then shows that each check fails on a bad input:
the wiring and base-cell comparisons on a copy of the result with one held
wire moved by a track and one fill cell moved by a site, the wiring comparison
on the result with its layers cut to M1 to M3, the patch check on a patch
bound to another netlist, the floorplan check on the result with an empty
list of non-scan registers, and the summary with one released endpoint's setup
slack at SS set to -1 ps.

What to check
-------------

``reports/metal_eco.rpt`` sums up the run and ends in PASS or FAIL. It names
the start and the kit, and takes its figures from these reports:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Report
     - Contents
   * - ``spares.rpt``
     - Each patch cell with its spare, its distance from its target point and
       both places. For a new register it also gives the clock leaf, the
       distance from the leaf's driver to the spare and the leaf's sinks
       before and after.
   * - ``taps.rpt``
     - Each input given as a tree with its root, the net tapped, the count of
       tree nets at the root's polarity, its readers, and their mean distance
       from the root's driver and from the tap. A tap on the root itself means
       that no other net of the tree is nearer.
   * - ``route.rpt``
     - Nets routed, nets held, unrouted nets and routing violations in the
       scratch session, and wiring faults and routing violations in the final
       layout (``final_drc.rpt``). All counts must be zero.
   * - ``wiring.rpt``
     - Start DEF against final DEF, net by net: the nets whose wiring or pins
       changed, which must all be changed nets, and the statements added and
       removed on each layer. Only M1 to M7 and V1 to V6 may change.
   * - ``cells.rpt``
     - Every component, fill and taps included, with its master, place,
       orientation and status, and the pins, rows and outline. Nothing may
       change.
   * - ``new_registers.txt``
     - One line for each spare flop that the fix uses, with its model register
       and its name in the patch. These are the non-scan registers of the fix.
   * - ``floorplan.rpt``
     - The floorplan and scan check on the fix's layout, with
       ``new_registers.txt`` as its non-scan registers. It must end in
       "floorplan check passed" and name every used spare flop as a non-scan
       register.
   * - ``timing_before_*.txt``, ``timing_after_*.txt``
     - Worst setup and hold slack, TNS and the count of misses by corner and
       mode, for the start extracted again with the kit's rules and for the
       fix. A worst slack may not fall below zero, or below its figure before
       where that was negative, and the count of hold misses may not rise.
       ``timing_after_*.rpt`` holds the worst paths.
   * - ``clock_after_*.txt``
     - The late and early clock arrival of each new register and of its model
       at each corner, and their difference. The summary gives SS and FF.
   * - ``lost_slack.rpt``
     - Every endpoint of the start whose setup slack at SS or hold slack at FF
       fell, by scene, with its slack before and after. None may go below
       zero. The summary counts the losses and gives the ten largest.
   * - ``hold.rpt``
     - The hold repair of the last round.

A new register's clock should arrive within a few ps of its model's. A
difference of tens of ps means that it hangs on a leaf at another level of the
tree, and its paths must then be looked at by hand, because the stage does not
fail on it. The endpoints whose pins the patch moves, and those on paths
through the released pins that it taps, lose most in ``lost_slack.rpt`` by
design. A loss
elsewhere points at a released net that the patch loads, or at a new wire
beside an old one.

In the trial on the release build's layout, installed kit, the fix gave these
figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Spares used
     - 51 (11 BUFx2, 8 INVx1, 19 NAND2xp5, 12 NOR2xp33, 1 SDFHx1)
   * - Nets rerouted
     - 107
   * - Worst setup slack at SS, ``func``, before and after
     - 93.6 to 52.5 ps
   * - Worst hold slack at FF, before and after
     - 11.1 to 11.1 ps
   * - New register's late clock arrival against its model
     - 4.0 ps earlier at SS, 3.2 ps later at FF
   * - Endpoint and scene pairs that lost slack
     - 55,847, of which 1,693 by 1 ps or more, 416 by 10 ps or more and none
       below zero

The same trial on the ECO build's layout, updated kit (``START=build/eco
METAL_ECO_KIT=updated``), went from 87.1 to 39.9 ps of setup slack at SS in
``func`` and kept 11.3 ps of hold slack at FF.

On the release build the largest loss outside the patch was at the D pin of
``u_counters.error_value_q[31]``, 103.7 to 52.5 ps at SS, on a path through
``u_counters.error_q[7]``'s QN, which the patch taps. Most of the small losses
came from the clock. A rerouted net ran on M7 on the track next to the
clk_core trunk for 21.7 um, which raised the trunk's wire capacitance from
15.27 to 16.92 fF and delayed every clk_core flop's clock by 1.0 ps at FF.

The sign-off command then runs on the result with the fix's own
configuration. Its frozen check holds ports, pins, pin order, outline and base
layers against the released DEF, and the wires of the layers that must not
change, which are M8, M9 and the vias V7 and V8. Its figures must show no cell
added, removed, resized or moved, and the same count of rerouted nets as
``wiring.rpt``. In the trial on the release build's layout, installed kit, the
frozen check passed 9 of 9 with 107 nets rerouted. The trial's configuration
starts from the routed build on the installed kit. A fix on the ECO build needs
its start on ``build/eco`` and the kit update's corners, as the ECO build's own
configuration has them.

The spare flops that the fix uses are on no scan chain. The chain listing of
the start still holds, and ``new_registers.txt`` goes with it to test
generation, which must take those registers as non-scan registers.

When a net does not route
-------------------------

The stage stops at the scratch routing and names the unrouted nets, or the
count of violations in ``work/round_N/route_drc.rpt``. The scratch DEF is kept
beside it. Most often a spare in a crowded place cannot be reached without
moving a neighbour. In that case we name another free spare for the cell under
``spare``, in a cluster with more room, and run again. Where a pin has no way
in at all, the neighbouring net that blocks it can be listed under
``reroute``. Its wires are then removed and routed with the changed nets, and
the wiring comparison counts it among them, so that the change to its masks is
seen.

When timing misses
------------------

Hold is repaired by the stage itself. After each round, every endpoint that
the ECO brought under the flow's hold margin (7 ps), on a patch net or a net
whose pins changed, gets a spare HB1xp67 or BUFx2 in front of it, whichever is
nearest. The patch with these delay cells is then run again from the start,
for at most three rounds (``METAL_ECO_ROUNDS``). Endpoints whose miss the ECO
did not cause are listed in ``hold.rpt`` and left as they are.

Setup is not repaired by the stage, but the stage fails when an endpoint of
the start goes below zero. The worst paths in ``timing_after_SS.rpt`` and the
losses in ``lost_slack.rpt`` show whether the spares are too far apart, the
patch has too many levels, or the patch loads a released net too much. A far
spare is moved nearer by naming a closer one under ``spare``. The stage
buffers a new net itself where a free BUFx2 stands near its driver, and names
each long net that found none in ``logs/patch_<round>.log`` as running
unbuffered. Such a net can be split with a spare BUFx2 as one more gate. A
reset or another buffered signal is given as ``tree:``, so that the patch
loads a branch near its readers instead of the root. A patch that has too many
levels is synthesized again, and where a released path is itself too slow for
the fix, the fix needs new base layers.

What is not checked
-------------------

The stage does not prove the patched netlist against the corrected RTL. That
is done on the netlist ``final.v`` with the trial's own configuration. The
patch's own proof takes a tapped input from its root, so only the proof on
``final.v`` sees the net that was tapped. Our timing comes from the router's
own timer. Sign-off times the layout again from its own extraction. The
endpoints are compared one by one for setup at SS and hold at FF only, and an
endpoint that the fix adds, such as a new register's D, has no figure before
and appears only in the worst slacks. The new register's clock arrival is
reported and not judged. The clock leaf net that takes a new register is
routed whole again, so the skew of that leaf's registers moves by a few ps,
which ``lost_slack.rpt`` shows. The kit has no antenna rules, and the stage
does not check antennas.

What the SMs must do
====================

* Register each credit and send from a register. The block loads a response
  credit at edge 2 for a flit that it took at edge 0, and the SM's next flit
  into that entry reaches the block at edge 4, which makes the four-cycle loop.
  A flit may use a credit two edges after the pulse at the earliest, never one
  edge after it. An SM that takes longer gets less than RSP_DEPTH/4 flit per
  cycle from one stream.
* Send only with a credit. A flit sent without one is dropped.
* Send on the normal VC and fall back to the escape VC only when the normal
  one has no credit, never for an atomic result, and never for a request to an
  address that has unanswered earlier requests on the normal VC. The block
  keeps order only per source, destination and VC, so such a request waits for
  a normal credit.
* Return every atomic result with bit 57 set, on the VC of the request, and
  put their own number in the source field of every request.
* Take every delivery at once, since the east ports have no ready, and return
  one east credit for each entry that they free.
* Free every entry within a bounded time of receiving its flit, without
  waiting for any further flit from the block. Only a normal request entry may
  wait for an escape flit. The block's freedom from deadlock and the bound on
  an atomic's wait rest on this (interface description, section Credits).
* Expect escape traffic to win every output. A normal flit, an atomic
  included, waits for as long as another SM keeps sending escape traffic to
  the same target, and goes once that stops (interface description, section
  When requests meet). An ordinary response to an SM also waits while that
  SM's atomic, ready to go, loses its target to escape traffic, and while
  that SM's atomic holds a claim, unless an atomic holds a claim on the
  sender.
* Share ``rst_core_n`` with the block, as described above.
