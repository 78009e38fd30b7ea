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

Correction (runs/power-04): the +85.1 ps session and the 47 ps between the
two references were read without wires: the layout tool's extraction
reaches its timing only when asked to (tools/README.rst), and that session
did not ask; the 47 ps compare a clock without wires with sign-off's. Read again on the kept build with its extracted wires, the
flow's reference register gives ``rec4_data[66]`` +31.5 ps at SS, a
reference chosen on estimated wires +21.0 ps, and sign-off +14.2 ps; the
record input's FF hold reads +52.6 ps there.

The top's hold cells rose from 5,885 (``e52a302``) to 8,541 with no change
of the top's own flow: the block has 19,269 (8 x 1,341 + 8,541) against
release 1.0's 17,747 and the 8,870 target.

A clean clone
-------------

A clean clone of ``1890761`` (empty build folder, empty HOME) ran ``make
signoff SIGNOFF_FLAGS="--release --record"`` from 22:02 UTC, meant as the
release and its record in one run. The sign-off command refused both
configurations at once ("CI and releases compare figures with the record;
write it in a run of your own"), and the make went on with its builds and
own steps. Its lane and top DEFs were equal to the byte to those of the
checkout's build of the same commit, the routed checks, flat timing (four
runs), scan shift, reset and both equivalence proofs passed, and the Vt
check failed on 147 banned instances in the lane, which led to the fix
above. The clone's run was stopped after that.

Sign-off runs
-------------

Full runs with ``--record`` on the build of ``30c2062``:

- ``spb_lane_1_1``: SIGNOFF PASS, 29 checks, setup +57.2 ps at SS (goal
  +45.4 ps), hold +7.8 ps at FF, 22.63 mW, 33,817 placed cells, IR 0.27%,
  mutants 96.7% with survivor 15, coverage 100% of lines and 99.2% of
  branches.
- ``spb_top_1_1``: SIGNOFF OPEN, 30 checks passed, goals open on setup at
  SS (+14.2 ps against +20.3 ps, listed); block power 191.87 mW, hold
  +5.5 ps at FF, 29,794 placed cells (block 300,330), IR 1.17%, DRC on its
  drawn windows and LVS passed, levels passed on the lane's PASS.

Own steps of ``make signoff`` on the same build, run one after the other
(23:27 to 00:29 UTC, ``make measure`` and ``measure-bad`` at 00:19) beside
the top's sign-off run, not as one make; all passed:

- routed checks: lane +55.7 ps setup SS, +8.5 ps hold FF (flow timing),
  top +26.1 ps and +5.8 ps, no router marker, no unrouted net;
- flat timing between registers: func SS +49.5 ps setup, +25.0 ps hold;
  func FF +5.8 ps hold; shift SS +868.5 ps, FF +7.1 ps hold;
- clock report, floorplan and scan checks, scan shift through all 24
  chains, four-state reset, Vt and banned count (lane 0 SLVT, top 10.29%,
  no banned instance), release 1.0's frozen netlists failing the banned
  count as they must;
- equivalence of both routed netlists: EQUIVALENT;
- release 1.0 rebuilt byte for byte (``make release-1.0-rebuild-check``);
- the top's views against flat timing at SS, TT and FF: 0 faults in 5,128
  arcs and 1,399 ports at each, and both faulty views failing (2 and 4
  faults);
- ``make measure``: the figures below, each equal to the sign-off report's
  sum where both give it; ``make measure-bad`` failed each measurement on
  its bad input as it must.

Measurements (``make measure``):

=================================== ============ ===============
figure                              1.0 ECO'd    1.1 (this build)
=================================== ============ ===============
lane power                          35.08 mW     22.63 mW
lane SRAM instances                 15.64 mW     3.41 mW
lane clock tree and gates           1.65 mW      1.62 mW
lane flops                          4.39 mW      4.35 mW
top's own cells                     9.98 mW      10.87 mW
top clock tree and gates                         1.95 mW
hold cells, lane (each)             1,434        1,341
hold cells, top                     6,275        8,541
hold cells, block                   17,747       19,269
lane registers' insertion, SS mean  193.4 ps     185.7 ps
lane SRAM clock pins, SS mean       258.2 ps     163.3 ps
top registers' insertion, SS mean   521.0 ps     592.0 ps
top registers' insertion, FF mean   321.4 ps     351.3 ps
=================================== ============ ===============

Open
----

- The top's setup goal: the budget reference that the flow reads differs
  from sign-off's; a flow reading of the budgets as sign-off reads them,
  then the hold padding of the record inputs again, is the next step.
- The top's tree: mean insertion at SS 592.0 ps against 463.4 ps on the
  top of ``e52a302``, with the same flow. The top of ``a66f1dc`` rebuilt
  under ``build/exp-e52`` came out as before (5,885 hold cells, +47.5 ps
  by the flow) with a tree of depth 6 to 13 and 302.8 to 517.9 ps of
  latency at the tree stage; the kept top's tree has depth 8 to 15 and
  436.0 to 661.0 ps. The lane's LEF is the same to the byte and its clock
  pin capacitance differs by 0.003 fF, so the tree follows from the
  placement, which is timing driven on the lane's arcs. Not traced further.
- The block's hold cells, 19,269 against the 8,870 target.
- No ``make release`` of 1.1.

CI
--

A clean clone of ``1372cab`` (code as at ``30c2062``) ran ``.ci/run`` with
an empty HOME from 00:19 to 00:39 UTC: 30 passed, 0 failed, 19 min 42 s,
beside the views check and a rebuild of the top of ``a66f1dc``.
