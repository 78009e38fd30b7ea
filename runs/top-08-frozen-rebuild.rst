Top 08: the frozen top rebuilt and signed off again
===================================================

The top was rebuilt on the lane of Lane 03 with the changes of this round:

- the chains are threaded again after the clock tree, along its leaves,
  and each skid buffer's output-register gate joins its skid gate's leaf
  (Hold 01),
- spare hold buffers on record inputs come out after the global route
  (Top 07),
- the global route stage stops if its last route leaves any gcell edge over
  capacity, and M7 is closed to the global route for the last 1.5 um inside
  each lane's east edge along its record pins,
- the top's synthesis and layout always take the routed lane's views, which
  make builds first.

``make top-gds`` built it, and a second build from a clean clone of the
repository, in one make, gave the same DEF byte for byte. ``signoff run
signoff/spb_top.toml -j 10 --record`` then ran every check in 77 minutes,
while DRC draws of the lane ran beside it.

Global route overflow
---------------------

Top-06 left 2 tracks of overflow on two M4 gcell edges at the east end of
lane 5, which the detailed router cleared. A rebuild with the new chains
left 3, now on the record pins of lane 6 at its east edge (x = 295.3 um),
each on an edge of no capacity:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_07142_
       comment: capacity:0 usage:1 congestion:1
       bbox = (295.2600, 150.4800) - (295.8300, 151.0500) on Layer -

The nets came down on M7 over the lane and stepped onto the M4 pin one
gcell inside the lane's edge, where its abstract blocks M2 to M6. With M7
closed to the global route in a strip 1.5 um wide along each lane's record
pins, the buses come down outside the lane, and the final congestion
report reads 0 on every layer. The stage now stops on overflow; on the
tree-repair database of top-06 it stopped as it must:

.. code-block:: text

   [ERROR FLW-0006] global route ends with 2 gcell edges over capacity, see .../reports/congestion.rpt

Results
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, antenna, faults, record

========================================= =================== ===================
figure                                    top-06              Top 08
========================================= =================== ===================
setup at SS (func)                        +6.9 ps             +16.8 ps
                                          ``rec7_data[91]``   ``rec7_data[24]``
hold at FF (func)                         +6.0 ps             +8.1 ps, ring reset
                                          ``rec4_data[81]``   pipeline to a scan
                                                              input
port registers from the mean, SS          n/a                 27.7 ps (35.7 ps)
clock pin slew at TT                      n/a                 30.8 ps (60 ps)
global route overflow                     2 tracks            0
cells after synthesis                     13,235              13,237
cells after detailed placement            22,094              22,554
cells routed, without taps and fill       30,794              28,309
hold cells (``hold<N>``)                  9,078               6,272
cell area, without macros                 4,124.4 um2         3,875.0 um2
wire length                               460,613 um          454,950 um
power on the workload (TT)                287.6 mW            284.8 mW
IR drop, VDD and VSS                      1.74%, 1.79%        1.72%, 1.77%
line and branch coverage                  99.47%, 98.65%      100%, 99.32%
mutants caught (all, control)             n/a                 30 of 30, 19 of 20
DRC windows checked                       366 of 1,829        366 of 1,829
========================================= =================== ===================

Kit update 01 timed this layout with the updated capacitance as well: the
top alone keeps +8.6 ps of setup at SS and +8.2 ps of hold at FF, and no
limit breaks.

The block as placed has 265,466 cells (8 x 30,364 + 22,554) and routed
298,373 (8 x 33,758 + 28,309), of which 17,296 are hold cells (8 x 1,378 +
6,272).

Own checks
----------

Run on the build of a clean clone of the same flow (DEFs equal to these),
except flat timing, which ran on the build above:

- Flat timing across the levels, between registers (``make
  top-flat-timing``): func SS +33.3 ps setup, +25.4 ps hold; func FF +8.2
  ps hold; shift SS +861.6 / +32.4 ps; shift FF +930.5 / +10.1 ps. The
  check now judges only paths that end inside the design: before, it let
  top-level output ports through, and the +22.8 ps recorded for top-06 was
  ``scan_out[1]``. ``make top-flat-timing-bad`` still fails it at a 400 ps
  clock, as it must.
- Clock report (``make top-clock-report``): at SS the top's 5,341 clk
  sinks arrive from 510.1 to 559.3 ps (49.2 ps apart) and the lanes' clock
  pins from 296.5 to 319.1 ps; at FF 308.2 to 345.1 ps and 189.1 to 210.8
  ps.
- Floorplan and scan targets (``make top-check-floorplan``) pass, and the
  faulty copy fails in every faulted check.
- Scan shift through all 24 chains passes, the lane's 8 and the top's 16
  (each top chain threads four lane chains).
- The four-state reset check passes at both levels.
- Vt (``make check-vt``): SLVT 0% in the lane and 4.17% at the top (1,181
  of 28,309), no SLVT flop, latch or clock gate. The kit update bans 11,917
  lane and 5,386 top instances (all xp33), listed in ``signoff/pending``.
- Routed checks: no router marker or unrouted net at either level, and
  positive slack at SS and FF.
- Equivalence of both routed netlists with the RTL.

CI (``.ci/run``) on a clean clone of commit ``50da7a7``, with an empty HOME:
27 passed, 0 failed. Later commits change only documents and the reasons
in ``signoff/pending``. Its steps added
up to 41 minutes while DRC draws of the lane ran beside them.

Not checked
-----------

- DRC ran on the 366 windows of seed 1. The other 1,463 windows of the top
  were not checked in this round.
- SRAM path figures rest on the typical-only ``fakeram_256x64`` view.
