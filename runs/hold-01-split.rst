Hold 01: what the hold cells serve, why, and the fix
====================================================

The design of lane-02 and top-06 carried many hold cells. The lane had 5,214
of its 37,417 cells, the top 9,078 of its 30,794. ``make lane-hold-split`` and
``make top-hold-split`` find the cells that the hold repair inserted (it
names them ``hold<N>``) in any database of a level from the clock tree on.
Each cell is classed by the worst hold path through it at FF, and every hold
check below the repair's target at FF and SS is taken apart from the
timer's full clock-expanded report. The target is the margin that each
level's repair aims at, 10 ps in the lane and 5 ps at the top, with the
SDC's 8 ps of hold uncertainty inside the slack.

Both make targets ran on the tree stage of each level (``10_clock_tree``,
before any hold repair, placement parasitics) and on the finished stage
(``14_finish``, extracted parasitics), with ``HOLD_DB`` naming the database
and, at the top, ``LANE_VIEWS`` naming the lane views that the top was
built with. The top's tree stage was also run at 10 ps. Each run took about
10 s on four threads.

A path is a scan hop when it runs from a register output through buffers to
a scan input (``SI``, or a lane's ``scan_in`` at the top). It is a port path
when it starts at an input port or ends at an output port. Every other path
is functional and ends on a ``D`` pin, an SRAM input or a clock gate enable.

Hold cells by class
-------------------

Power is per instance, from the timer's default input activity propagated
through the logic, with no activity file. At the top it leaves out the
lanes, whose views carry no power.

======= ============ ======= ========== ============ ============
level   class        cells   area (um2) SS power     FF power
                                        (uW)         (uW)
======= ============ ======= ========== ============ ============
lane    scan hop     3,541   215.9      348.0        561.6
lane    functional   1,467   112.1      804.2        1,279.9
lane    port         206     17.4       12.9         20.7
lane    total        5,214   345.4      1,165.0      1,862.2
top     scan hop     1,099   74.4       162.0        264.5
top     functional   3,611   254.5      767.9        1,231.8
top     port         4,368   354.6      592.5        946.3
top     total        9,078   683.5      1,522.4      2,442.6
======= ============ ======= ========== ============ ============

The hold cells take 6.7% of the lane's cell area (5,140 um2 without macros,
taps and fillers) and 2.6% of its power at FF. At the top they take 16.6%
of 4,124 um2 and 8.0% of the power of the top's own cells. Of the lane's
functional cells, 1,008 sit on SRAM inputs.

The delay cells (``HB*``) are not all hold cells. Port buffers and setup
repair also chose ``HB1xp67`` as a plain buffer (``inputN``, ``outputN``,
``rebufferN``), and 773 such cells remain in the lane and 2,515 at the top.
The top's tree stage already had 2,994 of them, before any hold repair. The
11,458 hold buffers given in Top 05 (clock tree, routing and GDS), Results,
count every ``HB*`` cell, and most of the real hold cells at the top are on
port and functional paths, not on scan paths.

Before and after repair
-----------------------

======= ================ =========== =========== ========== =========== ==========
level   database         FF below    FF below 0  SS below   SS below 0  hold cells
                         target                  target
======= ================ =========== =========== ========== =========== ==========
lane    10_clock_tree    3,064       959         670        515         0
lane    14_finish        4           0           0          0           5,214
top     10_clock_tree    2,458       2,121       1,781      1,690       0
top     14_finish        0           0           0          0           9,078
======= ================ =========== =========== ========== =========== ==========

At 10 ps the top's tree stage has 3,056 endpoints below target at FF and
2,113 at SS, and the finished top has 23 at FF (worst +5.4 ps). Of the
lane's 2,479 scan hops below target at FF, 2,040 meet hold and miss only
the 10 ps margin.

Causes
------

Each check below target is put down to the first single term that would
lift it to the target, in this order: pessimism that the timer leaves on
the common clock path, the 5% derates on the divergent clock paths, the
whole divergent skew, the capture pin's hold time, skew and hold time
together. A check that none of them lifts has a data path shorter than the
uncertainty and the target. The decomposition closes on the reported slack
to 0.002 ps for every check. The derate penalty is the SDC's 5% taken back
out of each divergent part. A session without derates gave the same
nominal slack to 0.1 ps on 40 of the lane's scan hops.

======= ==== ============ ====== =========== ========== ====== ========== =========
level   run  class        checks common path derate     skew   skew and   fast data
                                 pessimism   alone             hold time  path
