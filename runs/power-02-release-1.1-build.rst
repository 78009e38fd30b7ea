Power 02: release 1.1 built on the updated kit with gated SRAM clocks
=====================================================================

Release 1.1 clocks each SRAM through its own clock gate and is built on the
updated kit from synthesis on (``make`` with the default ``RELEASE=1.1``,
under ``build/release-1.1``). This record covers the first builds of both
levels, the trials that set the flow's 1.1 settings, and one sign-off run
of each level at commit ``f2c53fc``. The figures of release 1.0 are those
of runs/power-01 (its ECO'd levels, release-1.0 build), measured with the
same scripts.

SRAM clock gate
---------------

The gate removes the SRAMs' clock-pin energy on every cycle without an
access. On the sustained workload a lane's four SRAM instances fell from
15.64 to 3.41 mW. Their 10 mW of fixed addition stays, so a lane takes
22.57 mW against 35.08 mW. These are estimates: the kit's typical-only
view charges every clock edge, and a production macro's view would revise
both figures.

Placed by the placer and left as ``ICGx1``, the gate drove the macro's
26 fF clock pin with 150 ps of slew at FF and clocked the macro after its
pin registers. The flow now makes it an ``ICGx8DC`` beside the clock pin
and taps its clock above the leaf of the SRAM's ``write_enable`` register.
``make lane-hold-split`` on the tree stage, before any hold repair, gave
the SRAM inputs below the 10 ps target at FF:

================================ ============ ========= =============
gate and tap                     SRAM inputs  below 0   worst slack
                                 below 10 ps            (ps)
================================ ============ ========= =============
ICGx1 where the placer put it    296          296       -70.2
ICGx4 at the pin, 2 levels up    295          292       -23.1
ICGx4 at the pin, 3 levels up    231          64        -4.2
ICGx4 at the pin, 4 levels up    0            0         n/a
ICGx8DC at the pin, 4 levels up  0            0         n/a
ICGx8DC at the pin, 3 levels up  143          105       -13.8
================================ ============ ========= =============

Four levels up was the first choice, but it broke the top. The lane's
Liberty view then reported a minimum clock tree path of 100.8 ps at SS (the
SRAM pins), against 150.1 ps in release 1.0, and the top's tree, balanced
against that view, reached the lanes' clock pins at 386 ps and its own
registers at up to 671 ps. Global routing of that top read -72.5 ps of
setup at SS, with the budget reference register 285 ps later than the
record pin slices it times, and the record-input hold buffers that the
global-route stage then took out left the routed top at -3.9 ps of setup
and -32.6 ps of hold at SS. Three levels up gives a view minimum of
128.1 ps, and the top came back to +25.4 ps of setup and +7.7 ps of hold at
the global route. The lane pays with hold cells on 143 SRAM inputs.

Banned cells from placement
---------------------------

Synthesis with ``*xp33_*`` barred gave no xp33 cell, but the routed lane
held 7,272 of them. Timing-driven global placement sizes cells too, and
the placement stage read no list of cells it may not use: it put 8,870
xp33 cells into the lane. In release 1.1 both levels' placement stages read
the list (``PLACEMENT_DONT_USE``). Release 1.0's placement stays as it was,
since its databases must rebuild byte for byte. Both 1.1 netlists now hold
no banned instance (``make check-vt``).

Hold repair
-----------

Without the xp33 cells the lane's paths are faster and need more hold
delay. The lane's hold cells, counted by ``make lane-hold-split`` on the
routed lane, moved with the flow as follows.

============================================== ============
hold repair (SRAM gates four levels up)        lane cells
============================================== ============
with xp33 cells from placement (not allowed)   1,006
at placement, at the global route twice        1,542
at placement, at the global route once         1,294
at the global route once                       1,214
============================================== ============

The second round at the global route (slew repair, then hold repair without
delay cells) was there for hold buffers on SRAM write data, which the early
SRAM clock no longer needs. Its slew repair sized up cells on paths that
had met hold, and the second hold repair padded some 800 of them again. The
flow keeps the last row. With the gates three levels up the lane has 1,341
hold cells.

Two other trials did not help. Sink clustering in the lane's tree (50 sinks
within 80 um) halved the tree's cells (632 to 336) and cut the registers'
insertion by about 20 ps on the placement, but the global route read
-17 ps of setup, the lane took 1,445 hold cells and the global route
overflowed. Barring ``HB1xp67`` and ``HB2xp67`` from the top's hold repair
left it inserting about 5% fewer cells (5,659 against 5,972), not the
two-thirds that one ``HB4xp67`` for three small cells would give, so the
top's ports need more delay than one cell gives.

