Release 1.1: make release from a clean clone
============================================

Release 1.1 was released from a clean clone twice. The second run, of
``d769c60``, is the release: it carries the two mends of runs/power-05
(every extraction of the flow on the updated rules, no flops for the
record format's reserved bits). The first run, of ``ef68845``, stands
below it as it was recorded; its figures are the "before" of
runs/power-05.

Second run: d769c60
-------------------

Commit ``d769c60`` was cloned into a new folder, with ``build`` a link to
an empty folder, and ``make release`` ran there once with an empty HOME,
on 2026-12-27 from 14:29 to 15:43 UTC (``real real 73m47s``), and ended with
exit status 0. ``make release`` is ``make signoff`` with ``--release``
passed to the sign-off command: every check runs, and no pending row may
excuse a failure. It built both levels of release 1.1 to GDS, the hand-off
views and release 1.0's frozen and ECO'd databases, ran the sign-off
command on ``spb_lane_1_1`` and ``spb_top_1_1`` one after the other, and
then the project's 17 own steps. From 14:34 to 14:49 a CI run
(``.ci/run``) on another clean clone, of ``624b5c6``, ran beside it
(below); no other build or sign-off run did. The commits after
``d769c60`` change only documents and records.

Build
~~~~~

Both 1.1 DEFs, the lane's SS and FF Liberty views and the top's SPEF are
byte for byte those of the working build that the ``--record`` runs of
runs/power-05 signed off. The global route stages, which stop on any
overflow, completed at both levels.

Sign-off
~~~~~~~~

================== ============== ======== ============ ==========================
configuration      verdict        checks   ended (UTC)  not applicable
================== ============== ======== ============ ==========================
``spb_lane_1_1``   SIGNOFF PASS   29       14:46        lock, frozen, antenna,
                                                        rebuilt, levels
``spb_top_1_1``    SIGNOFF PASS   31       15:09        lock, antenna, faults
================== ============== ======== ============ ==========================

Each report.json says ``"release": true``. The record check compared each
run's main figures with ``runs/signoff.csv`` and passed at both (16 and 17
items). The lock check was not applicable in the clone, whose parent
folder holds no locked files; in the working checkout ``signoff lock``
passes (13 locked files unchanged, no pending row outside the locked list).

.. code-block:: text

   SIGNOFF PASS spb_lane_1_1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS spb_top_1_1: 31 passed; not applicable: lock, antenna, faults
   PASS  structure    7 of 7 items passed (unread inputs that are listed: 168)
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed, 1352 s
           note: the deck ran on 366 of the die's 1829 windows; --seed draws others
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed

=================================== ============== ==============
figure (sign-off command)           lane           top
=================================== ============== ==============
setup, func, SS / TT / FF           +57.2 / +122.4 +26.9 / +114.3
                                    / +137.7 ps    / +160.2 ps
setup, shift, SS                    +180.3 ps      +239.6 ps
hold, func and shift, SS / TT / FF  +22.8 / +12.3  +16.3 / +16.1
                                    / +7.8 ps      / +9.3 ps
placed cells                        33,817         27,473
cell area                           4,881.7 um2    3,556.8 um2
utilization                         76.8%          57.0%
static IR drop                      0.27%          1.17%
power on the sustained workload     22.63 mW       190.30 mW
sign-off DRC violations             0              0
router violations                   0              0
port skew                           25.4 ps        29.0 ps
clock pin slew                      31.3 ps        29.7 ps
line / branch coverage              100 / 99.2%    100 / 99.3%
mutants caught, all                 29 of 30       30 of 30
mutants caught, control logic       20 of 20       19 of 20
records per 1,000 cycles            500            4,000
cells after synthesis               27,965         11,908
=================================== ============== ==============

The top's worst setup path at SS is ``spec_ready`` into the output
slice; its worst hold at FF a scan hop in lane 6's record slices. The
survivors are lane mutant 15 and top mutant 97, both in
``signoff/pending``. The lane's DRC ran on 36 of its 126 windows and the
top's on 366 of 1,829, the sign-off command's draw; the other windows
were not checked in this run.

Own steps
~~~~~~~~~

All 17 passed, in this order, from 15:09 to 15:43:

