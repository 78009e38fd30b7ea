Release 1.0: make release from a clean clone
============================================

Commit ``971a0d4`` was cloned into a new folder, with ``build`` a link to
an empty folder, and ``make release`` ran there once, on 2026-12-26 from
07:18 to 11:18 UTC (``real 240m16s``). No other build or sign-off run
ran beside its build and its four sign-off runs; from 10:02, beside its
own steps, a DRC draw on the ECO'd top ran in the working build (seed 2,
below). ``make release`` is ``make signoff`` with ``--release``
passed to the sign-off command: every check runs, and no pending row may
excuse a failure. It rebuilt both levels to GDS, frozen and after the kit
update's ECO, ran the sign-off command on the four configurations one
after the other, and then the project's 18 own steps. It ended with exit
status 0.

Build
-----

Synthesis, both layouts, both ECOs, the lane's views and the GDS files
took 11 minutes (07:18 to 07:28). The DEFs of all four databases
(``spb_lane/14_finish.def``, ``spb_top/14_finish.def``,
``spb_lane_eco/4_finish.def``, ``spb_top_eco/4_finish.def``) and both lane
GDS files are byte for byte those of the build that lane-03, top-08 and
eco-01 signed off. The two top GDS files differ from that build only in
their date stamps: every other GDS record is the same, compared record by
record with the BGNLIB and BGNSTR dates left out. The release build's
global routes end with no overflow at both levels (stage logs).

After the run, ``make eco-routed-pictures`` in the release clone drew
both ECO'd levels: each picture is byte for byte the one from which
``doc/images/spb_lane_eco_routed.png`` and ``spb_top_eco_routed.png`` were
scaled down in eco-01.

Sign-off
--------

================== ============== ======== ============ ========================
configuration      verdict        checks   ended (UTC)  not applicable
================== ============== ======== ============ ========================
``spb_lane``       SIGNOFF PASS   30       07:41        frozen, antenna,
                                                        rebuilt, levels
``spb_top``        SIGNOFF PASS   31       08:39        frozen, antenna, faults
``spb_lane_eco``   SIGNOFF PASS   31       08:50        antenna, rebuilt, levels
``spb_top_eco``    SIGNOFF PASS   32       09:52        antenna, faults
================== ============== ======== ============ ========================

Each report.json says ``"release": true``. The record check compared each
run's main figures with ``runs/signoff.csv`` (the rows of lane-03, top-08
and eco-01) and passed at all four (16, 17, 16 and 17 items). Every figure
in the table below is the same to its last digit as in those runs.

.. code-block:: text

   SIGNOFF PASS spb_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spb_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS spb_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 3878 changes
   SIGNOFF PASS spb_top_eco: 32 passed; not applicable: antenna, faults
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 102 changes
   PASS  drc          3 of 3 items passed, 3712 s
           note: the deck ran on 366 of the die's 1829 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s

=================================== ============ ============ ============ ============
figure (sign-off command)           lane         top          lane ECO     top ECO
=================================== ============ ============ ============ ============
setup, func, SS                     +46.4 ps     +16.8 ps     +45.4 ps     +20.3 ps
setup, shift, SS                    +158.6 ps    +263.7 ps    +132.4 ps    +237.0 ps
hold, func and shift, FF            +7.5 ps      +8.1 ps      +8.0 ps      +8.5 ps
placed cells                        33,758       28,309       34,296       28,318
cell area                           4,878.6 um2  3,875.0 um2  5,083.6 um2  3,891.6 um2
utilization                         76.8%        57.1%        78.8%        57.2%
static IR drop                      0.37%        1.77%        0.42%        1.81%
power on the sustained workload     34.4 mW      284.8 mW     35.1 mW      290.6 mW
sign-off DRC violations             0            0            0            0
router violations                   0            0            0            0
port skew                           9.2 ps       27.7 ps      9.3 ps       26.4 ps
clock pin slew                      31.3 ps      30.8 ps      32.4 ps      32.8 ps
line / branch coverage              100 / 99.2%  100 / 99.3%  100 / 99.2%  100 / 99.3%
mutants caught, all                 29 of 30     30 of 30     29 of 30     30 of 30
mutants caught, control logic       20 of 20     19 of 20     20 of 20     19 of 20
records per 1,000 cycles            500          4,000        500          4,000
cells after synthesis               29,420       13,237       29,420       13,237
=================================== ============ ============ ============ ============

