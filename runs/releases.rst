Earlier releases
================

What each release before 1.6 changed, the steps that released it and their
results, as the project's status page gave them when the release landed.
Later releases replaced their builds, so the figures here are those of their
own builds, and the references to open items, targets and sections are to
that page as it stood then.

Release 1.5
-----------

Release 1.5 is commit ``14287be``. The later commits change the models, the
specification's model figures, documents and records. The build and its
sign-off ran on one clean clone of it with an empty home folder and its own
copy of the locked limits, and the rehearsal and the hold counts on a working
build whose routed DEF equals that clone's byte for byte. What changed
against 1.4, with the runs behind it:

- The claim's ask limited to at most C - 2 reservations of the asking queue,
  the hold's claim term with its exemption for claimed senders, the AXI valids
  gated by ``rst_cfg_n`` and the assertions off in scan shift, in the RTL
  (``ec59d0f``) and in the trial's copy of the configuration block.
- A directed testbench case for each (runs atomic, reset_cfg and reset_core)
  that fails on release 1.4's RTL and passes on 1.5's; the scan case joined
  run reset_core, since the sign-off command allows 12 bench runs.
- The reference model, the message model and the pipeline model with the two
  claim rules, and a message-model build in which a claim term that holds
  every sender deadlocks (specification, section Model-checking results).
- The specification, the interface description and the integration notes
  with the mended rules, the bound's conditions for claims ahead and nine
  statements that were missing or false.
- One comment in the functional constraints on the new path from
  ``rst_cfg_n`` to the valids, which the existing budgets time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``:
       rebuild, ECO, views, both sign-offs side by side, own checks of both
       builds
     - passed in 5,500 s; dsmc SIGNOFF PASS (28 passed; record not
       applicable in a run that writes it), dsmc_eco SIGNOFF OPEN (27 passed;
       open: frozen, goals); own checks passed on both builds, among them
       ``make floorplan-check-routed`` (spare reach 19.5 um) and ``make
       rtl-random`` 36 of 36
   * - ``signoff run signoff/dsmc.toml --release`` and ``signoff run
       signoff/dsmc_eco.toml --release``, each with its own output folder,
       after the record runs ended
     - dsmc SIGNOFF PASS in 3,365 s: 29 passed, lock passed and record 17 of
       17 equal; not applicable: frozen, antenna, rebuilt, levels, faults.
       dsmc_eco SIGNOFF FAIL in 3,650 s: 28 passed, record 17 of 17 equal;
       failed: frozen, goals, exactly the two ``tool:`` rows of
       ``signoff/pending``. A first dsmc run, started beside the ECO's and
       the rehearsal's sign-offs, was killed by the kernel for lack of memory
       after 347 s and was run again when the rehearsal's was in its last
       step
   * - Rehearsal on a working build equal to the clone's: ``make
       trial-bench``, ``make trial-patch-equiv``, ``make metal-eco``, then
       ``signoff run signoff/dsmc_trial.toml --record``
     - the trial case fails on the released RTL (8 errors) and passes on the
       trial's; the patch proved equivalent; the stage passed in 238 s with 49
       spares, 102 nets rerouted and 0 base cells changed; dsmc_trial SIGNOFF
       PASS in 4,678 s: 29 passed, frozen 9 of 9
   * - ``make hold-classes``, ``make hold-margins``, ``make pin-table`` and
       ``make port-budget-check`` on the same working build, with the clone's
       sign-off SPEF, power table and scan listing
     - 2,325 hold cells (2,199 in release 1.4) in 179.3 um2 drawing 0.32 mW;
       largest hold loss at the ends near the margin 1.08 ps from the tree to
       the global routes and 1.77 ps from there to the sign-off extraction;
       pin order of 1.2 unchanged; at placement every port group meets its
       budget, the closest ``rst_core_n`` at +92.8 ps
   * - ``make model`` on the models of ``cce2308``
     - every build passed and every counterexample variant showed its
       counterexample, in 37 minutes on four threads (specification, section
       Model-checking results)
   * - CI (``.ci/run``) on a clean clone of ``3f5aa59`` with an empty home
       folder, the locked limits beside it and ``THREADS=4``; the later
       commits change documents and records only
     - 6 of 6 passed in 681 s

