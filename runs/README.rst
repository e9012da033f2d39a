Runs
====

One row for each run that decided something. Slacks are at SS with 5 % OCV and
30 ps of setup uncertainty; hold is at FF. Overflow is the global router's
count on M2 to M7. Area is standard cells (scan flops counted) and does not
include the 2,247 um2 of SRAMs; the routed rows include fill and taps, the
sign-off row is the sign-off's cell area without them. Slacks of the routed
rows are our own timing on extracted parasitics, and the sign-off row is the
sign-off command's. The records beside this page tell each story.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 5 % derate
     - synthesis
     - -46.3
     - -2,125
     - not timed
     - 
     - 
     - 7,486
     - synthesis.rst
   * - synthesis, 15 % derate
     - synthesis
     - +56.1
     - 0
     - not timed
     - 
     - 
     - 7,537
     - synthesis.rst
   * - placement A, no guidance
     - global route
     - +47
     - 0
     - not timed
     - 49
     - 
     - 
     - placement.rst
   * - placement C, east registers in bands
     - global route
     - not read
     - not read
     - not timed
     - 276,069
     - 
     - 
     - placement.rst
   * - placement D, multiplexers in whole bands
     - global route
     - -0.4
     - 
     - not timed
     - 340
     - 
     - 
     - placement.rst
   * - placement G, multiplexer boxes
     - global route
     - +70
     - 0
     - -11 (ideal clocks)
     - 0
     - 
     - 8,548
     - placement.rst
   * - placement, new RTL (registered hold, LFSR turn)
     - global route
     - +88.6
     - 0
     - not timed
     - 0
     - 
     - 
     - own_checks.rst
   * - route R1, first route script
     - fill
     - not read
     - not read
     - not read
     - 2 (derated)
     - not run
     - 12,666
     - route.rst
   * - route R2, fill in every threshold
     - extraction
     - not read
     - not read
     - not read
     - 0
     - 2,044
     - 12,752
     - route.rst
   * - route R3, M5 blockage at SRAM pins
     - routed
     - +7.8
     - 0
     - +9.5
     - 0
     - 0
     - 12,752
     - route.rst
   * - route R4, a buffer at every data port
     - routed
     - +13.5
     - 0
     - +8.7
     - 0
     - 0
     - 12,851
     - route.rst
   * - first complete sign-off, on R4
     - sign-off
     - +21.2
     - 0
     - +2.8
     - 0
     - 0
     - 10,465
     - signoff_full.rst
   * - route R5, new RTL, dead ties removed
     - routed
     - +57.3
     - 0
     - +8.9
     - 0
     - 0
     - 12,897
     - route.rst
   * - route R6, scan_out buffers, clk_cfg balanced
     - routed
     - +63.7
     - 0
     - +7.3
     - 0
     - 0
     - 12,869
     - route.rst
   * - R6 with the kit update's wire capacitance
     - timing
     - +52.7
     - 0
     - +7.2
     - 
     - 
     - 
     - own_checks.rst
   * - release build, sign-off with --record
     - sign-off
     - +74.2
     - 0
     - +4.6
     - 0
     - 0
     - 10,484
     - signoff_release.rst
   * - route R7, response credit at the grant edge
     - routed
     - +55.4
     - 0
     - +2.9
     - 0
     - 0
     - 12,910
     - route.rst, second_review.rst
   * - R7, sign-off slack check only
     - sign-off (slack, electrical)
     - +71.3
     - 0
     - +7.0
     - 
     - 
     - 
     - second_review.rst
   * - R7 with the kit update's wire capacitance
     - timing
     - +48.1
     - 0
     - +2.6
     - 
     - 
     - 
     - second_review.rst
   * - release build of df835b1, sign-off with --record
     - sign-off
     - +71.3
     - 0
     - +7.0
     - 0
     - 0
     - 10,525
     - signoff_release.rst
   * - route R8, atomic claim as first drawn
     - routed
     - +17.0
     - 0
     - +5.0
     - 0
     - 0
     - 13,086
     - atomic_claim.rst
   * - route R9, claim with alternating asks
     - routed
     - +47.5
     - 0
     - +9.0
     - 0
     - 0
     - 13,078
     - atomic_claim.rst
   * - route R10, claim with the review's fixes
     - routed
     - +41.2
     - 0
     - +9.1
     - 0
     - 0
     - 13,122
     - atomic_claim.rst
   * - R7 with the kit update, one corner a session
     - timing
     - +48.1
     - 0
     - +7.2
     - 
     - 
     - 
     - clock_kit_update.rst
   * - release 1.0, routed build of e2878c0, sign-off with --record
     - sign-off
     - +58.5
     - 0
     - +8.7
     - 0
     - 0
     - 10,737
     - signoff_release.rst
   * - release 1.0, ECO build on the updated kit, sign-off with --record
     - sign-off (OPEN)
     - +47.9
     - 0
     - +8.9
     - 0
     - 0
     - 10,737
     - signoff_release.rst, eco.rst
   * - release 1.0, both builds of ab3de46, sign-off with --release
     - sign-off (PASS; ECO build FAIL on its two tool rows)
     - +58.5 / +47.9
     - 0
     - +8.7 / +8.9
     - 0
     - 0
     - 10,737
     - signoff_release.rst
   * - R8, release 1.1: the kit update's AOI and OAI cells offered, repair to 0
     - routed
     - +10.9
     - 0
     - +6.5
     - 0
     - 0
     - not read
     - route.rst, synthesis.rst
   * - R9, repair keeps 20 ps of setup in hand
     - routed
     - +27.4
     - 0
     - +9.7
     - 0
     - 0
     - 13,110
     - route.rst
   * - release 1.1, routed build of 46791d3, sign-off with --record
     - sign-off
     - +35.7
     - 0
     - +9.4
     - 0
     - 0
     - 10,725
     - signoff_release.rst
   * - release 1.1, ECO build on the updated kit, sign-off with --record
     - sign-off (OPEN)
     - +31.1
     - 0
     - +9.6
     - 0
     - 0
     - 10,725
     - signoff_release.rst, eco.rst
   * - ECO trial: 24 AOI221x1 planted on R9 and replaced (make eco-trial)
     - ECO and frozen check
     - +22.1
     - 0
     - +9.8
     - 
     - 
     - 
     - eco.rst
   * - release 1.1, both builds of 0aacbed, sign-off with --release
     - sign-off (PASS; ECO build FAIL on its two tool rows)
     - +35.7 / +31.1
     - 0
     - +9.4 / +9.6
     - 0
     - 0
     - 10,725
     - signoff_release.rst
   * - placement with the fixed pin order (1.1 RTL)
     - global route
     - +37.6
     - 0
     - not timed
     - 1
     - 
     - 
     - pin_order.rst
   * - R10, release 1.2: escape at fixed priority, fixed pin order
     - routed
     - +49.6
     - 0
     - +9.9
     - 0
     - 0
     - 13,254
     - route.rst
   * - release 1.2, routed build of 4eb97bb, sign-off with --record
     - sign-off
     - +63.3
     - 0
     - +8.8
     - 0
     - 0
     - 10,869
     - signoff_release.rst
   * - release 1.2, ECO build on the updated kit, sign-off with --record
     - sign-off (OPEN)
     - +55.1
     - 0
     - +9.3
     - 0
     - 0
     - 10,869
     - signoff_release.rst, eco.rst
   * - ECO trial: 24 AOI221x1 planted on R10 and replaced (make eco-trial)
     - ECO and frozen check
     - +30.0
     - 0
     - +9.8
     - 
     - 
     - 
     - eco.rst
   * - hold classes of release 1.2's routed build (make hold-classes)
     - classification
     -
     -
     -
     -
     -
     -
     - hold_classes.rst
   * - P2, port registers in boxes beside their pins
     - routed
     - +95.8
     - 0
     - +11.1
     - 0
     - 0
     -
     - port_registers.rst
   * - R11 = S2, release 1.3's first build: chains along the tree, SLVT trunk, SRAM clocks aimed, delay cells (6dbd607)
     - routed
     - +42.4
     - 0
     - +8.6
     - 0
     - 0
     - 12,607
     - scan_order.rst, clock_tree.rst
   * - R12, regions apart and on the site grid (a534dce)
     - routed
     - +46.9
     - 0
     - +12.0
     - 0
     - 0
     - 12,561
     - port_registers.rst
   * - R13, release 1.3: SRAM feeds low in the right branch (d0d2ad0)
     - routed
     - +52.4
     - 0
     - +10.4
     - 0
     - 0
     - 12,648
     - clock_tree.rst, hold_margin.rst
   * - release 1.3, routed build of d0d2ad0, sign-off with --record and --release
     - sign-off (PASS)
     - +61.9
     - 0
     - +10.4
     - 0
     - 0
     - 10,263
     - signoff_release.rst
   * - release 1.3, ECO build on the updated kit
     - sign-off (OPEN; FAIL on the two tool rows with --release)
     - +55.4
     - 0
     - +10.4
     - 0
     - 0
     - 10,263
     - signoff_release.rst, eco.rst
   * - scan_en window of 7.5 ns in the shift constraints (d054e45), working build
     - routed
     - -1,460 in shift (``scan_en`` through a ``scan_out`` gate)
     - 
     - not read
     - 
     - 
     - 
     - review_fixes_14.rst
   * - R14, release 1.4: spare cells, SRAM checks derated, scan_en timed in shift, hold cells ahead of the reset gates (8a19b54)
     - routed
     - +93.6
     - 0
     - +11.1
     - 0
     - 0
     - 12,665
     - spare_cells.rst, review_fixes_14.rst, hold_margin.rst
   * - release 1.4, routed build of 8a19b54, sign-off with --record and --release
     - sign-off (PASS)
     - +101.9
     - 0
     - +11.0
     - 0
     - 0
     - 10,280
     - signoff_release.rst
   * - release 1.4, ECO build on the updated kit
     - sign-off (OPEN; FAIL on the two tool rows with --release)
     - +97.1
     - 0
     - +11.1
     - 0
     - 0
     - 10,280
     - signoff_release.rst, eco.rst
   * - metal-only rehearsal on the release build (trial patch, installed kit)
     - sign-off (PASS)
     - +64.9
     - 0
     - +10.2
     - 
     - 0
     - 10,280
     - metal_eco.rst
   * - R15, release 1.5's RTL on 1.4's flow: claim limit, claim term, AXI valids gated, assertions off in shift (ec59d0f)
     - routed
     - +10.9 (``rst_cfg_n`` to the valids)
     - 0
     - +11.9
     - 0
     - 0
     - 12,664
     - port_rules_15.rst
   * - the same layout, sign-off on the working build with the scan case as a 13th bench run
     - sign-off (FAIL: design, 13 bench runs against 12; record)
     - +55.6
     - 0
     - +10.4
     - 0
     - 0
     - 10,279
     - port_rules_15.rst
   * - release 1.5, routed build of 14287be, sign-off with --record and --release
     - sign-off (PASS)
     - +55.6
     - 0
     - +10.4
     - 0
     - 0
     - 10,279
     - signoff_release.rst
   * - release 1.5, ECO build on the updated kit
     - sign-off (OPEN; FAIL on the two tool rows with --release)
     - +55.1
     - 0
     - +10.8
     - 0
     - 0
     - 10,279
     - signoff_release.rst, eco.rst
   * - metal-only rehearsal on release 1.5's build (trial patch, installed kit)
     - sign-off (PASS)
     - +55.6
     - 0
     - +10.7
     - 
     - 0
     - 10,279
     - metal_eco.rst
   * - R16a, release 1.6's RTL on 1.5's flow: claim term for claimed senders (52198b5)
     - routed
     - +7.2 (``rst_cfg_n`` to ``cfg_rvalid``)
     - 0
     - +10.0
     - not kept
     - 0
     - 12,735
     - claim_term_16.rst
   * - R16, the same from the clock tree, setup repair on global routes without buffering (8c25262)
     - routed
     - +7.6 (``rst_cfg_n`` to ``cfg_rvalid``)
     - 0
     - +6.2
     - 0
     - 0
     - 12,704
     - claim_term_16.rst
   * - release 1.6, routed build of 04aeedb, sign-off with --record and --release
     - sign-off (PASS)
     - +52.8
     - 0
     - +2.1
     - 0
     - 0
     - 10,319
     - signoff_release.rst
   * - release 1.6, ECO build on the updated kit
     - sign-off (PASS with --record; with --release only the record check failed, against 1.5's record)
     - +52.5
     - 0
     - +2.5
     - 0
     - 0
     - 10,319
     - signoff_release.rst, eco.rst
