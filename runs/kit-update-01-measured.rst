Kit update 01: the update measured on the frozen design
=======================================================

The kit update was derived by script from the installed kit and its added
capacitance was timed on the routed lane of lane-02 and the routed top of
top-06. Both databases were only read, so every banned instance is still in
place and no layout changed. The run was
``make kit-update kit-update-measure KIT_FROZEN=DIR``, where DIR holds a copy
of both routed levels and the outputs of their sign-off runs.

Derived update
--------------

``scripts/kit_update.py`` reads all 106 Liberty files of the platform, its
``setRC.tcl``, its extraction rules and the technology LEF, and writes the
following under ``build/kit_update/``:

- ``banned_cells.txt``: 162 cells, the 30 xp33 cells of each of the four Vt
  flavors (LVT, RVT, SLVT and SRAM) and the 42 SLVT flops, latches and
  clock gates.
- ``xp33_functions.csv``: for each xp33 function, the allowed cells of the
  same truth table and pins with a stronger drive, their width, their input
  capacitance, and the allowed cells of the inverted function.
- ``layer_rc.tcl``: the platform's layer values with capacitance x1.12 on
  M1 to M3 and x1.08 on M4 to M7. The two wire estimates take x1.0932, the
  capacitance-weighted mean of the layers' factors.
- ``rcx_patterns.rules``: the platform's rules with both capacitance columns
  of every coupling, fringe and diagonal table scaled by its metal's factor.

The script found what the specification says: 30 xp33 cells per flavor, 12
functions with a stronger drive and 18 without. It reads the rules line by
line and stops on a line it does not know, a table whose length differs
from its count, or a layer count other than the LEF's. ``make
kit-update-bad`` feeds it three such copies of the kit's rules and sees
each one refused:

.. code-block:: text

   refused layer_count: ... LayerCount 11, but .../asap7_tech_1x_201209.lef has 10 routing layers
   refused unknown_line: ... line not understood: Metal 1 SIDEWALL 0
   refused short_table: ... 1 rows fewer than the DIST count

The written rules are read back, and every capacitance must be the kit's
times its layer's factor while spacing and resistance stay equal. 3,050
entries were scaled, 185 on M1 to 562 on M6.

Extraction
----------

Each level was extracted with the kit's rules and with the updated ones in
two ways. OpenRCX on the DEF, with the vias at the platform's resistances,
is what sign-off runs, and it gave back sign-off's own totals exactly
(23.412 pF in the lane, 71.628 pF at the top). The layout tool's extraction
of the same databases with the same rules gives 25.796 pF and 75.304 pF,
10.2% and 5.1% more, and is shown because the ECO will repair against it.

The parasitics check groups the nets by the factors of the layers that
their wires use. With the updated rules the nets on M1 to M3 alone must grow
by exactly 12%, the others by 8 to 12%, and no resistance may change. All
four extractions passed. Fed the kit's extraction as its own update, the
check fails (``make kit-update-spef-bad``).

======== ========================= ======== =========== ===========
level    nets                      count    OpenRCX     layout tool
======== ========================= ======== =========== ===========
lane     on M1 to M3 alone         32,917   x1.1200     x1.1200
lane     also on M4 to M6          8,513    x1.0939     x1.0943
lane     all                       41,430   x1.0994     x1.1002
top      on M1 to M3 alone         20,725   x1.1201     x1.1200
top      also on M4 to M7          12,595   x1.0892     x1.0894
top      all                       33,320   x1.0915     x1.0919
======== ========================= ======== =========== ===========

Agreement with sign-off
-----------------------

Every level, mode and corner was timed in a session of its own, with
propagated clocks and the SDC's 5% derates (10% on the SRAM). With the kit's
rules and OpenRCX, the figures agree with sign-off's to within 1.6 ps:

========= ====== ========== ========== ========= ===========
level     mode   check      sign-off   measured  layout tool
========= ====== ========== ========== ========= ===========
lane      func   setup SS   +44.8      +44.7     +40.8
lane      func   hold FF    +9.4       +9.4      +9.7
lane      shift  setup SS   +194.0     +193.8    +173.6
lane      shift  hold FF    +9.4       +9.4      +9.7
top       func   setup SS   +6.9       +6.9      +13.2
top       func   hold FF    +6.0       +4.4      +0.6
top       shift  setup SS   +176.3     +176.2    +191.5
top       shift  hold FF    +6.0       +4.4      +0.6
========= ====== ========== ========== ========= ===========