The run records are ``runs/port_rules_15.rst``, and the sections Release 1.5
of ``runs/signoff_release.rst``, ``runs/metal_eco.rst``, ``runs/eco.rst``,
``runs/hold_classes.rst`` and ``runs/hold_margin.rst``.
Synthesis is release 1.4's flow on the mended RTL (54,075 cells against
53,709).

Release 1.4
-----------

Release 1.5 replaced its RTL, testbench, routed and ECO builds, sign-off
record and rehearsal; 1.4's figures stay in the run records. Release 1.4 is
commit ``8a19b54``. The later commits change the metal-only
ECO stage and its trial, the floorplan check's rule for used spare flops, the
hold-class count, documents and records; the release build's flow,
constraints and RTL are the release commit's. Every step ran on one clean clone
of it with an empty home folder and its own copy of the locked limits. What
changed against 1.3, with the runs behind it:

- Spare cells: 40 clusters of 17 cells on a 4 x 10 grid after global
  placement, tied, dont_touch and off every chain and repair, with the
  floorplan check's rules for clusters, ties, outputs, reach and share
  (``runs/spare_cells.rst``; specification, section Spare cells).
- The SRAM's setup and hold checks derated by 1.10 in both modes, ``scan_en``
  timed in the shift mode with a window of 5.5 ns, the delay cells of the
  reset-gated inputs moved to the pin side of the gate, the global-route
  database kept, and the chain listing and spare list in the views
  (``runs/review_fixes_14.rst``).
- The hold margins measured again on the release build from databases
  (``make hold-margins``, ``runs/hold_margin.rst``).
- The metal-only ECO stage and its trial (``trial/``, ``make metal-eco``;
  specification, section Metal-only ECO; integration notes, section Metal
  fixes after tape-out; ``runs/metal_eco.rst``).
- The review of the change, DR-53 to DR-60 in the design review, with the
  stage changes of DR-55 to DR-58 made after the release build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: rebuild, ECO,
       views, both sign-offs side by side, own checks of both builds
     - passed; dsmc SIGNOFF PASS (28 passed; record not applicable in a run
       that writes it), dsmc_eco SIGNOFF OPEN (27 passed; open: frozen,
       goals); own checks passed on both builds, among them ``make
       floorplan-check-routed`` (spare reach 19.5 um) and ``make rtl-random``
       36 of 36. A first record run on the same clone had no locked limits
       beside it, so its lock check read N/A; it was run again with them
       (3,452 s, the build unchanged)
   * - ``signoff run signoff/dsmc.toml --release`` and ``signoff run
       signoff/dsmc_eco.toml --release``, side by side after the record runs
       ended, each with its own output folder
     - dsmc SIGNOFF PASS in 2,430 s: 29 passed, lock passed and record 17 of
       17 equal; not applicable: frozen, antenna, rebuilt, levels, faults.
       dsmc_eco SIGNOFF FAIL: 28 passed, record 17 of 17 equal; failed:
       frozen, goals, exactly the two ``tool:`` rows of ``signoff/pending``
   * - Rehearsal on the same clone's build, at commit ``f985f07`` of the
       stage: ``make trial-bench``, ``make trial-patch-equiv``, ``make
       metal-eco``, ``make metal-eco-selftest``, then ``signoff run
       signoff/dsmc_trial.toml --record``
     - the trial case fails on the released RTL (8 errors) and passes on the
       trial's; the patch proved equivalent; the stage passed in 201 s with 51
       spares, 107 nets rerouted and 0 base cells changed, its reports equal
       to those of the working build; every self-test failed its bad input,
       as it must; the routed DEF unchanged (sha256 ``9fcbe883...``).
       dsmc_trial SIGNOFF PASS in 1,770 s: 29 passed, frozen 9 of 9; not
       applicable: antenna, rebuilt, levels, faults, record
   * - ``make hold-classes``, ``make hold-margins`` and ``make pin-table`` on
       a working build of ``8a19b54`` whose routed DEF equals the release
       build's byte for byte, with the clone's sign-off SPEF and power table
     - 2,199 hold cells (1,903 in release 1.3) in 172.9 um2 drawing 0.30 mW:
       input ports 1,898, register to register 128, SRAM inputs 74, clk_cfg
       65, scan 30, ``scan_en`` 4. Largest hold loss at the ends near the
       margin 0.9 ps from the tree to the global routes and 1.4 ps from there
       to the sign-off extraction. The pin order of 1.2, unchanged
   * - The same two steps on a clean clone of ``2419b3b``, with the later
       stage, check and record commits, an empty home folder and the locked
       limits beside it
     - ``make signoff`` passed in 2,591 s with the same routed DEF (sha256
       ``9fcbe883...``) and the same recorded figures; with ``--release``
       dsmc SIGNOFF PASS (29 passed, record 17 of 17 equal) and dsmc_eco
       SIGNOFF FAIL on frozen and goals alone, after 2,086 s
   * - CI (``.ci/run``) on a clean clone of ``f985f07`` with an empty home
       folder and the locked limits beside it; the later commits change
       documents and records only
     - 6 of 6 passed in 391 s

