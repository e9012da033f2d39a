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