The 1.6 ps at the top is in the port budgets. The SDC counts them from the
register nearest the mean clock arrival, and that choice depends on the
session. Sign-off took ``u_spec_merge.gen_group[0].u_stage.turn[0]`` and
this run ``gen_record[7].u_lane_slice...out_part[109]``, which the clock
reaches 1.6 ps earlier at FF. The FF setup figures of paths that end at an
output port differ more. On the lane's ``rst_n`` to ``rec_ready`` path both
budgets count from one register, and the layout tool's timer keeps the
19.3 ps between that register's late and early clock arrival (+117.0 ps).
Sign-off's +136.4 ps is higher by that much. Such paths have over 100 ps at
FF and decide nothing here.

Before and after
----------------

Worst slack in ps with OpenRCX. Each level alone counts every path, as
sign-off does. Read flat (both netlists, one SPEF for each lane copy), only
paths between registers count.

=============== ====== ====== =========== =========== =========== ===========
level           mode   corner setup, kit  updated     hold, kit   updated
=============== ====== ====== =========== =========== =========== ===========
lane            func   SS     +44.7       +42.3       +23.3       +24.6
lane            func   FF     +117.0      +117.4      +9.4        +9.6
lane            shift  SS     +193.8      +168.6      +23.3       +24.6
lane            shift  FF     +563.8      +552.1      +9.4        +9.6
top alone       func   SS     +6.9        -0.3        +19.5       +20.4
top alone       func   FF     +131.0      +121.6      +4.4        +5.0
top alone       shift  SS     +176.2      +147.0      +19.5       +20.4
top alone       shift  FF     +504.8      +487.6      +4.4        +5.0
top flat        func   SS     +44.7       +42.3       +23.1       +22.5
top flat        func   FF     +327.0      +316.3      +7.9        +7.7
top flat        shift  SS     +193.8      +168.6      +23.1       +22.5
top flat        shift  FF     +563.8      +552.1      +7.9        +7.7
=============== ====== ====== =========== =========== =========== ===========

With the layout tool's extraction the lane goes from +40.8 to +37.9 ps
(func SS) and the top alone from +13.2 to +6.3 ps, and no path fails.

- The lane's worst path is still the operand fan-out
  (``u_array.operand[378]`` to ``u_array.partial_high[29][16]``) and loses
  2.4 ps, far less than the 25 ps that the timing plan reserved. Its shift
  figure is the 1 ns bound on the ring bridge's crossing
  (``u_bridge.holding_address[4]`` to ``u_bridge.core_data``), which loses
  25 ps of its 194 ps.
- Hold moves by 1.3 ps at most. Each level alone gains a little, and read
  flat the lane's paths lose up to 0.6 ps.
- No limit of slew, capacitance or fanout is broken. The top's smallest slew
  margin at SS falls from 40.1 to 18.3 ps, the lane's from 112.4 to
  105.7 ps.

Failing paths
-------------

One path fails after the update, at the top alone in the functional mode
at SS:

.. code-block:: text

   kit top func SS, updated rules, rcx extraction: setup -0.3 ps, hold 20.4 ps; all paths: setup -0.3 ps,
   TNS -0.3 ps, 1 failing endpoints, hold 20.4 ps, 0 failing endpoints
   setup  -0.3  record_port  rec7_data[91] -> gen_record[7].u_pin_slice.u_buffer.gen_group[0].out_part[91]$_DFF_P_/D

==================== ============ ======= ============ =======================
class                level        paths   worst (ps)   xp33 instances on them
==================== ============ ======= ============ =======================
record port          top alone    1       -0.3         0
register to register lane, flat   0       n/a          0
SRAM                 lane, flat   0       n/a          0
port                 lane, top    0       n/a          0
scan                 lane, top    0       n/a          0
merge tree           top, flat    0       n/a          0
lane boundary        top, flat    0       n/a          0
==================== ============ ======= ============ =======================

It is the path that already had the top's smallest margin at sign-off
(+6.9 ps), and it loses 7.2 ps. No xp33 instance lies on it, so no banned
instance is on a failing path.

