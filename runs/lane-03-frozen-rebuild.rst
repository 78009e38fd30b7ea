Lane 03: the frozen lane rebuilt and signed off again
=====================================================

The lane was rebuilt from its RTL with three changes since lane-02: the
normalizer's unreachable clamp is gone (Verification 02), the scan chains
are threaded again after the clock tree, leaf by leaf (Hold 01), and the
global route stage stops if its last route leaves any gcell edge over
capacity. Floorplan, pins, macros, grid and every other setting are those of
lane-02. ``make lane-route lane-views lane-gds`` built it, and a second
build from a clean clone of the repository gave the same DEF byte for byte.
``signoff run signoff/spb_lane.toml -j 8 --record`` then ran every check.

Results
-------

``doc/images/spb_lane_routed.png`` shows the routed lane (``make
lane-routed-picture``, without the supply grid and the fill).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 556 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 732 s
   SIGNOFF PASS spb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

========================================= =================== ===================
figure                                    lane-02             Lane 03
========================================= =================== ===================
setup at SS (func)                        +44.8 ps            +46.4 ps
hold at FF (func)                         +9.4 ps             +7.5 ps
cells after synthesis                     29,177              29,420
cells after detailed placement            30,167              30,364
cells routed, without taps and fill       37,417              33,758
hold cells (``hold<N>``)                  5,214               1,378
cell area, without macros                 5,140.5 um2         4,878.6 um2
utilization routed                        69%                 67%
wire length                               156,930 um          166,310 um
power on the workload (TT)                34.66 mW            34.40 mW
IR drop, VDD and VSS                      0.35%               0.32%, 0.37%
line and branch coverage                  99.35%, 98.36%      100%, 99.17%
mutants caught (all)                      29 of 30            29 of 30
========================================= =================== ===================

The worst setup path runs from ``spec_ready`` to the output queue, and the
worst hold path at FF is a record input. The clock pins' slew is at most
31.3 ps at TT, and the port registers stand within 9.2 ps of the mean.

The lane's flow keeps 10 ps of hold margin at both corners because hold
inside the lane reads 4 to 6 ps worse when the top is timed flat. Flat
timing across the levels (Top 08) reads +8.2 ps of hold at FF between
registers.

DRC windows
-----------

The sign-off command checks DRC on 36 of the lane's windows, drawn by
``--seed``. Since the lane is placed eight times, further seeds were drawn
until every window that the command draws had been checked in a full run.

Which windows a seed draws was read from the clips that the command writes
before it runs the deck. Seeds 6 to 90 were started and stopped once their
clips were written, and each clip was identified by a hash of its shapes
(the GDS files carry dates); a full run and a stopped run of seed 44 gave
the same 36 clips. Across the 90 draws the command drew 120 different
windows, and the draw is not uniform: seven windows came up in one draw of
90 and the count was still rising at the end (116 after 64 draws, 120
after 83). The full runs of seeds 1 to 5 checked 86 of them. Further seeds
were chosen so that together they hold every one of the 120, and each was
run in full with ``signoff run signoff/spb_lane.toml --only drc --seed N``:

====================================== ======== ===========================
seeds run in full                      windows  result
====================================== ======== ===========================
1 (the sign-off run), 2, 3, 4, 5       86       PASS, 0 violations each
6, 10, 12, 14, 15, 17, 20, 34, 35, 36, 120      PASS, 0 violations each
38, 40, 44, 47, 54, 66, 67, 78, 81
====================================== ======== ===========================

Every window of the 120 was checked at least once, most of them several
times.

Not checked
-----------

- The command reports 126 windows for the lane, but none of 90 seeds drew 6
  of them. Those 6 windows were never checked, and which area they cover
  was not found. Since new windows still turned up after 80 draws, more
  seeds may find them.
- The SRAM paths rest on the typical-only ``fakeram_256x64`` view.