======= ==== ============ ====== =========== ========== ====== ========== =========
lane    FF   scan hop     2,479  0           1,957      522    0          0
lane    FF   functional   348    0           52         64     224        0
lane    FF   port         237    6           0          1      25         205
lane    SS   scan hop     145    0           145        0      0          0
lane    SS   functional   294    0           3          291    0          0
lane    SS   port         231    7           2          17     92         113
top     FF   scan hop     397    0           322        75     0          0
top     FF   functional   525    0           525        0      0          0
top     FF   port         1,536  582         40         0      590        324
top     SS   scan hop     204    0           204        0      0          0
top     SS   functional   115    0           115        0      0          0
top     SS   port         1,462  733         87         128    514        0
======= ==== ============ ====== =========== ========== ====== ========== =========

The capture pin's hold time alone lifts 8 checks (lane SRAM inputs at FF)
and none elsewhere, so its column is left out.

Scan hops. A typical failing lane hop joins two coefficient rows 1.8 um
apart whose clock gates hang on different branches of the tree, four
levels below the last buffer that both clocks pass:

.. code-block:: text

   Startpoint: u_coef.g_row[15].row[19]$_DFFE_PP_
   Endpoint: u_coef.g_row[10].row[0]$_DFFE_PP_
     28.079   52.470 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     13.049   93.051 ^ u_coef.g_row[15].u_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
      1.269  111.880 ^ u_coef.g_row[15].row[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     33.138  145.018 v u_coef.g_row[15].row[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.143  145.160 v u_coef.g_row[10].row[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     33.493   61.421 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     16.525  111.188 ^ u_coef.g_row[10].u_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
      1.774  134.363 ^ u_coef.g_row[10].row[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -8.951  133.412   clock reconvergence pessimism
      6.728  140.140   library hold time
              5.020   slack (MET)

The medians of the lane's failing hops at FF are the same picture. The data
path is the flop's own clock to ``QN`` (33.0 ps) with 0.1 ps of wire over a
1.4 um hop. Against it stand the uncertainty, 6.7 ps of hold time at ``SI``
and 13.6 ps of effective skew, of which 5.6 ps is nominal and 9.6 ps is the
derate on 88 ps (launch) and 104 ps (capture) of divergent clock. At the
top the failing hops part 9 levels up (209 and 239 ps at FF) and the derate
alone is 22.7 ps, 37.5 ps at SS, where 183 of 204 hops miss hold outright.

- The hold time of ``SI`` is not a cause. It is 6.7 ps in the lane against
  6.1 ps at ``D``, 5.8 ps at the top against 4.9 ps, and it lifts no scan
  hop by itself.
- Hop length is not a cause. The failing hops are short (median 1.4 um)
  and their wire adds 0.1 ps, but short hops fail as often as longer ones
  (36% below 2 um and 50% from 2 to 5 um in the lane).
- The clock relation decides. No hop whose two flops share a leaf net is
  below target at either level, and nearly all failures join flops under
  different clock gates:

======= ====================== ====== ============ ===== ============
level   clock relation         hops   below target share median slack
                                      at FF              at FF (ps)
======= ====================== ====== ============ ===== ============
lane    same leaf              2,666  0            0%    +20.1
lane    same gate, other leaf  232    12           5.2%  +15.9
lane    other gate             3,509  2,466        70.3% +7.6
lane    ungated, other leaf    17     1            5.9%  +18.9
top     same leaf              4,128  0            0%    +15.4
top     same gate, other leaf  522    0            0%    +13.0
top     other gate             722    390          54.0% +4.5
top     ungated, other leaf    36     7            19.4% +17.4
top     lane pin               81     0            0%    +122.0
======= ====================== ====== ============ ===== ============

So 3,758 of the lane's 6,424 hops (58%) and 1,280 of the top's 5,408 hops
between its own flops (24%) cross leaf nets, and these carry every scan hop
failure. In the lane the share below target climbs with the depth at which
the two clock paths part, from 4.7% one level up to 84.2% five levels up.
At the top it reaches 96.3% eleven levels up. The stitch walks rows of
flops by position, and neighbouring flops belong to different clock gates,
which the tree builds as separate subtrees.

Functional paths. In the lane, 296 of the 348 functional checks at FF are
SRAM inputs, 256 of them write data. The SRAM asks 50 ps of hold, and its
own clock buffer on the leaf puts its clock a nominal 43 ps after the
registers' clocks. At the top all 525 functional checks at FF are lifted
by the derate alone. They run from
``skid_part`` to ``out_part`` (and on to the next slice) inside the record
slices' skid buffers, where the two clock gates of one group hang on
branches that part 11 to 12 levels up, 277 ps (launch) and 309 ps
(capture) at FF with a 29.6 ps derate penalty.

Port paths. At the top, 1,527 record input bits (data and valid) are below
target at FF, with a median slack of -36 ps. Their 0 ps minimum input delay
counts from a register's clock pin at the mean arrival, 350 ps into the tree
at FF, and the timer applies the early derate to that whole path and gives
none of it back. That leaves a median 36.1 ps of common path pessimism at FF
and 56.4 ps at SS, against a median data path of 28 ps through the input
buffer. The lane's inputs have the same 0 ps budget but only 3.5 ps of such
pessimism, and the 205 checks that no single term lifts have a median data
path of 2.5 ps.

Fix
---

The split gave each level its own cause, so each got its own fix.

- Scan hops, both levels. The chains are threaded again in the clock-tree
  stage, once the leaves exist. In the lane
  (``stitch_scan_chains_by_leaf`` in ``flow/common/scan.tcl``) each leaf's
  flops follow each other, nearest first, the leaves are walked in strips
  of x, and the walk is cut into the eight chains of equal length. At the
  top (``flow/top/scan_chains.tcl``) the stitch of stage 7 runs again and
  takes, at each end of a growing chain, an element on that end's leaf
  while one is left. Chains stay one clock each, the rule that no chain
  ends on a synchronizer's first stage is kept, and the top's scan ports
  keep their port buffers.
- Functional paths at the top. In the clock-tree stage each skid buffer's
  output-register gate moves onto its skid-register gate's leaf, so the two
  clock paths part only below that leaf (13 of 22 groups moved).
- Ports at the top. The record inputs keep their 0 ps minimum input delay,
  which the limits lock, and the pessimism on the reference clock path is
  the timer's. Only the hold buffers on record inputs that the global
  routes no longer need are taken out (Top 07, record port paths).
- SRAM inputs in the lane were left as they are, since their clock point
  decides the accumulator loop's setup.

Before and after
----------------

Cells named ``hold<N>`` in the routed databases, split by ``make
lane-hold-split`` and ``make top-hold-split`` as above (power per
instance, default activity). Before is lane-02 and top-06, after is Lane 03
and Top 08.

======= ============ ============= ============= ============== ==============
level   class        cells before  cells after   area (um2)     SS / FF power
                                                 before, after  after (uW)
======= ============ ============= ============= ============== ==============
lane    scan hop     3,541         238           215.9, 14.1    24.0 / 38.9
lane    functional   1,467         962           112.1, 69.2    346.6 / 546.4
lane    port         206           178           17.4, 14.8     9.4 / 15.2
lane    total        5,214         1,378         345.4, 98.2    380.1 / 600.5
top     scan hop     1,099         255           74.4, 16.1     29.8 / 48.3
top     functional   3,611         1,811         254.5, 124.2   251.7 / 410.1
top     port         4,368         4,206         354.6, 330.4   308.1 / 500.1
top     total        9,078         6,272         683.5, 470.8   589.6 / 958.5
======= ============ ============= ============= ============== ==============

Over the block (eight lanes and the top) the hold cells fall from 50,790 to
17,296. Of the lane's 6,424 scan hops 6,132 now join flops on one leaf, and
141 are below the 10 ps target at the tree stage, against 2,479. At the top
63 hops between gates and 161 functional checks are below 5 ps, against
390 and 525.

The cost is scan wire. The lane's hops add up to 16,254 um at the tree
stage against 9,756 um before, and the lane's routed wire grew from 156,930
to 166,310 um (sign-off figures of lane-02 and Lane 03). The top's hops
shortened from 21,040 to 19,668 um. Setup and hold at sign-off did not get
worse: the lane reads +46.4 ps and +7.5 ps, the top +16.8 ps and +8.1 ps
(Lane 03, Top 08).

Not checked
-----------

- Timing in this split is the flow's own, with placement parasitics at the
  tree stage and the stage's SPEF after routing, not the sign-off
  command's. TT was not run.
- Power uses the default activity, not the bench's workload.
- A hold cell is classed by one path, the worst at FF through it. A cell
  that also serves other endpoints counts once, in that path's class.
- The top's port cells are most of what is left. They follow from the
  locked minimum input delay and the reference clock's pessimism, and no
  fix of the cause was tried.
- The script stops on a missing database, on a database of the other level
  (the top's constraints name ports that the lane lacks), and on any line
  of the timing report that it does not know. The last was seen on the
  report line for a corner with no path, which it now handles.
