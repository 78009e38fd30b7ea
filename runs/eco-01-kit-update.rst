ECO 01: the kit update applied to both levels
=============================================

The kit update was applied by ECO to the frozen databases of lane-03 and
top-08, which ``make`` builds unchanged from the frozen scripts. The ECO is
four stages a level in ``flow/eco/``, run by ``make lane-eco lane-eco-views
top-eco``. Every stage takes the banned list, the layer RC and the
extraction rules that ``make kit-update`` derives from the installed kit
(runs/kit-update-01). Each level was signed off in its own configuration,
``signoff/spb_lane_eco.toml`` and ``signoff/spb_top_eco.toml``, which
include the same locked limits, extract every corner with the updated
rules and hold the layout to a ``[frozen]`` table.

Stages
------

1. Swap. Each banned instance of the 12 functions with a stronger drive
   takes the next drive in its own Vt flavor (``NAND2xp33`` to
   ``NAND2xp5``, ``NOR2xp33`` to ``NOR2xp67``). Where the new cell has the
   same width and pin shapes its wires stay. Each instance of an xp33-only
   function is rebuilt from two allowed cells: the second keeps the old
   name and place, the first (``eco_rebuild_N``) drives it. A changed cell
   that fits where it stands keeps its place, and the others are legalized
   with every unchanged cell locked. The wires of every net whose pins
   changed are removed and the nets are routed again globally.
2. Repair. Setup and hold are repaired on global routes with the updated
   RC and allowed cells only. Cells that the repair does not change keep
   their places, and the clock tree is not touched.
3. Detailed route. The router completes the nets without wires, and the
   markers it leaves beside changed pins are mended on the routed design.
4. Finish. Fill, the database, DEF and netlist, and extraction with the
   updated rules.

=============================================== ================= ================
change                                          lane              top
=============================================== ================= ================
banned instances swapped to the next drive      11,675            5,380
of them in place, wires kept                    2,028             3,042
banned instances rebuilt from two cells         242               6
changed cells placed beside their old place     2,658 of 10,131   42 of 2,350
cells resized by repair                         2,453             126
hold buffers added                              56                3
sign-off's frozen figures: added, removed,      786, 248,         9, 0,
resized, moved cells                            13,084, 3,630     5,511, 102
nets rerouted (sign-off's frozen figure)        17,337            7,098
=============================================== ================= ================

The rebuild table (``flow/eco/rebuilds.txt``) is checked against the kit's
Liberty functions by ``make eco-rebuilds-check``: all 18 rebuilds have
their xp33 cell's truth table over every input value, including the nine
that neither level uses. A copy with two faulty rows fails it
(``make eco-rebuilds-bad``). The kit's LEF has no antenna rules, and the
antenna check after each detailed route found none.

The rebuilt functions in the lane were ``A2O1A1I`` (147, as ``AO21`` into
``NAND2``), ``OAI322`` (42, ``OR3`` into ``OAI221``), ``OAI32`` (19),
``AOI32`` (17), ``OAI321`` (6), ``AOI321`` (4), ``OAI311`` (4), ``OAI331``
(2) and ``OAI33`` (1). At the top three ``A2O1A1I``, two ``AOI32`` and one
``OAI331`` were rebuilt.

What failed on the way
----------------------

- The swap alone took the lane to -38.5 ps of setup at SS on global
  routes, from the stronger cells' larger inputs (6.27 pF more in the lane,
  as the specification estimated). Repair took it back to +41.3 ps there
  and +45.4 ps at sign-off.
- Repair moves cells that it does not change, and the clock tree, unless
  told not to. In the first lane round it moved 43 cells off sagging rails.
  Every repair now keeps other cells in place.
- At the top, setup repair first sized all cells together for area, made
  cells on paths that met smaller, and hold then took 1,878 buffers, whose
  global route overflowed by 13 gcell edges. Repair of failing paths alone
  with no downsizing left 1,600 buffers, all of them padding 1,064 ends that
  met hold but were near it. With that padding left out (a hold margin just
  under zero) repair added 3 buffers.
- The top's incremental global route of 11,330 nets after the swap left an
  overflow of 71 along the notch edge where the record buses come in, and
  29 tracks of it were still there at the next stage. A full global route
  after the swap clears it, gives new guides and leaves every detailed wire;
  the stage checks that the count of wired nets is unchanged.
- The lane's detailed route left two end-of-line markers on M2 at a flop
  pin (``net3725``); mending them on the routed design left none.
- The first ``[frozen]`` run of the lane failed its placement item on 3,668
  moved or removed cells. The rebuild now keeps the old instance's name and
  place for its second cell, and the exception names the classes of
  standard cells that the ECO moves (logic, registers, repair and port
  buffers). Macros, taps and the clock tree are held.
- The lane's fault test first failed: its patch edits the frozen
  configuration, so the ECO's configuration has its own copy of the patch.
- A make target that reached the lane through the top's detailed route
  rebuilt the frozen lane on eight threads (make hands a target's variables
  to its prerequisites). The top's stages now name their thread count each,
  and a check of every stage's input hash found the frozen build current.

Sign-off
--------

Both runs are full runs of the sign-off command with ``--record``; their
figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS spb_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 3878 changes
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 126 windows; --seed draws others

.. code-block:: text

   SIGNOFF PASS spb_top_eco: 31 passed; not applicable: antenna, faults, record
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 102 changes
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 366 of the die's 1829 windows; --seed draws others

The top's first full run stopped in its DRC check when the disk filled
(``Write error ... errno=28``), after 25 checks had passed. Old build
copies were removed and the run was repeated in full; the result above is
that second run.

