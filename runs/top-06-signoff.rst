Top 06: M9 strap groups and the top's full sign-off
===================================================

The top's first full sign-off run (top-05) was stopped in DRC. This run
reads the windows that it had checked, changes the one fault among them,
rebuilds the top from its grid stage and runs the sign-off command in full.
The lane is the routed lane of lane-02, unchanged.

What the stopped run showed
---------------------------

The sign-off command checks DRC in windows, each a clip of the GDS in which
shapes that touch the window are kept whole. Reading the marker files of the
84 windows that the stopped run had finished, with each window's extent
taken from its clipped M3 to M6 shapes, gave:

- M9.W.5 in 49 windows, one marker a strap: the M9 straps were 8 um wide
  and the kit allows M9 no wider than 2 um. This was a fault of the grid.
- GCUT.AUX.1 (69), V0.AUX.1-2 (445), M4.W.5 (26), M5.W.5 (6), M2.A.1 (4),
  M2.S.2 (2), M2.S.6 (2) and M3.A.1 (1): every one lay within 0.3 um of its
  window's edge, where the clip cuts a gate, a via's landing or a wire. The
  lane's own window files held the same kinds of marker (GCUT.AUX.1 75,
  M4.W.5 24, M2.A.1 2 and others) while its final list, which the sign-off
  command judges, had none of them.

Change
------

Each bump column now has six M9 straps of 1.6 um at a pitch of 2.7 um
(gaps of 1.1 um, over the 1 um that the kit asks between wide M9 edges), in
place of one 8 um strap (``flow/top/config.tcl``, ``flow/top/4_grid.tcl``).
With one stripe command for each strap of a group, pdngen laid only every
other strap (3 of 6, with pitches of 2.7, 3.0 and 3.24 um alike); one command
a net, with the group's straps as a list of the same net, lays all six.
The bump sources are four points along each strap of a group, 1,296 VDD and
1,206 VSS points, written by the grid stage to ``signoff/spb_top.power.toml``.

The top was rebuilt from the grid stage to GDS (``make top-gds``) in about
six minutes; the router ran on eight threads, every other stage on four.
The flow's own timing after extraction moved by less than 1 ps against
top-05: SS setup +12.8 ps, SS hold +14.2 ps, FF setup +150.7 ps, FF hold
+5.4 ps. The router ended with 0 violations.

Sign-off
--------

A run without DRC (``--only``, six cores) first showed IR and levels
passing, with only their pending rows failing as stale. The rows for IR,
levels and DRC were removed and the full run followed
(``signoff run signoff/spb_top.toml -j 12 --record``, 56 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 588 s
   PASS  clocks       16 of 16 items passed, 1100 s
   PASS  ir           2 of 2 items passed, 1201 s
         note: static, with ideal supplies: VDD at the 1296 points of power.sources; VSS at the 1206 points of power.sources
   PASS  lvs          7 of 7 items passed, 1266 s
   PASS  routing      6 of 6 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 3388 s
         note: the deck ran on 366 of the die's 1829 windows; --seed draws others
         note: 333932 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, antenna, faults, record

Slack in ps, worst over each mode's paths:

====== ============ ============ ============ ============
corner func setup   func hold    shift setup  shift hold
====== ============ ============ ============ ============
SS     +6.9         +19.5        +176.3       +19.5
TT     +112.3       +10.7        +386.5       +10.7
FF     +148.2       +6.0         +506.4       +6.0
====== ============ ============ ============ ============

- Worst setup: ``rec7_data[91]`` into lane 7's pin slice
  (``gen_record[7].u_pin_slice...out_part[91]``) at SS. Worst hold:
  ``rec4_data[81]`` into lane 4's pin slice (``skid_part[81]``) at FF. Both
  are port paths on the record inputs' budgets.
- IR drop: VDD 1.736% (12.2 mV, over lane 6), VSS 1.785% (12.5 mV, over
  lane 7), against 2%.
- DRC: 0 violations in the 366 windows drawn (of 1,829); the others were not
  checked. The gds/wires and gds/cells items found the GDS and the database
  equal.
- Clocks: skew 30.5 ps, port skew 16.5 ps against 35.7 ps, clock slew
  30.8 ps against 60 ps, 0 of 5,441 clock pins over.
- Power 287.6 mW, of which 277.2 mW are the eight lanes at the 34.66 mW of
  their own run; coverage 99.47% of lines and 98.65% of branches.
- ``levels`` found the lane's run (lane-02) saying PASS on the same GDS and
  RTL, and gives 246,447 as its count of all levels' cells. Counted in the
  routed netlists without taps and fill, the lane has 37,417 cells and the
  top 30,794, 330,130 in all.
- ``runs/signoff.csv`` has the run's 15 figures for spb_top.

Own checks on this layout
-------------------------

``make top-routed-check top-flat-timing top-clock-report
top-check-floorplan sim-scan-top check-vt top-equivalence`` passed:

=========== ============ ============ ============ ==========================
flat run    setup (ps)   TNS (ps)     hold (ps)    with ports, hold (ps)
=========== ============ ============ ============ ==========================
func SS     +22.8        0            +23.4        -44.2
func FF     +143.8       0            +8.0         -34.2
shift SS    +853.8       0            +27.6        +7.2
shift FF    +928.0       0            +8.0         -13.6
=========== ============ ============ ============ ==========================

Port paths in flat timing are reported only, as in top-05: read flat, the
budget reference takes in the lanes' registers.

============ ======== ====================== =========== ======================
clock        corner   top registers (ps)     skew (ps)   lane pins (ps)
============ ======== ====================== =========== ======================
clk          SS       560.4 to 595.8         35.4        303.3 to 328.3
clk          FF       349.4 to 371.7         22.3        199.6 to 209.8
ring_clk     SS       366.8 to 381.2         14.5        291.6 to 301.8
ring_clk     FF       234.5 to 243.4         8.9         193.8 to 203.6
============ ======== ====================== =========== ======================

- Scan: 16 chains of 5,441 top flops and 64 lane chains, each of one clock;
  the shift simulation through all of them passed.
- The routed top netlist is equivalent to the RTL, with the lanes as black
  boxes and ``scan_en`` at 0.
- Vt (``check-vt``, both levels): the top has 4,519 SLVT cells, 14.67% of
  its cells, and 5,501 xp33 cells that the kit update bans (verification-01
  counted 5,145 on the top as routed then); the lane has no SLVT cell
  and 11,451 xp33 cells. Neither level has an SLVT flop, latch or clock
  gate.
- 11,535 cells are hold buffers (10,092 HB1xp67 to HB4xp67 and 1,443
  BUFx2), as in top-05.

Open
----

- Sign-off's DRC checks a random draw of windows. A second draw of the
  top's windows (``--only drc --seed 2``, 366 windows) also passed, with
  322,235 stock markers; windows that neither draw held were not checked.
  For the lane, six more draws (``--seed 2`` to ``7``, 36 windows each)
  passed, and by the windows' extents the seven draws hold 90 of its 126
  windows.
- The top keeps 6.9 ps of setup and 6.0 ps of hold on its record inputs, the
  smallest margins of either level.
- Hold buffers stay at about 11,500 at the top and 5,800 in the lane.
