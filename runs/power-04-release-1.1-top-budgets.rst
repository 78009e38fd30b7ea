Power 04: release 1.1, the top's port budgets read on wires
==========================================================

Release 1.1's top missed its setup goal at sign-off: +14.2 ps at SS
against the +20.3 ps of release 1.0's ECO'd top (runs/power-03), on record
inputs into the pin slices that carried up to 246 ps of hold cells. This
record covers the reading of that miss, the three changes that release
1.1's top flow now makes, and the sign-off runs on the result.

Trial builds were made under ``build/exp-s8*`` from the commit before
``afb8e98`` with the changes named, and timed by the sign-off command with
``--only timing`` and an own ``--out`` on a copy of
``signoff/spb_top_1_1.toml`` whose file paths named the trial build. The
lane of every trial equals release 1.1's routed lane byte for byte (its
DEF and its three Liberty views have the same hashes). Flow figures are
the layout tool's own timing; hold cells are counted by ``make
top-hold-split``.

The reading
-----------

The top's SDC takes the register nearest the mean clock arrival as the
budget reference of its ports (``at_mean_arrival``), at the moment the SDC
is read. Sign-off reads it on the extracted layout, one corner a run. The
flow read it as it loaded each stage, before any wire was estimated.

On release 1.1's routed top of ``30c2062`` (sign-off +14.2 ps on
``rec4_data[66]``), sessions that loaded the layout in three ways chose:

================================================ ============================================ ===============
session                                          reference register (clock pin)               rec4_data[66]
================================================ ============================================ ===============
the flow's load (SS and FF, no wires)            ``gen_record[1]`` lane slice ``skid_part[0]``  +31.5 ps
clocks first, placement wires estimated, then    ``gen_record[7]`` lane slice ``skid_part[83]`` +21.0 ps
the SDC (SS and FF)
SS alone, sign-off's SS parasitics, then the SDC ``u_spec_merge`` ``skid_part[124]``            +14.1 ps
sign-off (its own run)                           ``gen_record[2]`` pin slice ``out_part[26]``   +14.2 ps
================================================ ============================================ ===============

The slack column of the first two rows is the flow's timing after the
routed layout was extracted with the updated rules; the third is that of
the session itself. In the SS session with sign-off's parasitics, the
flow's register arrives at its midpoint 611.8 ps, 15.2 ps before the mean
of 627.0 ps, while the others lie within 0.5 ps of it. The 6.8 ps left
between the second row and sign-off follow from the extraction: the
layout session's extraction for timing has no coupling capacitance.

runs/power-03 had put the gap at 47 ps and the routed flow reading at
+85.1 ps. Both came from a session whose extraction never reached its
timing, so it timed the routed top without wires (tools/README.rst);
power-03 carries a correction.

Trials
------

========================================== ========= ========= ========== ===========================
trial (each adds to the one above)          sign-off  sign-off  hold cells  worst setup path at SS
                                            SS setup  FF hold   (top)
========================================== ========= ========= ========== ===========================
kept top of power-03                        +14.2 ps  +5.5 ps   8,541      ``rec4_data[66]``
s8a: reference chosen on estimated wires    +17.1 ps  -2.2 ps   7,270      ``scan_in[1]``
s8b: routed repair to 50 ps setup, 5 ps     +17.0 ps  +4.6 ps   7,384      ``scan_in[1]``
hold (35 ps and -1 ps before)
s8c: as s8b, setup aim 70 ps                +17.0 ps  +4.6 ps   not counted ``scan_in[1]``
s8d: s8b, chains start and end near pins    +26.1 ps  +7.3 ps   8,735      ``rec7_valid``
========================================== ========= ========= ========== ===========================

s8a: with the reference read on wires, the global route stage's rule took
599 of 1,448 hold cells on record inputs short of setup out (1,034 of
3,661 before), and the tree stage's hold repair placed fewer on them. Hold
at FF then missed on 105 record-input endpoints by up to 2.2 ps; the flow
had read -1.4 ps on the platform's rules and its routed repair, whose hold
margin was -1 ps, mended nothing there.

s8b: the top's routed repair now takes its own hold margin, 5 ps, and aims
at 50 ps of setup. It kept one round (setup +33.1 ps, hold +5.7 ps by its
own reading) and undid the second for too little gain. Hold passes; setup
does not move, and s8c's 70 ps aim gave a different layout with the same
figures.