Banned instances
----------------

================================ ======== ======
instances                        lane     top
================================ ======== ======
stronger drive, same width       7,347    5,411
stronger drive, wider            3,881    80
xp33 only, to be rebuilt         223      10
all                              11,451   5,501
================================ ======== ======

The largest groups in the lane are ``NOR2xp33`` (3,644, to ``NOR2xp67``,
0.108 um wider), ``INVxp33`` (2,156), ``OAI22xp33`` (1,997) and
``OAI21xp33`` (1,713). At the top, ``INVxp33`` (2,912) and ``OAI22xp33``
(2,464) are nearly all of them. Swapped to the next drive, the instances would
add 6.27 pF of input capacitance in the lane and 1.99 pF at the top (SS
Liberty). In the lane that is 2.7 times the 2.33 pF of wire capacitance that
the update adds.

Project's flat timing
---------------------

``scripts/flat_timing.tcl`` was also run unchanged in ``sta`` on both
OpenRCX extractions (four runs at a time, 280 to 560 s each). It passed every
run with the kit's rules and failed the functional mode at SS with the
updated ones:

.. code-block:: text

   kit      PASS flat func SS, between registers: setup WNS 1.9 ps, TNS 0.0 ps, hold WNS 23.1 ps
   updated  FAIL flat func SS, between registers: setup WNS -7.9 ps, TNS -16.8 ps, hold WNS 22.5 ps

The failing paths end at the ports ``scan_out[1]``, ``scan_out[0]`` and
``scan_out[3]``, not at registers. The script's filter, which should leave
out port paths, keeps them, because ``get_cells -of_objects`` finds a cell
for a top-level port. The +22.8 ps of top-06 was also ``scan_out[1]``. The
filter was not changed in this run; it was fixed afterwards, and the second
measurement below uses the fixed script.

The frozen design of Lane 03 and Top 08
---------------------------------------

The freeze then moved to the layouts of Lane 03 and Top 08, and the same
measurement ran again on them, ``make kit-update kit-update-measure
KIT_FROZEN=DIR`` with DIR holding those routed levels and their sign-off
outputs. Worst slack over all paths, OpenRCX on the DEF, each level alone
(ps):

======== ====== ====== ========== ========== ========= =========
level    mode   corner setup kit  updated    hold kit  updated
======== ====== ====== ========== ========== ========= =========
lane     func   SS     +41.4      +36.2      +23.1     +25.4
lane     func   FF     +122.3     +120.7     +7.5      +8.8
lane     shift  SS     +158.5     +138.3     +23.1     +25.4
lane     shift  FF     +561.4     +552.0     +7.5      +8.8
top      func   SS     +16.9      +8.6       +25.0     +25.3
top      func   FF     +135.2     +126.9     +8.1      +8.2
top      shift  SS     +263.5     +237.6     +25.0     +25.3
top      shift  FF     +554.9     +539.3     +8.1      +8.2
======== ====== ====== ========== ========== ========= =========

No path fails and no slew, capacitance or fanout limit is broken with the
updated rules at either level. The top's worst record input keeps +8.6 ps
at SS, against -0.3 ps on top-06. The top's figures with the kit's rules
equal sign-off's (+16.8 ps and +8.1 ps in Top 08); the lane's setup reads
+41.4 ps against sign-off's +46.4 ps, and that 5 ps difference was not
traced in this run.

The project's flat timing (with the fixed filter) on both OpenRCX
extractions passes every mode and corner. Between registers in the
functional mode the worst setup at SS falls from +29.0 to +12.6 ps, since
the lanes' and the top's wires grow together, and hold at FF stays at +8.1
and +8.2 ps.

Not checked
-----------

- The TT corner was not timed.
- The top alone uses the frozen lane's Liberty views, made with the kit's
  rules, so its updated figures hold the top's wires alone. The lane's own
  change shows in the flat figures.
- No cell was swapped, so the timing of the swaps, their added input
  capacitance and any placement they need are estimates of the ECO plan,
  not measurements.
- The sign-off command was not run on the updated extraction. Its limits
  other than slack, slew, capacitance and fanout (IR drop and DRC among them)
  do not depend on wire capacitance.
- The layout tool's extraction was not run through the project's flat
  timing.
