Power 01: baseline of release 1.0's ECO'd levels
================================================

This run measured the ECO'd lane (``spb_lane_eco``) and the ECO'd top
(``spb_top_eco``) of release-1.0, the clean-clone ``make release`` build,
so that a later release can be set against them with the same scripts.
Every figure below comes from that build and its sign-off runs. Nothing
was rebuilt: the scripts read the routed databases, netlists and SPEF
files, the lane's ECO'd views and each sign-off run's ``report.json`` and
``power/instances.tsv``.

The measurements are make targets of their own (``measure-power``,
``measure-hold``, ``measure-insertion``) with the build, stage and
sign-off folders as variables. ``measure-bad`` runs each of them on a
faulty input, which must fail.

Power by group
--------------

``make measure-power`` runs the power script on each level. It puts every
instance of the sign-off run's ``instances.tsv`` into one group. The clock
tree is walked back from every clock pin through buffers and clock gates,
so the lane's four ``sram_clock_buffer`` cells count with the tree. Hold
repair cells are those named ``hold<N>``, and port buffers are named
``inputN`` and ``outputN``. Each SRAM adds the 2.5 mW of the lane's
``[power.macro_mw]`` limit to its instance power, and at the top each lane
counts with the power of the lane's own sign-off run.

The power is that of sign-off's workload run at TT in the functional mode
(``290.6 mW on the run test=workload, mode func, corner TT``). Figures in
mW:

======================= ========= ========== ========= ==========
group                   lane      lane       top       top
                        cells     power      cells     power
======================= ========= ========== ========= ==========
SRAM macros             4         15.643     none      none
SRAM fixed addition     none      10.000     none      none
lanes                   none      none       8         280.654
clock tree              358       1.563      533       2.035
clock gates             57        0.089      47        0.052
hold repair             1,434     0.124      6,275     0.941
flops                   6,432     4.391      5,441     2.853
port buffers            332       0.047      716       0.198
other logic             25,683    3.224      15,306    3.901
fill and tap            121,544   0          1,013,757 0
total                   155,844   35.082     1,042,083 290.634
======================= ========= ========== ========= ==========

The groups add up to the sign-off figures, which the script checks to
0.001 mW:

================================== ========== ==========
sign-off figure                    lane       top
================================== ========== ==========
``power_mw``                       35.082     290.634
``internal_power_mw``              20.376     5.378
``switching_power_mw``             4.149      4.552
``leakage_power_mw``               0.557      0.050
``clock_power_mw``                 1.652      2.086
``sequential_power_mw``            4.391      2.853
``combinational_power_mw``         3.395      5.040
``macro_power_mw``                 25.643     280.654
================================== ========== ==========

- ``macro_power_mw`` of the lane is the four SRAM instances (15.643 mW)
  plus 4 x 2.5 mW. At the top it is 8 x 35.082 mW, the lane run's
  ``power_mw``. The lane rows of the top's ``instances.tsv`` carry 0 W.
- ``clock_power_mw`` equals the clock tree and the clock gates at both
  levels, and ``sequential_power_mw`` equals the flops.
- ``combinational_power_mw`` is the rest: hold repair, port buffers and
  other logic.

Of the lane's own cells outside the SRAMs (9.44 mW), the flops take 47%,
the clock tree and gates 17.5% and the hold cells 1.3%. At the top the lanes
take 96.6% of the power, and the hold cells 9.4% of what is left.

Hold cells
----------

``make measure-hold`` runs the hold split of runs/hold-01-split
(``lane-hold-split`` and ``top-hold-split``) on each level's
``4_finish.odb``, with the top timed against the ECO'd lane's views. The
count that gives the block total is the cells named ``hold<N>`` in the
routed netlist, the same set that the split reads from the database.
Counting delay cells (``HB*``) instead gives 2,155 in the lane and 9,173 at
the top, since the hold repair also uses ``BUFx2`` and other repairs use
``HB1xp67``.

Each cell is classed by the worst hold path through it at FF, with the
ECO's extracted parasitics:

============ ========= ======== ================= =========================
class        lane      top      block (8 lanes    frozen lane, top
                                and top)          (runs/hold-01-split)
============ ========= ======== ================= =========================
scan hop     240       250      2,170             238, 255
functional   1,015     1,818    9,938             962, 1,811
port         179       4,207    5,639             178, 4,206
total        1,434     6,275    17,747            1,378, 6,272
============ ========= ======== ================= =========================

.. code-block:: text

   1434 cells named hold<N>. 870 other delay cells (HB*) are not counted.
   6275 cells named hold<N>. 2915 other delay cells (HB*) are not counted.
   hold cells: lane 1434 (x8), top 6275, block 17747