The block target of 8,870 hold cells is missed. Most of the top's hold
cells pad the record inputs: their 0 ps minimum input delay counts from
the registers' mean clock arrival, and the pin slices' registers stand up
to 43 ps after it at SS, with the 5% derate on top. No layout change of
that cause was tried.

Setup at the lane
-----------------

The lane's worst setup path at SS is in the multiplier array
(``u_coef.operand[263]`` to ``u_array.partial_low[26][16]``), +43.6 ps
against the +45.4 ps of release 1.0's ECO'd lane. Three attempts gave
databases identical to the byte: setup repair at the global route on all
paths instead of the failing ones, a 45 ps margin there in place of 25,
and a 45 ps margin in the placement's repair in place of 30. The
placement's repair ends at +40.8 ps whatever its margin, and the global
route's finds nothing to change.

Results
-------

Sign-off runs with ``--record``: ``spb_lane_1_1`` at ``f2c53fc`` (the
lane is the same to the byte at ``e52a302``) and ``spb_top_1_1`` at
``e52a302``, after the fixes below:

=============================== ================= =================
figure                          release 1.0 ECO'd release 1.1
=============================== ================= =================
lane power                      35.08 mW          22.57 mW
top's own cells                 9.98 mW           10.20 mW
block power (8 lanes and top)   290.6 mW          190.7 mW
lane SRAM instances             15.64 mW          3.41 mW
lane clock tree and gates       1.65 mW           1.62 mW
lane flops                      4.39 mW           4.31 mW
lane leakage                    0.557 mW          0.557 mW
lane setup at SS (func)         +45.4 ps          +43.6 ps
lane hold at FF                 +8.0 ps           +8.0 ps
top setup at SS (func)          +20.3 ps          +46.4 ps
top hold at FF                  +8.5 ps           +3.4 ps
lane placed cells               34,296            33,817
top placed cells                28,318            27,086
block placed cells              302,686           297,622
lane IR drop                    0.42%             0.27%
top IR drop                     1.81%             1.16%
hold cells, lane                1,434             1,341
hold cells, top                 6,275             5,885
hold cells, block               17,747            16,613
banned instances                0 and 0           0 and 0
SLVT share, top                 4.45%             6.43%
=============================== ================= =================

Clock insertion by ``make measure-insertion`` (mean of the early and late
arrival, ps):

============================= ============ ============ ============ ============
sinks                         1.0 SS       1.1 SS       1.0 FF       1.1 FF
============================= ============ ============ ============ ============
lane registers (mean)         193.4        185.7        111.0        110.3
lane SRAM clock pins (mean)   258.2        163.0        148.3        98.4
top registers (mean)          521.0        463.4        321.4        295.7
top registers (max)           538.5        485.0        333.4        314.4
lanes' clock pins (mean)      297.8        279.1        193.3        189.4
============================= ============ ============ ============ ============

The top's registers are reached 58 ps sooner at SS. The trunk and the
lanes' trees were not rebuilt for insertion; the change follows from the
updated kit's cells, the SRAMs leaving the lane's late end and the tree
that the top's flow builds against the new views.

Sign-off status
---------------