The run records are ``runs/signoff_release.rst`` (section Release 1.4),
``runs/spare_cells.rst``, ``runs/review_fixes_14.rst``,
``runs/hold_margin.rst`` (section Release 1.4), ``runs/metal_eco.rst`` and
``runs/hold_classes.rst``. Synthesis is release 1.3's flow with the derated
SRAM checks in its constraints (53,709 cells against 53,656).

Release 1.3
-----------

Release 1.4 replaced its routed and ECO builds, constraints, sign-off record
and hold cells; 1.3's figures stay in the run records. Release 1.3 is commit
``d0d2ad0``; the later commits change documents,
records, comments, the reason strings of the sign-off configurations and the
pending list, and add the placement check of the port budgets to ``make
checks``. The sign-off steps ran on one clean clone of it with an empty home
folder and its own copy of the locked limits, which hold the testbench fixed.
What changed against 1.2, with the runs behind it:

- Hold repair classified on 1.2's build before any change
  (``runs/hold_classes.rst``, ``make hold-classes``).
- Scan chains stitched again along the clock tree (``runs/scan_order.rst``):
  crossings between branches from 1,792 to 16 and between leaves from 9,066 to
  1,264 on the release build, 16 chains, the 15 clk_core chains within one
  register of each other.
- The clock tree (``runs/clock_tree.rst``): SLVT trunk and branch buffers, one
  cluster per clock gate, SRAM buffers aimed at their input registers and fed
  low in the branch that clocks most of them. Sign-off's mean clock arrival at
  SS fell from 303.4 to 284.7 ps, the pad buffers from 39 to 31 and the clock
  buffers from 2,360 to 2,114.
- Hold repair with the kit's delay cells and derived margins
  (``runs/hold_margin.rst``).
- Port registers in boxes beside their pins, checked at placement by distance
  and by the port budgets (``runs/port_registers.rst``), and regions kept
  apart after the first record run failed the sign-off's placement check on
  eight cells where two boxes overlapped.