.. code-block:: text

   lane-routed-check      PASS spb_lane ss setup slack: +53.5 ps, ff hold slack: +9.2 ps, 0 markers, 0 unrouted
   top-routed-check       PASS spb_top ss setup slack: +37.0 ps, ff hold slack: +9.6 ps, 0 markers, 0 unrouted
   top-flat-timing        PASS flat func SS, between registers: setup WNS 54.9 ps, TNS 0.0 ps, hold WNS 28.1 ps
                          PASS flat func FF, between registers: setup WNS 323.0 ps, TNS 0.0 ps, hold WNS 9.2 ps
                          PASS flat shift SS, between registers: setup WNS 867.5 ps, TNS 0.0 ps, hold WNS 30.3 ps
                          PASS flat shift FF, between registers: setup WNS 933.0 ps, TNS 0.0 ps, hold WNS 9.6 ps
   top-clock-report       records clk 1752 registers, worst offset -26.7 ps, limit 35.7 ps (func SS)
   top-check-floorplan    PASS top scan: 4769 flops and 64 of 64 lane chains in 16 chains
                          check_floorplan: all checks passed
   sim-scan-lane          8 chains (909 to 72 flops), BENCH PASS
   sim-scan-top           16 chains, BENCH PASS
   sim-reset              BENCH PASS (top), BENCH PASS (lane)
   check-vt               spb_lane: SLVT cells 0, 0 banned; spb_top: SLVT cells 1593 (5.80%, at most 28%),
                          0 SLVT flops, latches, clock gates, 0 banned
   release-1.0-banned-bad FAIL 11917 banned instances ... failed the frozen spb_lane, as it must
                          FAIL 5386 banned instances ... failed the frozen spb_top, as it must
   lane-equivalence       Verdict: EQUIVALENT; spb_lane netlist is equivalent to the RTL
   top-equivalence        Verdict: EQUIVALENT; spb_top netlist is equivalent to the RTL
   release-1.0-rebuild-check  12 of 12 hashes OK (release 1.0's netlists, DEFs and lane GDS)
   measure                hold cells: lane 1341 (x8), top 7597, block 18325
                          (power by group and insertion as in the README's tables)
   measure-bad            8 faulty inputs, each failed as it must
   top-views-check        PASS views spb_top ss: 0 faults in 4456 arcs and 1399 ports
                          PASS views spb_top tt: 0 faults in 4456 arcs and 1399 ports
                          PASS views spb_top ff: 0 faults in 4456 arcs and 1399 ports
   top-views-check-bad    FAIL views spb_top ss shifted: 2 faults (rec3_data[17] setup moved by 50 ps), as it must
                          FAIL views spb_top ss dropped: 4 faults (spec_valid arcs deleted), as it must

The lines are shortened from the steps' output. The routed-level checks'
slacks are the flow's own, from its extraction with the updated rules,
and the flat timing runs read both levels' netlists with their parasitics,
also extracted with the updated rules. The equivalence proofs hold
``scan_en`` at 0 and compare the SRAMs (and at the top the lanes) at
their pins; each proof's certificate was accepted by the checker. The
top's views have 4,456 arcs where the first run's had 5,128: the 168
reserved inputs have no register behind them and so no setup or hold
arc.

CI
~~

``.ci/run`` on a clean clone of ``624b5c6`` (the code of ``d769c60``; the
commit in between adds a run record, the pending row's figures, the
integration notes and the top's picture), with an empty HOME, from 14:34
to 14:49 UTC beside the release's build and lane sign-off run: 30 passed,
0 failed (14 minutes 40 seconds).

First run: ef68845
------------------
Commit ``ef68845`` was cloned into a new folder, with ``build`` a link to
an empty folder, and ``make release`` ran there once with an empty HOME,
on 2026-12-27 from 03:38 to 06:07 UTC (``real 148m41s``), and ended with
exit status 0. ``make release`` is ``make signoff`` with ``--release`` passed to the sign-off command: every check
runs, and no pending row may excuse a failure. It built both levels of
release 1.1 to GDS, the hand-off views and release 1.0's frozen and ECO'd
databases, ran the sign-off command on ``spb_lane_1_1`` and
``spb_top_1_1`` one after the other, and then the project's 17 own steps.
From 04:05 to 04:31 a CI run (``.ci/run``) on another clean clone ran
beside it (below); no other build or sign-off run did. The commits after
``ef68845`` change only documents and records.

Build
~~~~~

Synthesis, both layouts of release 1.1, the lane's views, both GDS files,
the hand-off views and release 1.0's four databases took 15 minutes
(03:38 to 03:54). Both 1.1 DEFs (``spb_lane/14_finish.def``,
``spb_top/14_finish.def``) are byte for byte those of the working build
that the ``--record`` runs signed off (lane: runs/power-03, top:
runs/power-04). The global route stages, which stop on any overflow,
completed at both levels.

Sign-off
~~~~~~~~

================== ============== ======== ============ ==========================
configuration      verdict        checks   ended (UTC)  not applicable
================== ============== ======== ============ ==========================
``spb_lane_1_1``   SIGNOFF PASS   29       04:05        lock, frozen, antenna,
                                                        rebuilt, levels
``spb_top_1_1``    SIGNOFF PASS   31       05:09        lock, antenna, faults
================== ============== ======== ============ ==========================

Each report.json says ``"release": true``. The record check compared each
run's main figures with ``runs/signoff.csv`` and passed at both (16 and 17
items); every figure below equals the ``--record`` runs'. The lock check
was not applicable in the clone, whose parent folder holds no locked
files; in the working checkout ``signoff lock`` passes (13 locked files
unchanged, no pending row outside the locked list), and the top's
``--record`` run passed its lock check.

.. code-block:: text

   SIGNOFF PASS spb_lane_1_1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS spb_top_1_1: 31 passed; not applicable: lock, antenna, faults
   PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes)
   PASS  drc          3 of 3 items passed, 3296 s
           note: the deck ran on 366 of the die's 1829 windows; --seed draws others
   PASS  goals        7 of 7 items passed
           power_mw 192.18 (at most 232); setup_slack_func_SS_ns 0.026065 (at least 0.0203)
   PASS  record       17 of 17 items passed

=================================== ============== ==============
figure (sign-off command)           lane           top
=================================== ============== ==============
setup, func, SS / TT / FF           +57.2 / +122.4 +26.1 / +113.4
                                    / +137.7 ps    / +160.4 ps
setup, shift, SS                    +180.3 ps      +250.6 ps
hold, func and shift, SS / TT / FF  +22.8 / +12.3  +25.9 / +15.1
                                    / +7.8 ps      / +7.3 ps
placed cells                        33,817         30,126
cell area                           4,881.7 um2    4,070.0 um2
utilization                         76.8%          57.3%
static IR drop                      0.27%          1.17%
power on the sustained workload     22.63 mW       192.18 mW
sign-off DRC violations             0              0
router violations                   0              0
port skew                           25.4 ps        19.8 ps
clock pin slew                      31.3 ps        33.4 ps
line / branch coverage              100 / 99.2%    100 / 99.3%
mutants caught, all                 29 of 30       30 of 30
mutants caught, control logic       20 of 20       19 of 20
records per 1,000 cycles            500            4,000
cells after synthesis               27,965         13,254
=================================== ============== ==============

The survivors are lane mutant 15 and top mutant 97, both in
``signoff/pending``. The lane's DRC ran on 36 of its 126 windows and the
top's on 366 of 1,829, the sign-off command's draw; the other windows
were not checked in this run.

Own steps
~~~~~~~~~

All 17 passed, in this order, from 05:09 to 06:07:

.. code-block:: text

   lane-routed-check      PASS spb_lane ss setup slack: +56.4 ps, ff hold slack: +8.5 ps, 0 markers, 0 unrouted
   top-routed-check       PASS spb_top ss setup slack: +46.3 ps, ff hold slack: +8.0 ps, 0 markers, 0 unrouted
   top-flat-timing        PASS flat func SS, between registers: setup WNS 56.1 ps, TNS 0.0 ps, hold WNS 24.1 ps
                          PASS flat func FF, between registers: setup WNS 325.0 ps, TNS 0.0 ps, hold WNS 8.0 ps
                          PASS flat shift SS, between registers: setup WNS 868.5 ps, TNS 0.0 ps, hold WNS 24.1 ps
                          PASS flat shift FF, between registers: setup WNS 933.4 ps, TNS 0.0 ps, hold WNS 8.0 ps
   top-clock-report       records clk 2088 registers, worst offset -25.9 ps, limit 35.7 ps (func SS)
   top-check-floorplan    PASS top scan: 5441 flops and 64 of 64 lane chains in 16 chains
                          check_floorplan: all checks passed
   sim-scan-lane          8 chains (909 to 72 flops), BENCH PASS
   sim-scan-top           16 chains, BENCH PASS
   sim-reset              BENCH PASS (top), BENCH PASS (lane)
   check-vt               spb_lane: SLVT cells 0, 0 banned; spb_top: SLVT cells 5257 (17.45%, at most 28%),
                          0 SLVT flops, latches, clock gates, 0 banned
   release-1.0-banned-bad FAIL 11917 banned instances ... failed the frozen spb_lane, as it must
                          FAIL 5386 banned instances ... failed the frozen spb_top, as it must
   lane-equivalence       Verdict: EQUIVALENT; spb_lane netlist is equivalent to the RTL
   top-equivalence        Verdict: EQUIVALENT; spb_top netlist is equivalent to the RTL
   release-1.0-rebuild-check  12 of 12 hashes OK (release 1.0's netlists, DEFs and lane GDS)
   measure                hold cells: lane 1341 (x8), top 8735, block 19463
                          (power by group and insertion as in the README's tables)
   measure-bad            8 faulty inputs, each failed as it must
   top-views-check        PASS views spb_top ss: 0 faults in 5128 arcs and 1399 ports
                          PASS views spb_top tt: 0 faults in 5128 arcs and 1399 ports
                          PASS views spb_top ff: 0 faults in 5128 arcs and 1399 ports
   top-views-check-bad    FAIL views spb_top ss shifted: 2 faults (rec3_data[17] setup moved by 50 ps), as it must
                          FAIL views spb_top ss dropped: 4 faults (spec_valid arcs deleted), as it must

The lines are shortened from the steps' output; the routed-level checks'
slacks are the flow's own, from its extraction, and the flat timing runs
read both levels' netlists with their parasitics. The equivalence proofs
hold ``scan_en`` at 0 and compare the SRAMs (and at the top the lanes) at
their pins; each proof's certificate was accepted by the checker.

CI
~~

``.ci/run`` on a clean clone of ``28c0717`` (the code of ``ef68845``; the
commit in between changes only documents), with an empty HOME, from 04:05
to 04:31 UTC beside the release's top sign-off run: 30 passed, 0 failed
(25 minutes 54 seconds).