- ``spb_lane_1_1``: SIGNOFF FAIL on goals alone (setup at SS +43.6 ps
  against +45.4 ps, now listed in ``signoff/pending``). Every other check
  passed, mutants at 96.7% with survivor 15, coverage 100% of lines and
  99.2% of branches.
- ``spb_top_1_1`` at ``f2c53fc``: electrical failed on five ``ring_in``
  ports that reached logic without a buffer, and clocks on port skew at SS
  (43.2 ps against 35.7 ps, 128 of 2,249 port registers, all in lane 7's
  pin slice) and TT (35.8 ps). The fixes below followed.
- ``spb_top_1_1`` at ``e52a302``: 30 checks passed, DRC on 366 windows and
  LVS among them, mutants at 100% with survivor 97, coverage 100% of lines
  and 99.3% of branches; ``levels`` failed because the lane's report said
  FAIL. With the lane's goal listed in ``signoff/pending``, the lane's
  run again gave SIGNOFF OPEN (its figures within the record), and
  ``levels`` alone on the top then gave OPEN.
- Own checks on the 1.1 build at ``e52a302`` passed: routed checks of both
  levels (lane +40.2/+9.2 ps, top +47.5/+7.4 ps at SS setup and FF hold,
  no router marker), floorplan and scan targets, scan shift through all 24
  chains, the four-state reset, the Vt and banned count, the top's views
  against flat timing at SS, TT and FF (worst 6.56 ps at SS, on
  ``scan_out[10]``, within its 12.01 ps) with both faulty views failing,
  flat timing across the levels in both modes at SS and FF (func: +40.7 ps
  setup at SS, +8.6 ps hold at FF; shift: +868.5 ps and +9.1 ps), the
  equivalence proofs of both routed netlists (EQUIVALENT), and ``make
  measure measure-bad`` (the figures above, and each measurement failing
  on its bad input).
- Release 1.0 rebuilt at ``e52a302`` equals its release build byte for
  byte (``make release-1.0-rebuild-check``, 12 files).
- CI on a clean clone of ``43dda9a`` with an empty HOME: 30 passed, 0
  failed.

The 17 own steps that ``make signoff`` runs after the sign-off command
then ran in one loop on the build at ``e52a302`` (19:00 to 19:37 UTC) and
all passed; the lane's routed check, whose log could not be written in
the loop, was run again alone and passed.

Not run: ``make signoff`` or ``make release`` as one command on 1.1, and a
build of 1.1 from a clean clone beyond CI's flows.

Top fixes after the first sign-off run
--------------------------------------

- Port buffers. Timing repair on the placement took out the input buffers
  of five ``ring_in`` ports, which then met an inverter and a gate. Release
  1.0's repair had left a buffer (a ``rebuffer`` cell) on each. After each
  setup repair at the top, an input whose net reaches anything but a
  single buffer now gets a new one (``FLW-157``: 5 on the placement, 2
  after the tree).
- Port skew. After the tree the stage reads the port registers' clock
  arrivals on the placement, and a slice group more than 20 ps after their
  mean has its two clock gates moved one buffer up the tree. On this
  build only lane 7's pin slice group 0 (128 registers, as sign-off
  counted) was moved (``FLW-156``).
- The changed placement overflowed the global route by one track at two
  gcells on lane 6's record pin edge, where a bus came down onto the pins
  inside the lane's edge. The M7 strip closed inside each lane's east edge
  along its record pins widened from 1.5 to 3 um, and the global route
  then had no overflow.

The rebuilt top (commit ``e52a302``) routed with +47.5 ps of setup at SS
and +7.4 ps of hold at FF by the flow's own timing, and 5,885 hold cells.

Pictures
--------

``doc/images/spb_lane_1_1_routed.png`` and ``spb_top_1_1_routed.png`` were
scaled down from ``make lane-routed-picture top-routed-picture`` on the
build at ``e52a302`` (``convert -resize 600x`` and ``400x`` to 256 colors).
