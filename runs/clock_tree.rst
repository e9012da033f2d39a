Clock tree
==========

The clock trees of dsmc are built on the placed database by ``flow/cts.tcl``
(``make cts``, see ``tools/README.rst`` for the tools behind it). clk_core
enters at the south end of the spine. A root buffer there drives a buffer at
mid-height on the spine, which drives one band buffer per SM band on the spine,
and each band buffer drives a west and an east branch buffer placed at the
centre of the clock pins that it takes over. The 16 branch nets are the taps
below which the tree builder makes the leaves. The flow places and names every
trunk and branch buffer itself and gives the trunk nets double width and
spacing on M5 to M7.

Below the taps there are 331 clock gates on clk_core and 17 on clk_cfg, which
together clock about 13,000 of the 13,900 flops. The eight SRAMs have two clock
pins each. The SRAM clock pins come off the net before the tree is built and
hang on the register tree afterwards, and clk_cfg gets its own tree, padded at
its root to the insertion of clk_core.

Final tree
----------

Figures from ``checks/clock_report.tcl``, over the 2,177 clk_core and 81 clk_cfg
registers on port paths (scan ports aside), with late arrivals, so the 5 % OCV
derate is included. The first two columns are estimates after the tree, the
last two come from the extracted routed layout.

=========================================  ==========  ==========  ==========  ==========
At the port registers                      SS, tree    FF, tree    SS, routed  FF, routed
=========================================  ==========  ==========  ==========  ==========
clk_core mean arrival                      337.8 ps    212.0 ps    318.6 ps    196.9 ps
clk_core skew (max - min)                  40.3 ps     39.8 ps     34.6 ps     33.7 ps
furthest register from the mean            21.5 ps     22.5 ps     17.6 ps     17.7 ps
=========================================  ==========  ==========  ==========  ==========

=========================================  ==========  ==========  ==========  ==========
Mean insertion over all registers          SS, tree    FF, tree    SS, routed  FF, routed
=========================================  ==========  ==========  ==========  ==========
clk_core                                   338.3 ps    212.6 ps    318.3 ps    196.8 ps
clk_cfg                                    338.3 ps    191.3 ps    319.2 ps    179.8 ps
=========================================  ==========  ==========  ==========  ==========

Every port register of clk_core must lie within 30 ps of their mean at every
corner, and clk_cfg's mean insertion within 30 ps of clk_core's, so all four
pass. clk_cfg is padded at its root with eight BUFx4f. The pads speed up less
from SS to FF than clk_core's deep tree does, so clk_cfg is padded until it is
half a pad late at SS, and the repair after the tree moves clk_core's insertion
by up to 30 ps, so the padding is checked again after it. Padding only to
within half a buffer before the repair, as at first, left clk_cfg 31 ps early
at FF once repaired.

How we got there
----------------

**One call to the tree builder.** The first try listed the 16 tap nets, all
gated nets and clk_cfg in one call. Each listed net was built and balanced on
its own, so the taps ended anywhere between 45 and 97 ps below their branch
buffers, and the builder reported the registers of clk_core as 218.4 ps
apart by the timer.

**Gated trees first.** Built in a second call after the gated trees, each tap
net saw the insertion behind its clock gates and balanced against it. Inside a
tap the spread fell to 2 to 12 ps, but the taps still differed by up to 70 ps,
since the big west slices (up to 2,040 sinks below one tap) need two more
levels than the east strip. With a trunk of quarter-height buffers as well,
the port registers spread over 68.9 ps at SS, and the clock report failed on
that layout::

    FAIL at 30.0 ps
      clk_core: a port register lies 35.1 ps from the mean

The same run hung each SRAM on the leaf net of its nearest register. The two
SRAM clock pins load 50 fF, about a hundred flop clock pins, so the SRAMs were
clocked 50 to 90 ps after their registers.