The survivors are lane mutant 15 and top mutant 97, both in
``signoff/pending``. The lane's RTL comparison in the sign-off command is
not a full proof: 1,087 of 19,768 compare points in the frozen lane and
1,083 in the ECO'd one rest on 20,000 random cycles. The equivalence
proofs of ``make lane-equivalence`` and ``lane-eco-equivalence`` are not
among ``make signoff``'s steps; they were run after it (below).

Own steps
---------

All 18 passed, in this order, from 09:52 to 11:18:

.. code-block:: text

   lane-routed-check      PASS spb_lane ss setup slack: +40.1 ps, ff hold slack: +7.6 ps, 0 markers, 0 unrouted
   top-routed-check       PASS spb_top ss setup slack: +16.4 ps, ff hold slack: +8.1 ps, 0 markers, 0 unrouted
   top-flat-timing        PASS flat func SS, between registers: setup WNS 33.3 ps, TNS 0.0 ps, hold WNS 25.4 ps
                          PASS flat func FF, between registers: setup WNS 289.7 ps, TNS 0.0 ps, hold WNS 8.2 ps
                          PASS flat shift SS, between registers: setup WNS 861.6 ps, TNS 0.0 ps, hold WNS 32.4 ps
                          PASS flat shift FF, between registers: setup WNS 930.5 ps, TNS 0.0 ps, hold WNS 10.1 ps
   top-clock-report       records clk 2088 registers, worst offset -33.4 ps, limit 35.7 ps (func SS)
   top-check-floorplan    check_floorplan: all checks passed (channels 10.800 and 11.664 um)
   sim-scan-lane          BENCH PASS
   sim-scan-top           BENCH PASS
   sim-reset              BENCH PASS (top), BENCH PASS (lane)
   check-vt               spb_top: SLVT cells 1181 (4.17%, at most 28%), 0 SLVT flops, latches, clock gates
   lane-eco-routed-check  PASS spb_lane_eco ss setup slack: +41.1 ps, ff hold slack: +8.3 ps
   top-eco-routed-check   PASS spb_top_eco ss setup slack: +18.7 ps, ff hold slack: +8.5 ps
   top-eco-flat-timing    PASS flat func SS, between registers: setup WNS 36.1 ps, TNS 0.0 ps, hold WNS 26.3 ps
                          PASS flat func FF, between registers: setup WNS 280.7 ps, TNS 0.0 ps, hold WNS 8.5 ps
                          PASS flat shift SS, between registers: setup WNS 854.4 ps, TNS 0.0 ps, hold WNS 32.9 ps
                          PASS flat shift FF, between registers: setup WNS 927.0 ps, TNS 0.0 ps, hold WNS 10.9 ps
   top-eco-clock-report   records clk 2088 registers, worst offset -32.5 ps, limit 35.7 ps (func SS)
   sim-scan-lane-eco      BENCH PASS
   sim-scan-top-eco       BENCH PASS
   check-vt-eco           spb_top: SLVT cells 1260 (4.45%), 0 SLVT flops, latches, clock gates, 0 banned
                          spb_lane: SLVT cells 0, 0 banned
   check-banned-frozen-bad  FAIL 11917 banned instances ... failed the frozen spb_lane, as it must
                            FAIL 5386 banned instances ... failed the frozen spb_top, as it must
   eco-rebuilds-check     PASS 18 rebuilds

The lines are shortened from the steps' output; the routed-level checks'
slacks are the flow's own, from its extraction, and the flat timing runs
read both levels' netlists with their parasitics.

After the run
-------------

In the release clone, after ``make release`` had ended and on its build:

- ``make lane-equivalence top-equivalence lane-eco-equivalence
  top-eco-equivalence`` (11:23 to 11:25): all four routed netlists
  EQUIVALENT to the RTL, each proof's certificate accepted by the checker,
  with ``scan_en`` held at 0 and the SRAMs (and at the top the lanes)
  compared at their pins.
- ``make handoff`` (4 minutes): every view of both levels, frozen and
  ECO'd, in ``build/handoff/{frozen,eco}/{spb_lane,spb_top}/``: GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each
  mode, database and DEF (13 files a level).

CI (``.ci/run``) on a clean clone of ``e2cc8a8``, the commit that first
added this record, with an empty HOME: 37 passed, 0 failed, in 30 minutes
44 seconds, beside the DRC draw of seed 3.

In the working build (the same layouts), two more draws of sign-off's DRC
on the ECO'd top (``signoff run signoff/spb_top_eco.toml --only drc
--seed N -j 8``, each 366 of 1,829 windows):