The ECO added 56 hold cells in each lane and 3 at the top, 451 over the
block. The frozen cells keep their names (``hold7917`` to ``hold7972`` are
the lane's new ones). The new lane cells are 55 ``BUFx2`` and one
``BUFx4``. By class the lane gained 53 functional, 2 scan-hop and 1 port
cell. The top lost 5 scan-hop cells and gained 7 functional and 1 port
cell, because a cell's class follows its worst path at FF, which the ECO's
timing moved. Which class each new cell itself serves was not listed. The lane's hold cells take
102.3 um2 and the top's 471.1 um2.

After the ECO the lane has 2 endpoints below its 10 ps repair target at FF
(worst +8.3 ps, a port path to ``D``) and none at SS. The top has none
below its 5 ps target.

Clock insertion
---------------

``make measure-insertion`` times each level alone in the timer (``sta``),
one corner a session, from the routed netlist, its SPEF, the functional
SDC with propagated clocks and the LVT libraries of the corner. The top
also reads the SLVT logic libraries and the ECO'd lane's view of the
corner. Each sink's arrival is taken midway between the early and late
rising arrival, as sign-off averages it. A lane's clock pin is measured at
the pin, without the lane's own tree. Figures in ps:

======= ======= ======== ========================= ======= ======= =======
level   corner  clock    sinks                     min     mean    max
======= ======= ======== ========================= ======= ======= =======
lane    SS      clk      6,360 registers           187.5   193.4   204.0
lane    SS      clk      4 SRAM clock pins         256.4   258.2   260.1
lane    SS      ring_clk 72 registers              92.5    94.3    96.3
lane    FF      clk      6,360 registers           105.4   111.0   118.1
lane    FF      clk      4 SRAM clock pins         146.4   148.3   150.4
lane    FF      ring_clk 72 registers              53.4    54.9    55.7
top     SS      clk      5,341 registers           494.6   521.0   538.5
top     SS      clk      8 lane clk pins           287.2   297.8   310.0
top     SS      ring_clk 100 registers             402.7   414.3   423.4
top     SS      ring_clk 8 lane ring_clk pins      332.6   339.5   343.8
top     FF      clk      5,341 registers           298.5   321.4   333.4
top     FF      clk      8 lane clk pins           183.6   193.3   205.4
top     FF      ring_clk 100 registers             255.4   266.1   271.9
top     FF      ring_clk 8 lane ring_clk pins      214.4   222.8   226.7
======= ======= ======== ========================= ======= ======= =======

The SRAM clock pins sit 65 ps (SS) after the lane's registers, behind
their own clock buffers. The lanes' pins at the top sit 223 ps (SS)
before the top's registers, because the lane's view carries 158 ps of
internal clock latency.

Against sign-off's ``clock_latency_ns`` (the mean arrival of ``clk`` at
SS) and its arrival figures:

============================ ============ ============ ===========
figure                       sign-off     this run     difference
============================ ============ ============ ===========
lane, clk, SS                191.2        193.4        +2.2
lane, clk, FF                110.1        111.0        +0.9
lane, ring_clk, SS           93.1         94.3         +1.2
top, clk, SS                 537.6        521.0        -16.6
top, clk, FF                 336.8        321.4        -15.4
top, ring_clk, SS            430.4        414.3        -16.1
============================ ============ ============ ===========

The lane agrees within 2.2 ps. At the top, sign-off reads 15 to 17 ps
later, between this run's mean of the midway arrivals and its mean late arrival
(558.3 ps at SS). The mean late arrival is the same as the top's clock
report in runs/release-1.0 (``clk top 5341 ... 558.3``). Which sinks or arrivals sign-off averages at the top was not traced, so the
cause of the gap is open.

How to run it again
-------------------

On a build of release 1.1 in ``build/release-1.1``:

.. code-block:: text

   make measure-power measure-hold measure-insertion MEASURE_BUILD=build/release-1.1 \
     MEASURE_STAGE=14_finish MEASURE_LANE_DIR=build/release-1.1/spb_lane \
     MEASURE_TOP_DIR=build/release-1.1/spb_top \
     MEASURE_LANE_SIGNOFF=build/release-1.1/signoff/spb_lane_1_1 \
     MEASURE_TOP_SIGNOFF=build/release-1.1/signoff/spb_top_1_1

The lane views default to ``spb_lane/views`` of that build. Until the
Makefile includes ``scripts/measure.mk``, add ``-f Makefile -f
scripts/measure.mk``. This run used ``MEASURE_BUILD`` set to the release
build, ``MEASURE_OUT=build/measure/release-1.0`` and the ECO defaults
(``spb_lane_eco``, ``spb_top_eco``, ``4_finish``).

Run times were 3 s (lane) and 15 s (top) for the power groups, 5 s and 8 s
for the hold splits, and 2 minutes 22 seconds for the four insertion
sessions, on four threads.

Bad inputs
----------

``make measure-bad`` passed. Each case failed with its own message:

.. code-block:: text

   power-truncated: ... instances_truncated.tsv:4: 3 fields, not 6
   power-unparsed: ... instances_unparsed.tsv:3: unparsed line: hold101 HB1xp67_ASAP7_75t_L n/a ...
   power-no-figures: ... report_no_power.json: figures lack internal_power_mw, ...
   power-rows-missing: 155843 netlist instances have no power row (first ['FILLER_0_1000']) ...
   hold-no-count: FAIL hold cells: no count in a hold split of tests/cases/measure/hold_no_count
   hold-no-database: [ERROR FLW-0200] no database .../tests/cases/measure/missing.odb
   insertion-no-spef: FAIL clock insertion: no file tests/cases/measure/missing.spef
   insertion-no-clock: FAIL clock insertion: tests/cases/measure/no_clock.sdc defines no clock

Not run or not checked
----------------------

- The frozen levels were not measured here. Their hold counts come from
  runs/hold-01-split.
- Power is sign-off's at TT on the workload. The hold split's own power
  (default activity, SS and FF) is in its reports but not used here.
- The gap of 15 to 17 ps between sign-off's clock arrival at the top and
  ours was not explained.
- Clock insertion was run in the functional mode only, and at SS and FF,
  not TT.
- The scripts have not been run on release 1.1, whose build does not
  exist yet.