**Padded branches, own SRAM buffers.** The flow now measures the mean arrival
below each branch and puts a chain of pad buffers (BUFx4f, about 20 ps each) in
front of every early branch buffer, one for each pad delay that it lacks, then
trims in up to three further rounds. Adding one buffer a round instead, as we
did at first, overshot each time by the extra slew and crept the insertion up
to 370 ps. Each SRAM gets a BUFx8 of its own, fed from the net up the leaf
chain of its nearest register where the clock arrives about 60 ps before it
reaches that register. The quarter-height trunk buffers went, since the padding
evens out the trunk's own spread anyway, and that took 15 ps off the
insertion.

=======================  =============  ============  ============  ============
Run                      trunk          branches      SS skew       SS insertion
=======================  =============  ============  ============  ============
one call                 quarters       unpadded      218 ps (all)  not read
gated first              quarters       unpadded      68.9 ps       333 ps
padded one at a time     middle only    padded        about 27 ps   370 ps
final                    middle only    padded        40.3 ps       338 ps
=======================  =============  ============  ============  ============

The first three rows' skew counts every register of clk_core, the last one only
the port registers. The final tree took 14 pad buffers in its first round and
8 more in the next three, after which every branch was within 16 ps of the latest.

Insertion stays above the 300 ps we aimed for, by about 20 to 40 ps at SS. The trunk
takes about 145 ps to the band buffers and the biggest branch about 170 ps
more, and every other branch is padded up to that. Making the west slices'
trees shallower (a wider -sink_clustering_size, or BUFx16f leaves) is the way
to bring it down, which we have not tried.

Hold
----

After the tree, hold repair at SS and FF together (margin 10 ps) found 3,862
endpoints and added 7,336 hold buffers, about 6 % of the cell area. Most of them are
scan paths (the worst was -74 ps at ``u_config.write_word_q[7]/SI``, the
shortest QN to SI hops) and the 1,200 SRAM inputs, whose typical model asks for
50 ps of hold.

Not checked
-----------

The trunk and branch nets carry a double width and spacing rule, but the
router is free to choose their layers, so the trunk is not held to M7 and the
branches are not held to M6 as the specification plans.

Release 1.3
-----------

The tree above stood at 318.6 ps at the port registers at SS, routed, and the
tree record's estimate put it at 331 ps. We took release 1.2's placed
database (commit 4eb97bb) and ran a copy of ``flow/cts.tcl`` up to the repair
with one change at a time, reading the mean arrival over all 14,068 clk_core
registers at SS on placement parasitics and the clock buffers that the tree
took. The base row is release 1.2's tree rebuilt.

=====================================================  ==============  ===============
Change to release 1.2's tree                           SS insertion    Clock buffers
=====================================================  ==============  ===============
none                                                   319.1 ps        2,352
one cluster of up to 64 per clock gate, 60 um wide     315.8 ps        2,168
the same at the branch trees too                       325.2 ps        2,105
the same with BUFx8, BUFx12f and BUFx16f leaves        323.5 ps        1,891
BUFx24 trunk                                           329.9 ps        2,353
west slices split at x = 40 um into two branches       315.0 ps        2,639
every clock buffer SLVT                                276.5 ps        2,294
trunk and branch buffers SLVT                          301.4 ps        2,332
trunk and branch SLVT, one cluster per clock gate      306.3 ps        2,164
=====================================================  ==============  ===============

