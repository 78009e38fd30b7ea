Top 05: clock tree, routing and GDS
===================================

The top was taken from its placed database through the clock tree, repair
after the tree, global and detailed route, fill and a GDS merge with the
routed lane. Stages 10 to 14 (``make top-final``, then ``make top-gds``)
time SS and FF together from the tree on. The router ran on eight threads,
every other stage on four. The figures below are from the lane's routed
views and netlist.

Clock tree
----------

Both clocks get a tree built at SS with LVT buffers, a slew aim of 45 ps at
the registers and a skew limit of 25 ps. The lanes' clock pins are sinks
whose insertion delay comes from the ``max_clock_tree_path`` arc of the
lane's view (245 to 277 ps at SS, 145 to 158 ps at FF), so the tree reaches
them that much before the top's own flops.

============ ======== ========================== ============ ============
clock        corner   top registers (ps)         skew (ps)    lane pins
============ ======== ========================== ============ ============
clk          SS       561 to 596, mean 581       34.6         303 to 328
clk          FF       349 to 372, mean 362       22.2         200 to 210
ring_clk     SS       366 to 381, mean 376       14.5         291 to 301
ring_clk     FF       234 to 243, mean 241       9.0          194 to 203
============ ======== ========================== ============ ============

The port registers stay close to the mean arrival that their budgets count
from (``make top-clock-report``, func at SS): records 14.6 ps, spectra
-19.7 ps and ring 5.1 ps from it, against limits of 35.7 ps and 500 ps.
In the shift mode the timer sees only the 121 clk registers that no clock
gate holds open, because a gate whose SE is held at 1 passes no edge there.

Faults met on the way
---------------------

- With the lane's placed views the lane's ``clk`` pin carried 236 fF, the
  whole of its unbuffered clock net, and the tree left 277 ps of slew there.
  The routed views give 5.6 fF and the fault went away with them.
- After the tree the flow's own ``scan_en`` timing gave -245 ps of hold at
  the ring_clk flops' SE pins and 3,800 hold buffers, because its ring_clk
  input delay had no reference pin. Its setup into the lanes' ``scan_en``
  pins (290 ps of setup in the view) also missed by 23 ps. From the tree on
  ``scan_en`` takes each clock's mean arrival and its setup is cut. It is
  static while the clocks run and both sign-off modes hold it.
- Electrical repair on the global routes buffered every net over a lane
  for a sharper edge (8,276 nets, 9,766 buffers) and the incremental route
  then stopped with an overflow of 655 (GRT-0232). The repair is done on
  the placement only, and setup repair on the global routes keeps the hold
  buffers.
- The router found no access point on the 130 M4 pins of each lane mirrored
  north to south (DRT-0073, 390 pins). The lane is a whole number of M4
  tracks high, so mirroring puts its pins half a track off the top's.
  Mirrored lanes now stand 24 nm lower, and the channels keep their widths
  to within that.
- With the lane's views of its later routes, sign-off's timing at the top
  failed setup by 54 ps on ``u_reset_sync.lane_rst_n[4]`` into
  ``u_lane4/rst_n`` (three lanes missed, 104 ps in all). The lane asks about
  220 ps of setup at ``rst_n``, and the tree clocks the lane's pins some
  270 ps before the top's registers to balance the tree inside it, so the
  220 ps of wire from the hub left nothing. Each lane's reset register and
  the buffers behind it now move beside the lane's ``rst_n`` pin before the
  tree is built, and those paths keep 90 to 120 ps.
- The flow's own reports after repair missed that failure, while a fresh
  session on the same database showed it. Each stage's database was checked
  in a fresh session from then on.
- The incremental route after repair on the global routes took the record
  buses round the new cells and cost 38 ps on ``rec7_data`` into lane 7's
  pin slice (-44.4 ps after detailed routing). Setup is now repaired a
  second time on the routes as they stand, aiming 15 ps above zero.
- Sign-off then failed hold by 4.4 ps at FF on ``rec4_data[119]`` into
  lane 4's pin slice, where the flow had read +2.4 ps. Hold on the global
  routes is now repaired with the same 5 ps margin as after the tree.
- Filler placement needs fillers of each threshold voltage present
  (DPL-0050 for SLVT).
- The GDS merge failed on the lane's SRAM, which has no layout in the kit.
  It is allowed to stay empty, as in the lane's own GDS, and the merge still
  fails on any other empty or unplaced cell.
