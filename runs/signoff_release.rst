Release sign-off
================

The release build is a clean clone of commit ``9424735``, the first with the
frozen RTL, built with ``make synth place cts route views picture`` and signed
off with::

    signoff run signoff/dsmc.toml -j 8 --record

The build took about six minutes on 8 threads and the sign-off 59 minutes, 47
of them in the single-threaded constraint audit of the SS corner in each mode.

Result
------

Every check but one passed::

    PASS  structure    7 of 7 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  electrical   13 of 13 items passed, 534 s
    PASS  slack        36 of 36 items passed, 538 s
    PASS  routing      5 of 5 items passed, 1125 s
    PASS  ir           2 of 2 items passed, 1342 s
    PASS  gatesim      24 of 24 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  clocks       16 of 16 items passed, 3523 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row dsmc:record:run: remove the row
    figures: ... setup_slack_ns=0.074164 hold_slack_ns=0.004604 power_mw=87.377 ...
    SIGNOFF FAIL dsmc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The first complete run, on the routing record's run R4, had failed on
unread configuration inputs and on scan_out ports with two drivers (see the
first sign-off's record). Both are gone here: the inputs have an allow entry,
since the interface ignores them, and the stitch removes the dead tie logic.
The record check failed only because the pending row for the missing record
was still in the list while the same run wrote ``runs/signoff.csv``. That row
is removed, and a repeat of the whole run is the next step.

========================  =====================  =====================
Figure                    First run (R4)         Release build
========================  =====================  =====================
Setup slack, SS           +21.2 ps               +74.2 ps
Hold slack, FF            +2.8 ps                +4.6 ps
Power                     89.1 mW                87.4 mW
Synthesized cells         51,581                 51,252
Cell area                 10,465 um2             10,484 um2
Verdict                   FAIL (structure)       FAIL (record row)
========================  =====================  =====================

The project's own checks passed on the same build (``make own-checks``, one
minute): the scan shift through all 16 chains, the four-state reset runs on
the synthesized and routed netlists, the floorplan check, the port-register
skew at SS and FF, and the kit-update timing, which gives +63.7 ps of setup at
SS with the installed rules and +52.7 ps with 10 % more wire capacitance on M1
to M5, with no banned cell.

Two mutants survived in this run (28 of 30, above the bar of 26). Two tests
added afterwards catch both, and the function checks on that bench give 30 of
30 and 20 of 20.

Not covered
-----------

The SRAM has typical-only views, so every SRAM path and the power and IR
figures are estimates. The DRC deck ran on 50 of the die's 247 windows, and
ASAP7's LVS traces metal and vias to the cells' pins without extracting
devices. The bench change that caught the two survivors came after this run,
so the run's own mutant figures are the older ones.

Repeat
------

The repeat of the whole run on commit ``b47bffc`` (the same build, the
pending row removed and the two mutant tests added) ended::

    SIGNOFF PASS dsmc

with setup slack 74.2 ps at SS, hold 4.6 ps, IR drop 14.7 mV (2.33 %),
power 87.4 mW, lines 99.4 % and branches 99.3 %, and mutants 100 % and 100 % in control.

Release after the second review
-------------------------------

The response credit change of DR-23 changed the RTL, so the release was built
and signed off again. A clean clone of commit ``df835b1`` was built with ``make
synth place cts route views picture`` on 8 threads (about six minutes), signed
off with the same command as above (51 minutes), and the project's own checks
were run on the same build. The first attempt ran without the locked limits
beside the clone, so its lock check read N/A, and it was stopped after the
first checks and started again with them.

::

    PASS  slack        36 of 36 items passed, 382 s
    PASS  bench        16 of 16 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 1420 s
    PASS  clocks       16 of 16 items passed, 3060 s
    PASS  sdc          21 of 21 items passed, 3063 s
    figures: ... power_mw=87.309 ... setup_slack_ns=0.071328 hold_slack_ns=0.00702 ...
    SIGNOFF PASS dsmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  =====================  =====================
Figure                    Release (``9424735``)  Release (``df835b1``)
========================  =====================  =====================
Setup slack, SS           +74.2 ps               +71.3 ps
Hold slack, FF            +4.6 ps                +7.0 ps
Port registers from mean  17.6 ps                15.5 ps
IR drop, worst rail       14.7 mV (2.33 %)       14.6 mV (2.33 %)
Power                     87.4 mW                87.3 mW
Synthesized cells         51,252                 51,574
Cell area                 10,484 um2             10,525 um2
Die                       124.200 x 186.300 um   124.254 x 186.300 um
========================  =====================  =====================

The own checks passed: the scan shift through all 16 chains, the four-state
reset runs, the floorplan check, the port-register skew, and the kit-update
timing, which gives +55.4 ps of setup at SS with the installed rules and
+48.1 ps with the update's capacitance, with no banned cell.

The die is 54 nm wider than in the first release. The floorplan still sized
the core from the netlist's cell area, although the specification called the
outline frozen, so the first release had a core one site narrower than the
documented 122.094 um, and this one has the documented core only because its
netlist is larger. The settings now fix the core at 122.094 by 184.140 um
(commit ``ecff8e0``), and a rebuild with them gave the same routed layout as
this release: the same DEF and netlist, and a GDS whose records differ only
in their time stamps.