Per branch, the trunk took 137 ps to the earliest branch input and the
biggest west slices about 166 ps below their branch buffer, with three tree
levels above the clock gates and two below. Neither wider clusters nor
stronger leaves took a level out of the west slices, since the builder keeps
its levels, and a second west branch per band only moved the padding around.
What shortened the tree was faster cells on the path that every register
shares. With every clock buffer in SLVT the tree lost 43 ps, but SLVT leaks 6.4
times as much as LVT at SS (0.43 against 0.067 uW for a BUFx12f), which would
take release 1.2's 0.70 mW of clock-buffer leakage to about 4.5 mW and undo
the release's power target. The 26 trunk and branch buffers alone in SLVT took
18 ps for about 10 uW more leakage. We kept one cluster per clock gate as well, which cost 5 ps
of that and saved 168 clock buffers (about 0.7 mW of clock power at release
1.2's 4.4 uW per buffer).

The routed builds of release 1.3 give, at the port registers:

=========================================  ==========  ==========  ==========  ==========
Routed build                               SS          FF          SS skew     FF skew
=========================================  ==========  ==========  ==========  ==========
first build (6dbd607)                      306.7 ps    194.9 ps    23.8 ps     26.2 ps
regions apart (a534dce)                    314.2 ps    200.2 ps    24.8 ps     20.0 ps
release (d0d2ad0), SRAM feeds low          309.1 ps    199.4 ps    26.5 ps     23.2 ps
release, clk_cfg mean insertion            306.3 ps    180.3 ps
=========================================  ==========  ==========  ==========  ==========

The first column is clk_core's insertion as the clock report gives it, from
late arrivals with the 5 % derate. The sign-off record run of the release
reads the mean arrival of clk_core at SS as 284.7 ps (``clock_latency_ns``),
against 303.4 ps for release 1.2, and the clock power as 10.00 mW against
11.11 mW. The
trunk of a534dce reached the branch buffers about 18 ps sooner than release
1.2's routed trunk (``clk_core_west_3`` at 130.5 against 149.2 ps at SS), but its
latest branch came later. There the padding took four rounds, 33 pads, and
lifted the latest branch from 301.3 to 313.1 ps on the way. The SRAM buffers
hung at the top of branch trees that clocked few of their input registers and
slowed those branches (next section). With the feeds moved low into the right
branch, the same placement needed one round and 23 pads, and the mean insertion
at the tree fell from 305.5 to 295.6 ps.

Below the clock gates the median gate clocks 32 registers and the largest 65,
and 167 of the 349 gates have at most one buffer below them in the release
build (DR-52). The release's branches took 23 pads, against 30 in release
1.2's routed build, clk_cfg takes eight BUFx4f at its root against nine, and
the trees hold 2,114 clock buffers in all against 2,360.

SRAM clocks
-----------

Release 1.2 hung each SRAM's buffer on the leaf chain of its nearest ungated
register, aimed 60 ps before that register's arrival, and left the buffer's
own 30 ps out of the aim. On the rebuilt tree, SRAM 5's nearest ungated register
sat in band 6, and its clock reached the SRAM 42 ps after it reached the write
data registers at FF, so ``wdata_in[63]`` missed hold by 36.4 ps before repair.
Release 1.2 paid 1,719 hold buffers on the SRAM inputs for that. The first build of
1.3 took the mean arrival at the registers that drive the SRAM's inputs, walked
up the clock path of the first of them past any clock gate, and kept the
candidate whose measured arrival with the buffer in place was nearest to 60 ps
before that mean. Every SRAM ended on the top net of a branch tree, and for six
SRAMs that branch clocked few of the launch registers (DR-45 in the design
review), so the routed SRAM clocks came 36.5 to 56.8 ps before the mean at SS.
The release takes the branch that clocks most of the launch registers and,
among its nets above the clock gates, the one nearest to the SRAM whose arrival
plus the buffer's measured delay lies within 5 ps of the aim, or else the
nearest in arrival. None of the branches offers a net early enough, so every
SRAM sits 7 to 18 ps after its aim at the tree, and the routed release build
clocks the SRAMs 22.9 to 49.7 ps before the mean at SS (17.3 to 32.4 ps at FF). On release 1.2's placement the worst
SRAM input then met hold at FF by 19.4 ps before any repair, and the worst SRAM
input setup at SS fell from 166.7 to 117.6 ps. In the first routed build 14
delay cells served the 640 driven SRAM input bits (the 512 write mask bits are
tied), and in the release build 32 do. There the worst SRAM input keeps 82.2 ps
of setup at SS and 17.7 ps of hold at FF.

Not checked
-----------

The per-branch breakdown is from placement parasitics on release 1.2's
placement, not from the routed build. Useful skew on the west input registers,
which would take most of the remaining hold repair, was not tried.
