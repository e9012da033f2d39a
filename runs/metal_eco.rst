Metal-only ECO rehearsal
========================

Release 1.4 puts spare cells into the base layers and adds a metal-only ECO
stage (specification, sections Spare cells and Metal-only ECO). To show that
the two serve a real fix, we made one on a trial copy of the RTL and took it
through the stage and the sign-off command on the release build. The released
RTL does not change.

The change
----------

The trial adds a sticky protocol-error flag to the counters unit
(``trial/rtl/dsmc_counters.sv``, ``trial/rtl/dsmc_config.sv``). Any protocol
error sets ``u_counters.error_seen_q``, and CLEAR and the core reset clear it.
It reads as counter index 35, at word ``0x086`` of the configuration space.
That is the kind of change a first metal fix makes: one new register with the
core reset, its set and clear logic, and a decode in the read path. The
counters unit is centred 44 um above the south edge, and the flag's register
lands 47 um above it. The read decode sits by the AXI pins at the spine, so
most of its gates land in the clusters of rows 0 and 1.

The bench case ``error_seen`` (``tb/dsmc_tb_trial.sv``, a new bench file
beside the locked testbench) fails on the released RTL with 8 errors and
passes on the trial's (``make trial-bench``).

The patch (``trial/patch.sv``) is written on the nets of the released layout.
It takes the register outputs that it needs as their QN pins, the two resets
as their trees, and the released next state of the four registers whose input
it changes. Synthesis maps it onto the spare cells' kinds (39 gates and one
flop), and ``make trial-patch-equiv`` proves the released routed netlist with
the patch equal to the trial RTL's synthesis.

The stage on the release build
------------------------------

``make metal-eco`` took the release build (``build/pnr``, installed kit) and
the patch. Figures from ``reports/metal_eco.rpt`` and the reports it names:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells used
     - 51 of 680: 19 NAND2xp5, 12 NOR2xp33, 8 INVx1, 11 BUFx2 on nets longer
       than the stage's buffer distance, 1 SDFHx1
   * - Nets rerouted
     - 107, on M1 to M7 and V1 to V6 only
   * - Base cells changed (own count against the released DEF)
     - 0 of 141,298 components, fill and taps included
   * - Farthest spare from its target point
     - ``spare_1_0_nor2_1`` for gate p5, 51.9 um
   * - New register
     - ``spare_2_2_sdfh_1`` on ``clknet_leaf_34_clk_core_west_2_net``, driver
       7.6 um away, 2 sinks before and 3 after; its clock comes 4.0 ps before
       its model's at SS and 3.2 ps after it at FF
   * - Core reset
     - tapped from ``_015212_`` of the reset tree, 4.3 um from its reader
       (34.7 um at the root)
   * - Setup at SS, functional mode
     - +93.6 ps before, +52.5 ps after
   * - Hold at FF
     - +11.1 ps before, +11.1 ps after, no hold cell added
   * - Released endpoints that lost slack
     - 1,693 by 1 ps or more, 416 by 10 ps or more, none below zero
   * - Floorplan check on the ECO layout
     - passed, with ``spare_2_2_sdfh_1`` listed as the one non-scan register

The largest losses are at the four registers whose next state the patch takes
over, by design, and at ``u_counters.error_value_q[31]`` (setup at SS from
103.7 to 52.5 ps), whose path runs through ``error_q[7]``, which the patch taps
with a long wire and no buffer. One rerouted net runs on M7 beside the
clk_core trunk for 21.7 um, which adds 1.65 fF to the trunk and delays every
clk_core register's clock by 1.0 ps at FF. That costs about 1 ps of hold at
the ends near the margin (``g_port[2].u_port.esc_q[0]``, 12.87 to 11.87 ps).

Sign-off of the trial
---------------------

``signoff/dsmc_trial.toml`` includes the locked limits, judges the ECO layout
with the trial RTL's synthesis as its reference, and adds a frozen check with
the released routed DEF as its start. The check keeps ports, pins, pin order,
outline and base layers, and holds M8, M9, V7 and V8 unchanged.

The rehearsal ran on the clean clone of the release commit, after its
release runs had ended, at commit ``f985f07`` of the stage (the later commits
change only the stage, its checks, documents and records, and the routed DEF
stayed equal byte for byte). ``signoff run signoff/dsmc_trial.toml --record``
took 1,770 s on seven cores::

    PASS  frozen       9 of 9 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  bench        16 of 16 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 1025 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsmc_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release build
     - After the ECO
   * - Setup slack at SS
     - +101.9 ps
     - +64.9 ps
   * - Hold slack at FF
     - +10.98 ps
     - +10.18 ps
   * - Power at SS
     - 86.14 mW
     - 86.15 mW
   * - Wire length
     - 572.4 mm
     - 573.9 mm
   * - Frozen check: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Frozen check: nets rerouted
     - 
     - 107
   * - Ports, pins, pin order, outline, base layers, M8, M9, V7, V8
     - 
     - unchanged