Before and after
----------------

Setup is the worst at SS and hold the worst at FF, in each mode. Every
figure is the sign-off command's: before from lane-03 and top-08, after
from the runs above. TNS is 0 wherever the worst slack is positive.

======================================= ============= ============= ============= =============
figure                                  lane frozen   lane ECO      top frozen    top ECO
======================================= ============= ============= ============= =============
banned instances                        11,917        0             5,386         0
setup, func, SS (WNS)                   +46.4 ps      +45.4 ps      +16.8 ps      +20.3 ps
setup, shift, SS                        +158.6 ps     +132.4 ps     +263.7 ps     +237.0 ps
hold, func, FF                          +7.5 ps       +8.0 ps       +8.1 ps       +8.5 ps
hold, shift, FF                         +7.5 ps       +8.0 ps       +8.1 ps       +8.5 ps
TNS                                     0             0             0             0
placed cells                            33,758        34,296        28,309        28,318
cell area                               4,878.6 um2   5,083.6 um2   3,875.0 um2   3,891.6 um2
utilization (sign-off's)                76.8%         78.8%         57.1%         57.2%
static IR drop                          0.37%         0.42%         1.77%         1.81%
power on the sustained workload         34.4 mW       35.1 mW       284.8 mW      290.6 mW
SLVT share of cells (own check)         0%            0%            4.17%         4.45%
======================================= ============= ============= ============= =============

The frozen lane timed with the updated capacitance alone gave +36.2 ps and
the frozen top +8.6 ps (runs/kit-update-01), so the repair more than made
up for the added capacitance.

Flat timing across the ECO'd levels (``make top-eco-flat-timing``, both
netlists with the flow's extraction by the updated rules):

.. code-block:: text

   PASS flat func SS, between registers: setup WNS 36.1 ps, TNS 0.0 ps, hold WNS 26.3 ps
   PASS flat func FF, between registers: setup WNS 280.7 ps, TNS 0.0 ps, hold WNS 8.5 ps
   PASS flat shift SS, between registers: setup WNS 854.4 ps, TNS 0.0 ps, hold WNS 32.9 ps
   PASS flat shift FF, between registers: setup WNS 927.0 ps, TNS 0.0 ps, hold WNS 10.9 ps

Clock tree
----------

The ECO'd lane's clock arrives later at its registers: 191.2 ps against
187.2 ps at SS and 110.1 against 108.1 ps at FF (sign-off's mean arrival,
lane-03 and eco-01). The top's tree was not balanced again for these 2 to
4 ps. The top's own registers see the updated wire
capacitance on its longer tree: their mean arrival moved from 521.7 to
537.6 ps at SS and from 326.9 to 336.8 ps at FF. The registers on port
paths stay within sign-off's limit (port skew 26.4 ps against 27.7 ps
frozen), and flat timing across the levels, which sees both trees, passes
(below).

Own checks on the ECO'd levels
------------------------------

- Equivalence against the RTL (``make lane-eco-equivalence
  top-eco-equivalence``): both EQUIVALENT, which covers the rebuilt cells.
- Scan shift through all 24 chains of the ECO'd netlists (``make
  sim-scan-lane-eco sim-scan-top-eco``): BENCH PASS at both levels.
- Banned count and Vt (``make check-vt-eco``): 0 banned instances at both
  levels, SLVT 0% in the lane and 4.45% at the top, no SLVT flop, latch or
  clock gate. The same count fails the frozen netlists (``make
  check-banned-frozen-bad``: 11,917 and 5,386 banned).
- Routed checks (``make lane-eco-routed-check top-eco-routed-check``): no
  router marker, no unrouted net, no negative slack at SS or FF.
- Clock report of the ECO'd top (``make top-eco-clock-report``), func at
  SS, against the frozen top's:

  .. code-block:: text

     ports      clock     registers   worst offset (ps)   limit (ps)
     records    clk            2088              -32.5         35.7    (frozen -33.4)
     spectra    clk             148              -12.1         35.7    (frozen -12.6)
     ring       ring_clk        324               10.6        500.0    (frozen 11.4)

- Every own step of ``make signoff`` (18 steps, frozen and ECO'd) was run
  on this build one after the other, outside a clean checkout: all passed.
  The two flat timing steps took 29 and 26 minutes.

CI
--

A clean clone of commit ``f1aa410`` ran ``.ci/run`` with an empty HOME: 37
passed, 0 failed, in 30 minutes of steps with nothing else running. The
ECO steps, the rebuild check among them, took about 6 minutes of that. A
clone of ``b5ace95`` before it gave 35 passed, 0 failed, in 32 minutes
beside the top's sign-off run. A clone before it failed
the lane ECO's equivalence step with no proof after 798 s, while the disk
was full; the same job passed at 28 s in the next clone and twice more on
the first clone's own inputs (20 and 22 s).

Not checked
-----------

- Sign-off's DRC ran on the windows it drew. On the ECO'd lane five more
  draws (``--only drc --seed N`` for seeds 2 to 6, 36 of 126 windows each)
  passed; the draws overlap, and how many windows they cover together was
  not counted. The ECO'd top was checked only on the 366 of 1,829 windows
  of its sign-off run.
- The lane's ``[frozen]`` exception allows logic cells, registers, repair
  and port buffers to move, and the top's logic cells and repair buffers.
  The ECO moved 3,630 of them in the lane; where a moved cell went was not
  checked beyond legality.
- SRAM path figures rest on the kit's typical-only view and are estimates.