=========== ============== =========================
seed        result         time
=========== ============== =========================
2           PASS, 0        81 minutes
3           PASS, 0        76 minutes, beside CI
=========== ============== =========================

Not run or not checked here
---------------------------

- Sign-off's DRC ran on the windows that each run drew: 36 of 126 in the
  lane and 366 of 1,829 at the top in each run. How many of the top's
  windows the three draws cover together was not counted.
- The top's hand-off timing views were built but not timed against the
  flat design.

Targets (moved from the README at release 1.1)
-----------------------------------------------

Every measured figure in both tables is from release-1.0. The frozen
figures are the same as in lane-03 and top-08, and the ECO'd ones as in
eco-01, to their last digit; the release run's DEFs and lane GDS are byte
for byte those of the earlier build, the top GDS apart from their date
stamps.

=============== ======================================= ==============================
level           outline                                 area
=============== ======================================= ==============================
``spb_lane``    139.536 x 86.4 um, 63.2% utilization    12,056 um2
                at the start
``spb_top``     L with a bounding box of                135,738 um2 (L), 178,064 um2
                301.968 x 589.680 um                    (bounding box)
=============== ======================================= ==============================

========================================= ================= ========================== ==========================
target                                    specification     frozen                     after the ECO
========================================= ================= ========================== ==========================
lane records per 1,000 cycles             >= 495            500                        500
block records per 1,000 cycles            >= 3,960          4,000                      4,000
block records per 1,000 cycles, draining  >= 990            1,000                      1,000
lane cells at first synthesis             38,000 (estimate) 29,420 (32 columns)        same netlist
top cells of its own logic                27,000 (estimate) 13,237                     same netlist
cells of all levels, as placed            about 330,000     265,466 (8 x 30,364 +      not placed again
                                                            22,554), after detailed
                                                            placement
cells of all levels, routed               none              298,373 (8 x 33,758 +      302,686 (8 x 34,296 +
                                                            28,309)                    28,318)
lane outline (area goal)                  <= 12,056 um2     12,056 um2                 12,056 um2 (kept)
L outline, bounding box (area goal)       <= 178,065 um2    178,064 um2                178,064 um2 (kept)
channels between lanes                    <= 12 um          10.8 um, spine 11.664 um   kept
setup at SS, routed (sign-off)            >= 0              lane +46.4, top +16.8 ps   lane +45.4, top +20.3 ps
hold at FF, routed (sign-off)             >= 0              lane +7.5, top +8.1 ps     lane +8.0, top +8.5 ps
flat timing across the levels, func,      >= 0              SS +33.3 setup,            SS +36.1 setup,
between registers                                           FF +8.2 hold               FF +8.5 hold
global route overflow                     0                 lane 0, top 0              lane 0, top 0
router DRC markers                        0                 lane 0, top 0              lane 0, top 0
sign-off DRC violations                   0                 lane 0, top 0 (windows     lane 0, top 0 (windows
                                                            drawn)                     drawn)
static IR drop                            1% lane, 2% top   lane 0.37%, top 1.77%      lane 0.42%, top 1.81%
power on the sustained workload           none              lane 34.4, top 284.8 mW    lane 35.1, top 290.6 mW
SLVT share of cells                       <= 28%            lane 0%, top 4.17%         lane 0%, top 4.45%
SLVT flops, latches and clock gates       0                 0 at both levels           0 at both levels
instances the kit update bans             0 after the ECO   lane 11,917, top 5,386     0 at both levels
line and branch coverage                  >= 90%            lane 100 / 99.2%,          lane 100 / 99.2%,
                                                            top 100 / 99.3%            top 100 / 99.3%
mutants caught, all / control             >= 26 of 30 /     lane 29 of 30 / 20 of 20,  the same
                                          >= 14 of 20       top 30 of 30 / 19 of 20
scan chains that shift                    all               24 of 24                   24 of 24
========================================= ================= ========================== ==========================

The requirements give about 330,000 cells as placed. At 32 columns, the
top of the range, the block has 265,466 after detailed placement, and the
specification (Multiplier array) states that planned size. No logic is
added to reach the estimate.

SRAM path figures rest on the kit's typical-only ``fakeram_256x64`` view and
are estimates at every corner.

``COLUMNS`` is 32. Trial synthesis gave 19,531 cells at the planned 16
columns and 28,071 at 32, and 32 comes nearest the estimate of 38,000 cells a
lane (see Specification, Multiplier array).