Sign-off reads setup 12.4 ps higher than the stage's own timing (+52.5 ps).
Its hold at FF falls 0.8 ps from the release build's, while the stage's own
worst hold stayed at +11.1 ps. The stage's lost-slack report shows ends near
the margin losing 1.0 ps at FF where their clock is the delayed clk_core
(``g_port[2].u_port.esc_q[0]``), which matches the loss in size, but the
sign-off's worst end was not traced to it.

On the way
----------

- The first stage bound the patch to released pins by instance name. Names of
  input buffers differ from one build to the next, so a patch made on one
  build tapped the wrong nets on another. The patch now records the SHA-256 of
  the routed netlist it was made from, and the stage refuses any other.
- The frozen check's ``layers`` names what must stay unchanged. The first
  configuration listed M1 to M7, the layers that the ECO changes, and failed.
- The first trial sign-off on a working build failed only its record check,
  since the trial had no recorded figures. The rehearsal runs with
  ``--record``, which writes them to ``runs/signoff.csv``.
- Before the stage changes that followed the review (design review, DR-55 to
  DR-58), the same patch used 52 spares and 110 nets, the new register sat on
  a leaf chosen without regard to scan flops, and the core reset came from the
  synchronizer's output, which left the new register 8.2 ps of hold at FF and
  took 9.6 ps of setup from the worst path through the reset root.
- With ``METAL_ECO_KIT=updated START=build/eco`` on a working build with the
  same layout, setup at SS went from +87.1 to +39.9 ps and hold at FF stayed at
  +11.3 ps.

Not checked
-----------

The patch's proof uses the reset tree's root, not the tapped net, and the
stage compares endpoints for setup at SS and hold at FF only. The trial's
sign-off configuration judges the installed kit's build, so the updated-kit
run above has our own timing only. No bench ran on the ECO layout's netlist
beyond the sign-off command's gate-level runs.

Release 1.5
-----------

Release 1.5 changed the RTL, so the rehearsal ran again on its build, with the
trial's copy of the configuration block carrying the same mend of the AXI
valids as the released one. It ran in the working tree on a build whose
routed DEF and synthesized netlist equal the release clone's byte for byte
(sha256 ``6d307def...`` and ``73a884dd...``), while the clone's record runs
went on beside it. ``make trial-bench trial-patch-equiv`` took 141 s::

    trial case fails on the released RTL and passes on the trial's
    build/trial/patched.v: 39 gates and 1 flops added, 5 pins moved
    Verdict: EQUIVALENT (exit 0)

``make metal-eco`` passed in 238 s, in one round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Spare cells used
     - 51
     - 49: 19 NAND2xp5, 12 NOR2xp33, 8 INVx1, 9 BUFx2, 1 SDFHx1
   * - Nets rerouted
     - 107
     - 102, on M1 to M7 and V1 to V6 only
   * - Base cells changed
     - 0
     - 0
   * - Farthest spare from its target point
     - 51.9 um
     - 49.5 um (``spare_1_1_nand2_0`` for gate p33)
   * - New register's clock against its model's, SS and FF
     - 4.0 ps before and 3.2 ps after
     - 9.9 and 7.8 ps after (``clknet_leaf_20_clk_core_west_1_net``)
   * - Setup at SS in the stage's timing, before and after
     - +93.6 and +52.5 ps
     - +10.9 and +11.0 ps (the ``rst_cfg_n`` path, which the patch does
       not touch)
   * - Largest setup loss at SS on a released path the patch does not take over
     - 51.2 ps (``u_counters.error_value_q[31]``)
     - 34.9 ps (``u_counters.read_data[17]``, 252.8 ps left)
   * - Largest hold loss at FF
     - 1.0 ps
     - 5.1 ps (``west_req_credit[13]``, 48.8 ps left)

``signoff run signoff/dsmc_trial.toml --record`` took 4,678 s on four
threads, with the clone's sign-off runs beside it::

    PASS  frozen       9 of 9 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 1005 s
    PASS  slack        36 of 36 items passed, 1331 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsmc_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS stays at +55.6 ps, the release build's path from ``rst_cfg_n``,
hold at FF reads +10.73 ps against the release build's +10.40 ps, and power
86.10 mW against 86.09 mW. The trial's own synthesis has 53,724 cells against
the release's 54,075, which the proof above ties to the release's routed
netlist with the patch. The cause of the hold loss at the west credit outputs
was not traced.
