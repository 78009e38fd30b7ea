Power 03: release 1.1, setup repaired on routed wires
=====================================================

Release 1.1's lane missed its setup goal at sign-off (+43.6 ps against the
+45.4 ps of release 1.0's ECO'd lane, runs/power-02) on the multiplier
array, ``u_coef.operand`` to ``u_array.partial_low``. This record covers
the attempts that followed, the change that the flow kept, the top that
was built again against the new lane, and the sign-off runs on it.

Trial builds were made under ``build/exp-*`` with the flow of the commit
named, and timed by the sign-off command with ``--only timing`` and an
own ``--out`` on a copy of ``signoff/spb_lane_1_1.toml`` whose file paths
named the trial build. Flow figures are the layout tool's own timing.

The array path
--------------

On the lane of ``a66f1dc`` the worst path at SS launches from the operand
registers, whose clock gate hangs one leaf below the root, and is captured
by the partial-product registers, whose gate the tree builder hung on the
root buffer: capture about 38 ps before launch. The paths that the partial
products launch into the products had 77 ps of slack, the operand
registers' inputs 117 ps.

Attempts
--------

================================================= ==================== ==================
attempt                                           lane setup at SS     effect
================================================= ==================== ==================
1 to 3 (runs/power-02): repair at the global      +43.6 ps (sign-off)  database unchanged
route on all paths, margins of 45 ps
4: one BUFx2 ahead of the partial-product gate's  +36.0 ps (flow,      hold repair put a
clock pin (useful skew, about +20 ps of capture)  array), +32.7 ps     40 ps cell behind
                                                  (flow, lane)         an operand register
5: 4 with setup and hold repaired again on the    +43.7 ps (sign-off)  worst moved to the
routed lane (margins 55 ps and 10 ps)                                  ``spec_ready`` gates
6: routed repair alone (55 ps and 10 ps)          +56.9 ps (sign-off), 623 hold cells;
                                                  hold FF +12.0 ps     top failed (below)
7: routed repair alone, hold margin -1 ps         +56.9 ps (sign-off), no hold cell
                                                  hold FF +7.9 ps      added
================================================= ==================== ==================

Attempt 5 with ``-all_gains`` changed nothing: its second round was undone
for too little gain either way. The useful-skew buffer was taken out of the
flow again.

Attempt 6's lane met the goal, but its repair padded every hold path under
10 ps on extracted wires, many of them the lane's port paths: in the lane's
SS view the setup arcs of ``scan_in[2]`` grew by 80 ps and of ``rec_data``
inputs by up to 29 ps. The top built against those views routed with
-0.0 ps of setup and -10.0 ps of hold at SS and -3.9 ps of hold at FF by
the flow's timing. With a hold margin of -1 ps (attempt 7) the repair
mends only hold misses; the lane's setup and hold arcs then moved by at
most 1.5 ps, except ``spec_ready``'s setup, 15 ps shorter.

The flow keeps attempt 7: ``ROUTED_SETUP_MARGIN_PS=55`` and
``ROUTED_HOLD_MARGIN_PS=-1`` in release 1.1's settings, after the lane's
detailed route (``flow/lane/13_detail_route.tcl``). The repair extracts with
the updated rules, resizes 363 cells, routes the changed nets again, and
undoes its second round for too little gain.

A Vt check on a clean clone (below) then found 147 banned xp33 cells in
the lane: the detailed route stage had set no list of cells that may not
be used, and the routed repair drew on the whole library. The stage now
gives the repair the flow's list (commit ``30c2062``); the repair then
resized 304 cells, reached +53.5 ps by its own reading, and no banned cell
is left (``make check-vt``).

The top
-------

The top is built against the lane's views, so every lane change builds it
anew, and its tree, placement and repairs came out differently each time.

==================================== ========= ========= ========= ==========
top built against                    flow SS   sign-off  sign-off  hold cells
                                     setup     SS setup  FF hold   (top)
==================================== ========= ========= ========= ==========
lane of ``e52a302`` (runs/power-02)  +47.5 ps  +46.4 ps  +3.4 ps   5,885
lane of attempt 6                    -0.0 ps   not run   not run   not counted
lane of attempt 7                    +26.4 ps  +18.8 ps  +6.6 ps   7,375
same, top repaired on routed wires,  +34.0 ps  +17.7 ps  +1.9 ps   not counted
limits too (36 rounds, 27 minutes)
same, routed repair without limits   +31.6 ps  +20.5 ps  +6.6 ps   7,375
lane without banned cells, routed    +26.1 ps  +14.2 ps  +5.5 ps   8,541
repair without limits (kept)
==================================== ========= ========= ========= ==========

Sign-off figures in this table are from ``--only timing`` runs, except the
third row's, which come from the timing checks of a full run that was
stopped once the flow changed (its checks up to LVS had passed). The top's
setup goal (+20.3 ps, release 1.0's ECO'd top) is missed on the kept
build, and ``signoff/pending`` lists it.

Each time the worst setup paths at SS were record inputs into a pin
slice, and each carried two or three hold cells (up to 246 ps at SS). On
the kept build the worst, ``rec4_data[66]`` into lane 4's pin slice,
reads +14.2 ps at sign-off. On the routed top of the trial below, whose
flow figures equal the kept build's though its DEF differs, a layout
session extracted with the same rules read it at +85.1 ps, and the flow's
own final timing of the kept build at +34.3 ps with +68 ps of hold at FF. The two differ in the register that the port budgets count from:
the SDC takes the register nearest the mean clock arrival
(``at_mean_arrival``) when it is read, and sign-off's reference on that
path arrives 47 ps after the flow's at SS. The flow reads the SDC when a
stage is loaded, before it has wires. So the flow pads record inputs for
hold that sign-off does not ask for, and takes their setup for met where
sign-off does not. A trial that judged the record inputs' hold cells again
on the routed top, with the global route stage's rule, found no candidate,
because by the flow's reading every such path already had 60 ps of setup;
it was taken out of the flow. A reading of the budgets as sign-off reads
them was not built.

The top's hold cells rose from 5,885 (``e52a302``) to 8,541 with no change
of the top's own flow: the block has 19,269 (8 x 1,341 + 8,541) against
release 1.0's 17,747 and the 8,870 target.