- The review of the changes, DR-43 to DR-52 in the design review.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: rebuild, ECO,
       views, both sign-offs side by side, own checks of both builds
     - passed in 4,617 s; dsmc SIGNOFF PASS (28 passed; record not
       applicable in a run that writes it), dsmc_eco SIGNOFF OPEN (27 passed;
       open: frozen, goals); own checks passed on both builds, among them
       ``make floorplan-check-routed`` and ``make rtl-random`` 36 of 36
   * - ``signoff run signoff/dsmc.toml --release`` and ``signoff run
       signoff/dsmc_eco.toml --release``, side by side after the record runs
       ended, each with its own output folder
     - dsmc SIGNOFF PASS in 3,575 s: 29 passed, record 17 of 17 equal;
       not applicable: frozen, antenna, rebuilt, levels, faults. dsmc_eco
       SIGNOFF FAIL: 28 passed, record 17 of 17 equal; failed: frozen,
       goals, exactly the two ``tool:`` rows of ``signoff/pending``
   * - ``make eco-trial`` on the working build of the release commit
     - 24 planted AOI221x1 replaced in place by AO221x1 and INVx1, 0 moved, 48
       changed of 65,031; the frozen check passed 7 of 7
   * - ``make hold-classes`` on the release build
     - 1,903 hold cells (8,991 in release 1.2) in 154 um2 (741) drawing
       0.25 mW (1.55): input ports 1,693, clk_cfg 81, register to register
       64, scan 33, SRAM inputs 32
   * - CI (``.ci/run``) on a clean clone of ``79bb034`` with an empty home
       folder, with the port budget check in ``make checks``; the later
       commits change documents and records only
     - 6 of 6 passed in 652 s

The run records are ``runs/signoff_release.rst`` (section Release 1.3),
``runs/hold_classes.rst``, ``runs/scan_order.rst``, ``runs/clock_tree.rst``,
``runs/hold_margin.rst``, ``runs/port_registers.rst`` and ``runs/eco.rst``
(section Release 1.3). Synthesis is release 1.2's, unchanged.

Release 1.2
-----------

Release 1.2 is commit ``4eb97bb``; the later commits up to ``df6e2ca`` change
documents and records only. Release 1.3 replaced its routed and ECO builds,
clock tree, scan order and sign-off record; 1.2's figures stay in the run
records. Tags are not kept here. Every step ran on one clean clone of it
with an empty home folder and its own copy of the locked limits. What changed
against 1.1, with the runs behind it:

- The allocator (DR-29 to DR-31, DR-34, DR-35 and DR-37 in the design review):
  RTL at ``98de3a8``, the models at ``5afac81`` (one complete ``make model``,
  32 minutes on four threads), the bench at ``a7bf55c`` and ``cd2111e``.
- The design review of the change (DR-37 to DR-42) and the closing rows of
  DR-29 to DR-31, DR-34 and DR-35.
- The fixed pin order (``runs/pin_order.rst``), which moves every pin once
  more from 1.1.
- ``make rtl-random`` among the own checks.
- An ECO fix for SLVT AOI and OAI cells, found on the trial copy
  (``runs/eco.rst``, section Release 1.2).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: rebuild, ECO,
       views, both sign-offs side by side, own checks of both builds
     - passed in 5,376 s; dsmc SIGNOFF PASS (28 passed; record not
       applicable in a run that writes it), dsmc_eco SIGNOFF OPEN (27 passed;
       open: frozen, goals); own checks passed on both builds, ``make
       rtl-random`` 36 of 36
   * - ``signoff run signoff/dsmc.toml --release`` (on the same build, started
       while the record runs were still going, with its own output folder)
     - not finished at landing, with 23 checks passed and none failed
   * - the same run repeated alone on that clone's build after the landing
     - SIGNOFF PASS in 4,902 s: 29 passed, record 17 of 17 equal; not
       applicable: frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/dsmc_eco.toml --release``
     - SIGNOFF FAIL in 4,849 s: 28 passed, record 17 of 17 equal; failed:
       frozen, goals, exactly the two ``tool:`` rows of ``signoff/pending``
   * - ``make eco-trial`` on the working build of the same sources
     - 24 planted AOI221x1 (one of them SLVT) replaced in place by AO221x1 and
       INVx1, 0 moved, 48 changed of 72,407; the frozen check passed 7 of 7
       (figures cells_added 24, cells_resized 24, cells_moved 0)
   * - CI (``.ci/run``) on a clean clone of ``7cec8aa`` with an empty home
       folder; the later commits change documents only
     - 6 of 6 passed in 666 s

