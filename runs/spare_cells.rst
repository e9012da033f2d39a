Spare cells
===========

Release 1.4 puts 40 clusters of spare cells into the base layers
(specification, section Spare cells), so that a fix after tape-out can be made
in the metal alone. This record covers how the grid was chosen, what the
clusters cost, and the checks that hold them.

Grid
----

The first grid had 5 columns and 8 rows. Its farthest point of the
standard-cell area was the core's south-west corner at 20.7 um from a spare,
because the cluster of that corner must stand east of the west SRAM column's
halo and the port-register regions fill the strip west of the SRAMs. A fifth
column does not bring that corner closer, rows do, so the grid became 4 by 10
(pitch 30.5 um across and 18.4 um up). Its farthest point is the same corner
at 19.5 um, against the limit of 20 um. A grid of 4 by 11 would give 19.1 um.

The floorplan check samples the standard-cell area (core rows less the SRAMs
and their halos) every 0.5 um, 78,292 points, and measures to the centre of
the nearest spare cell.

Cost
----

Two working builds of the same inputs, one without spares, were made to see
what the clusters cost. Both carry the release's constraint changes, so
neither is release 1.3. Figures are the route stage's own timing, and the
release build's cells and area are the sign-off record run's.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS clk_core (ps)
     - Hold FF clk_core (ps)
     - Delay cells named ``hold*``
     - Placed cells
     - Cell area (um2)
   * - Release 1.3
     - +52.4
     - +10.4
     - 1,903
     - 65,023
     - 10,263
   * - Same inputs, no spares
     - +36.0
     - +10.8
     - 2,142
     - 64,984
     - 10,197
   * - Same inputs, spares
     - +93.9
     - +11.0
     - 2,161
     - 65,756
     - 10,278
   * - Release build (``8a19b54``)
     - +93.6
     - +11.1
     - 2,199
     - 65,794
     - 10,280

The 680 spares take 1.03 % of the placed cells and 0.65 % of the cell area
(66.5 um2), against limits of 2 % and 3 %. In the sign-off record run's power
table they draw 0.67 uW at SS, all of it leakage, since every input is tied. The two builds without spares differ
by about 30 ps of setup at placement and 16 ps at route, which is more than the
spares' own effect, so one run each cannot separate it. The extra delay cells
come with the SRAM check derate (specification, section Timing budgets), not
with the spares.

Checks
------

The floorplan check has five rules for the spares: every cluster complete,
every spare input on its cluster's tie net, no spare output connected, the
reach, and the share. ``make floorplan-check-selftest`` fails, as it must, on a
copy of the placed layout without cluster 1 4 (the reach rule and the cluster
rule both fail) and on one with ``spare_2_5_nand2_0/A`` cut from its tie net.
A connected spare output and 1,400 more spares (3.43 % of the cells) were each
seen to fail the check by hand. The scan stitch and the restitch skip every
``spare_*`` flop, and the scan shift simulation passes on the build with
spares.

Two things broke on the way. The constraint check of every stage stopped on
the 80 spare flop clock pins, which the timer lists as unclocked, so the check
now drops exactly those lines and still fails on any other. And the restitch
after the tree stopped with ``net scan_out_true_12 is still in use``: setup
repair at placement had given the output inverter of chain 12 two functional
loads, and the restitch deletes that inverter. It now keeps such an inverter,
renamed. This came up with the new placement, not with the spares themselves.