The worst path of s8b runs from ``scan_in[1]`` on the south edge, at the
foot of the spine, through five buffers over 415 um to the first flop of
chain 1 in lane 0's slice (260 ps of wire at SS), under the 300 ps input
budget that the SDC gives the scan ports; ``scan_in[3]`` is the same at
+21.0 ps. The flow read this path at +48.2 ps: its reference arrived 25 ps
earlier and its capture 20 ps earlier than sign-off's, and the wire 25 ps
faster without coupling. A chain took as its first element the member
nearest its pin, and no member of chain 1 stands near the foot.

s8d: with ``SCAN_ENDS_AT_PINS``, each chain first takes the top's own
element nearest its ``scan_in`` pin and the one nearest its ``scan_out``
pin, before the elements are shared out by distance. The long wire then
runs between two flops, timed over the whole period in the functional
mode. The clock domain's nearest own flops stand 150 um and more from
the foot, so the wire from the pin is shortened, not removed. The worst
paths at SS are now ``rec7_valid`` (+26.1 ps) and ``spec_ready``
(+34.8 ps). The top's hold cells rose by 1,351 to 8,735, in the functional
(2,787 to 3,502) and port (4,300 to 4,894) classes rather than on scan
hops (297 to 339): the new chains placed the top differently, and its tree
and repairs with it, as in runs/power-03. The top has 30,126 cells beside
macros, taps and fillers (28,518 in s8b).

The flow keeps s8d (``afb8e98``): ``TOP_BUDGETS_ON_WIRES=1``,
``SCAN_ENDS_AT_PINS=1``, ``TOP_ROUTED_SETUP_MARGIN_PS=50`` and
``TOP_ROUTED_HOLD_MARGIN_PS=5`` in release 1.1's settings. Release 1.0's
flow does not read them.

Sign-off
--------

``make lane-gds lane-views top-gds`` at ``afb8e98`` rebuilt the lane byte
for byte as before (the settings that it now also carries are the top's)
and the top byte for byte as trial s8d. ``signoff run
signoff/spb_top_1_1.toml --record`` on it, 02:39 to 03:27 UTC: 30 checks
passed, among them DRC on the drawn windows, LVS (metal traced to the
pins), IR (1.17% on VSS), levels (the lane's run says PASS), frozen
(ports, pins, order and outline against release 1.0's ECO'd top) and
goals, with setup +26.1 ps at SS on ``rec7_valid`` (goal +20.3 ps), hold
+7.3 ps at FF in both modes and 192.18 mW of block power on the sustained
workload (goal 232 mW). The verdict was SIGNOFF FAIL for one item only:
the pending row of the setup goal excused nothing, and the sign-off
command asks for its removal; ``signoff/pending`` no longer has it. The
run wrote its 15 figures to ``runs/signoff.csv``.

Own steps on this build, run one after the other beside the sign-off run:
``sim-scan-top`` (16 chains, BENCH PASS), ``top-check-floorplan``,
``check-vt`` (top SLVT 17.45%, no banned cell at either level),
``top-routed-check``, ``top-flat-timing`` (func SS +56.1 ps setup, FF
+8.0 ps hold between registers; shift SS +868.5 / +24.1 ps, FF +933.4 /
+8.0 ps), ``top-clock-report``, ``top-equivalence`` (EQUIVALENT),
``sim-reset``, ``top-views-check`` and ``top-views-check-bad``, and
``release-1.0-rebuild-check`` (12 hashes OK): all passed.

``make measure`` on the build (lane run of ``30c2062``, top run above):

======================================= ============== ==============
figure                                  power-03 top   this top
======================================= ============== ==============
hold cells, top / block                 8,541 / 19,269 8,735 / 19,463
top registers' insertion at SS, mean    592.0 ps       524.8 ps
top registers' insertion at FF, mean    not read here  334.3 ps
top's own cells' power                  10.87 mW       11.17 mW
placed cells, top / block               29,794 /       30,126 /
                                        300,330        300,662
======================================= ============== ==============

Open
----

- Hold-repair cells of the block: 19,463 against the target of 8,870
  (``signoff/pending``). The top took 7,270 in trial s8a and 8,735 once
  the chains were threaded anew; the tree and repairs of the top change
  with its placement, whose cause was not traced further.
- The flow reads the top's port paths some 7 to 30 ps better than
  sign-off: its extraction for timing has no coupling, and its reference
  register still differs from sign-off's. The margins of the routed repair
  stand in for that; no reading that equals sign-off's was built.

Picture
-------

``doc/images/spb_top_1_1_routed.png`` was scaled down from ``make
top-routed-picture`` on the build of ``afb8e98`` (``convert -resize 400x``
to 256 colors).