The run records are ``runs/signoff_release.rst`` (section Release 1.2),
``runs/route.rst`` (R10), ``runs/pin_order.rst``, ``runs/review_cases.rst``
(section Release 1.2), ``runs/eco.rst`` and ``runs/synthesis.rst``.

Release 1.1
-----------

Release 1.1 is commit ``0aacbed``; the later commits up to ``3bc8f97``
change documents, records and comments only. Release 1.2 replaced its
allocator RTL, pin order, routed and ECO builds, sign-off record and pin
tables; 1.1's figures stay in the run records. Tags are not kept here. Every step ran on one
clean clone of it with an empty home folder and its own copy of the locked
limits.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff THREADS=8``: rebuild, ECO, views, both sign-offs side
       by side, own checks of both builds
     - passed in 4,423 s; dsmc SIGNOFF PASS (29 passed, record 17 of 17
       equal), dsmc_eco SIGNOFF OPEN (28 passed; open: frozen, goals); own
       checks passed on both builds; make printed no overridden recipe
   * - ``signoff run signoff/dsmc.toml --release`` (side by side with the
       next, 3,777 s)
     - SIGNOFF PASS: 29 passed, record 17 of 17 equal; not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/dsmc_eco.toml --release``
     - SIGNOFF FAIL: 28 passed, record 17 of 17 equal; failed: frozen,
       goals, exactly the two ``tool:`` rows of ``signoff/pending``
   * - recorded runs (``make signoff SIGNOFF_FLAGS=--record``),
       ``runs/signoff.csv``
     - written on a clean clone of ``46791d3``, whose build is the same; the
       release runs equal them
   * - ``make eco-trial`` on the same clone
     - 24 planted AOI221x1 replaced in place by AO221x1 and INVx1, 0
       moved, 48 changed of 71,115; the frozen check passed 7 of 7 (figures
       cells_added 24, cells_resized 24, cells_moved 0)
   * - ``make pin-table``
     - the pin tables of ``doc/integration.rst`` were rewritten from the 1.1
       DEF, since the order along each edge moved with the netlist

So the routed build is released and signed off, and the ECO build on the
updated kit is released with its frozen check open as above. The run
records are ``runs/signoff_release.rst`` (section Release 1.1),
``runs/eco.rst`` (section Release 1.1), ``runs/route.rst`` (R8, R9) and
``runs/synthesis.rst``.

Release 1.0
-----------

Release 1.0 was commit ``ab3de46``. Release 1.1 replaced its routed build
(synthesis had barred the update's AOI and OAI cells, and repair aimed at
zero setup slack), its sign-off record in ``runs/signoff.csv`` and its pin
order; 1.0's figures stay in the run records. Every step below ran on one
clean clone of ``ab3de46`` with an empty home folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff THREADS=8``: rebuild, ECO, views, both sign-offs side
       by side, own checks of both builds
     - passed in 3,881 s; dsmc SIGNOFF PASS (29 passed), dsmc_eco SIGNOFF
       OPEN (28 passed; open: frozen, goals); own checks passed on both
       builds
   * - ``signoff run signoff/dsmc.toml --release``
     - SIGNOFF PASS: 29 passed, record 17 of 17 equal; not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/dsmc_eco.toml --release``
     - SIGNOFF FAIL: 28 passed; failed: frozen, goals, exactly the two
       ``tool:`` rows of ``signoff/pending``
   * - recorded runs (``--record``)
     - written on a clean clone of ``8f62fe8`` with the bench of
       ``e2878c0``; the release runs equalled them

The run record is ``runs/signoff_release.rst`` (sections Release 1.0 and
Release runs).