- Sign-off's LVS found the three mirrored lanes out of place in the GDS.
  The lane's LEF had been given to the DEF reader by a relative path, which
  it looks for in the DEF's folder. It skipped the file with a warning and
  placed the lanes as cells of no size, so mirroring moved them by their
  height. Every LEF is now given with its full path, and the merge fails on
  a relative or missing one (seen on a relative path).

Results
-------

Slack is the worst over both modes' paths in the flow's own timing, which
keeps ``scan_en`` free, with the lane's last views.

=================== ======== ======== ======== ======== ======== ===========
stage               SS setup TNS      SS hold  FF setup FF hold  cells
=================== ======== ======== ======== ======== ======== ===========
placed, ideal       +67.5    0        +15.1    n/a      n/a      13,241
tree, repaired      +4.4     0        +18.8    +143.6   +5.8     n/a
global route        +20.4    0        +7.2     +153.3   +7.9     n/a
routed, extracted   +13.2    0        +14.3    +150.8   +5.4     30,794
=================== ======== ======== ======== ======== ======== ===========

Cell counts leave out taps and fillers. Of the 30,794 cells, 11,458 are hold
buffers, most of them on scan paths between the record slices' flops, where
the tree's depth and the 5% derates leave little hold margin at FF; 4,519
cells are SLVT, all of them combinational. The first global route ends with
two tracks short on two M4 gcell edges in the spine beside the hub, which the
router cleared.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4             1368562        130618            9.54%             1 /  0 /  2
   Total          9723588        834593            8.58%             1 /  0 /  2
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 460612 um.
   Total wire length on LAYER M7 = 113046 um.

Flat timing
-----------

``make top-flat-timing`` reads the top's and the lane's routed netlists and
parasitics (``read_spef -path`` for each lane) with the top's SDC and the
lane's crossing bounds and SRAM derate. Paths between registers decide.
Port paths are only reported, because read flat the SDC's budget reference
takes in the lanes' registers and moves some 200 ps earlier, which sign-off
at the top does not do.

=========== ============ ============ ============ ==========================
run         setup (ps)   TNS (ps)     hold (ps)    with ports, hold (ps)
=========== ============ ============ ============ ==========================
func SS     +24.0        0            +23.4        -44.6
func FF     +144.5       0            +8.0         -34.5
shift SS    +853.8       0            +27.6        +10.4
shift FF    +928.0       0            +8.0         -13.5
=========== ============ ============ ============ ==========================

Before the lane resets moved, flat timing showed the same miss as sign-off
(-45.1 ps at SS into ``u_lane4/u_acc.sweep_running``). On the lane's routes
of that time it also showed -35.2 ps of hold at FF on every lane's SRAM
write data (``u_acc.update_data`` into ``wd_in``), which the lane's later
routes no longer have. ``make top-flat-timing-bad`` sees the check fail on a
400 ps clock (-290.2 ps). In shift the worst register paths are the bounds
on the lane's crossings between the clocks.

Sign-off
--------

The full run (``signoff run signoff/spb_top.toml``, eight cores) on this
layout passed timing at every corner and mode, clocks, electrical, LVS,
routing, grid, power, crossings and the bench. It was stopped in DRC at the
end of the session, with 84 of 366 windows checked in 35 minutes, so DRC,
levels, goals and the record were not judged. The windows checked show
markers beyond the stock set: M9.W.5 in 49 windows (49 markers), GCUT.AUX.1
(68), V0.AUX.1-2 (445 in three windows), M4.W.5 (26), M5.W.5 (6) and a few on
M2 and M3. Where they lie has not been looked at.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 656 s
   PASS  lvs          7 of 7 items passed, 1344 s
   PASS  routing      6 of 6 items passed, 1838 s
   FAIL  equiv        5 of 6 items passed, 166 s
         fail macros: 64 of 1400 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], ...
   ERROR ir           1 of 2 items passed, 974 s
         error drop/VSS: power.sources: ['M9', 187.0, 296.0] lies on no wire of VSS

========== ============ ============
corner     setup (ps)   hold (ps)
========== ============ ============
SS         +11.6        +23.1
TT         +112.3       +10.4
FF         +146.7       +4.3
========== ============ ============

- The lanes' scan inputs differ from the RTL and the synthesized netlist,
  which tie them off, because the stitch threads them into the top's chains.
  They are now held at 0 with ``scan_en`` under ``[[inserted]]``, and a
  run of ``equiv`` and ``rtl`` alone then passed (6 of 6 items each).
- Nine VSS source points beside the notch lay past the end of their M9
  strap, which stops 3 um short of the notch's edge. The grid stage now
  drops every point that lies on no strap of its net (603 VSS and 648 VDD
  points remain). The layout rebuilt with it is the same DEF byte for byte.
