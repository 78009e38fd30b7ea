Top 07: record port paths
=========================

The top signed off in top-06 with its smallest margins on the record inputs:
+6.9 ps of setup at SS (``rec7_data[91]`` into lane 7's pin slice) and
+6.0 ps of hold at FF (``rec4_data[81]`` into lane 4's pin slice). The kit
update adds 8% to the capacitance of M4 to M7, on which these buses run. This
run read the worst record paths of every lane on the routed top of top-06 and
tried changes to placement and repair up to global routing.

``make top-port-paths PORT_PATHS_DB=DATABASE`` times the database at SS and
at FF, each corner in a session of its own, from the SPEF beside it (the
global routes or the placement where there is none), with the functional
SDC and the budget reference that it chooses. For the worst paths of each
lane from ``rec<i>_valid`` and ``rec<i>_data`` and to ``rec<i>_ready`` it
gives the slack, the distance from the pin to the register, the wire by
layer, the cells with the hold buffers and their delay, the register's clock
arrival against the reference, and the data delay. It also gives where each
lane's two record slices stand. It stops on a database without a clock
tree, as seen on ``9_detail_place.odb``.

Paths on the routed top
-----------------------

Setup at SS, from ``14_finish.spef``. Clock is the register's clock arrival
less the reference register's, each midway between early and late. Hold
buffers are those that hold repair put in, with their delay on the path.

==== ============ ========= ============== ========= ================= ========= =========
lane pin slice    slack     port           distance  buffers (hold,    clock     data
     from pins                                       delay)
==== ============ ========= ============== ========= ================= ========= =========
0    3.5 um       +90.6 ps  rec0_data[125] 5.3 um    3 (2, 146 ps)     -6.0 ps   213.2 ps
1    3.5 um       +71.2 ps  rec1_valid     5.3 um    6 (5, 169 ps)     -6.0 ps   228.9 ps
2    3.7 um       +88.3 ps  rec2_data[54]  5.0 um    4 (3, 171 ps)     -3.6 ps   221.1 ps
3    83.3 um      +58.0 ps  rec3_valid     85.7 um   5 (4, 183 ps)     +0.9 ps   245.9 ps
4    109.8 um     +27.1 ps  rec4_data[17]  111.3 um  6 (4, 165 ps)     +3.0 ps   268.0 ps
5    5.8 um       +56.6 ps  rec5_data[102] 10.3 um   5 (3, 184 ps)     +0.5 ps   253.8 ps
6    109.0 um     +32.7 ps  rec6_valid     124.2 um  4 (1, 18 ps)      -82.2 ps  173.7 ps
7    161.9 um     +13.2 ps  rec7_data[91]  204.0 um  5 (2, 172 ps)     +12.0 ps  295.3 ps
==== ============ ========= ============== ========= ================= ========= =========

Hold at FF:

==== ========= ============== ========= ================= =========
lane slack     port           distance  buffers (hold,    clock
                                        delay)
==== ========= ============== ========= ================= =========
0    +18.7 ps  rec0_data[36]  2.9 um    3 (2, 61 ps)      -4.5 ps
1    +18.0 ps  rec1_data[2]   2.6 um    4 (3, 71 ps)      +5.2 ps
2    +15.6 ps  rec2_valid     7.2 um    4 (3, 54 ps)      +4.5 ps
3    +3.6 ps   rec3_data[42]  79.6 um   3 (2, 46 ps)      +3.9 ps
4    +0.6 ps   rec4_data[81]  113.1 um  3 (1, 28 ps)      +5.7 ps
5    +8.5 ps   rec5_data[10]  22.5 um   3 (2, 45 ps)      +6.2 ps
6    +16.7 ps  rec6_data[57]  108.0 um  3 (0)             -6.4 ps
7    +29.1 ps  rec7_data[20]  119.2 um  2 (1, 41 ps)      -4.6 ps
==== ========= ============== ========= ================= =========

The ready outputs keep at least 78.4 ps of setup at SS and 28.0 ps of hold
at FF. The worst setup path of lane 6 ends at the enable of the output register's clock gate,
whose clock pin is 82 ps ahead of the flops.

.. code-block:: text

   Budget reference: mean clk arrival 542.7 ps, reference register u_spec_slice.u_buffer.gen_group[1].skid_part[33]$_DFF_P_/CLK at 542.7 ps (early 504.5, late 580.9).
            slack port           register                       dist  buf hold   (ps)   clock   cost   data  wire by layer (um)
   setup     13.2 rec7_data[91]  u_pin_slice.out_part[91]      204.0    5    2  172.0    12.0   65.1  295.3  M2 2, M3 10, M4 1, M5 8, M6 11, M7 184
   slice       flops               bounding box (um)     centroid (um)  record pins (um)  gap (um)
   pin_slice     260   282.9    87.9   300.1   203.4    295.9    146.0    285.9    297.8     161.9
   lane_slice    260   283.1    71.4   300.1   150.5    297.0    107.3    285.9    297.8     201.6

These figures are the flow's timing of the flow's SPEF. Sign-off reads the
same two paths at +6.9 ps and +6.0 ps. The budget reference differs:
sign-off took a pin-slice register of lane 5 at SS and a register of the
merge tree at FF, and a session of one corner takes the register nearest
that corner's mean (at FF a lane-slice register of lane 7), which here reads
``rec4_data[81]`` at +0.6 ps.

Cause
-----

- The pin slices of lanes 3, 4, 6 and 7 stand 83 to 162 um from their pins,
  beside their lane slices. The whole bus to those lanes then lies within the
  285 ps input budget: ``rec7_data[91]`` crosses 184 um of M7 and three SLVT
  buffers. The pin slices of lanes 0, 1, 2 and 5 stand within 6 um of their
  pins, and those lanes keep 56 to 91 ps.
- Every record input needs about 64 ps of data delay at FF. The check takes
  the reference register early and the port register late, and with the 5%
  derates on clock paths that share only the root this costs 50 ps (sign-off
  on ``rec4_data[81]``: reference 335.3 ps early, register 385.0 ps late),
  plus 8 ps of uncertainty and about 6 ps of hold time. At SS the same
  arrivals cost 66 ps of setup (602.6 ps late against 536.3 ps early on
  ``rec7_data[91]``). Hold buffers give that delay on short paths at 2 to
  2.5 times the cost at SS.
- The tree stage pads the inputs for hold on the placement. On the long
  buses the setup buffers and detours of the global route later give the
  delay themselves, but the padding stays. ``rec7_data[91]`` carries two
  HB4xp67 (91 and 83 ps at SS) and ends with 69.3 ps (``skid_part``) and
  84.3 ps (``out_part``) of hold at FF.
- The port registers' clock arrivals lie within -6 to +12 ps of the
  reference at SS. They are not the cause, and skewing them would only move
  slack between setup and hold.

Changes tried
-------------

Each run started from the frozen databases in the build folder, on four
threads. The flow as it stands, run from ``5_scan_swap``, gave a
``12_global_route.odb`` equal byte for byte to the frozen one. Slack is the
flow's own worst over all paths, at the last stage reached.

===================================== ================ ======== ========= ======== =======
run                                   stage reached    SS setup TNS       SS hold  FF hold
===================================== ================ ======== ========= ======== =======
as frozen                             global route     +20.4    0         +7.2     +7.9
pin slice regions, every lane         tree repair      -164.5   -4,154.4  +9.2     -2.6
pin slice regions, lanes 3, 4, 6, 7   tree repair      -0.9     -1.2      +17.6    +5.9
pin slice regions, lanes 3, 4         global route     -76.5    -354.1    -53.6    -51.3
record hold repair on global routes   global route     +13.7    0         +21.6    +7.8
hold padding only where it misses     global route     +13.9    0         +6.5     +5.1
spare record hold buffers out, 5 ps   global route     +20.4    0         +7.0     +4.2
spare record hold buffers out, 10 ps  global route     +20.4    0         +7.2     +7.9
===================================== ================ ======== ========= ======== =======

- The regions hold each pin slice's flops and clock gates within the bounding
  box of its lane's record pins grown by 12 um and cut to the core. With
  every lane, the pin slices of lanes 5, 6 and 7 filled the 11 um band under
  the notch's horizontal edge, lane 5's lane slice went to the 5.6 um margin
  east of lane 5 and the channel below it, and the global route stopped with 2,022 nets to take
  through that margin against 652 tracks. With lanes 3, 4, 6 and 7 it
  stopped the same way (1,217 nets, 653 tracks), and lane 5's pin slice
  moved 66 um from its pins. At the tree stage the ready outputs, which then
  carry the wire from the lane reset register beside each lane, missed by 20
  to 32 ps. With lanes 3 and 4 the route finished, but the gated clock of
  lane 3's pin slice in the spine had a leaf buffer of 121 ps, and its
  flops' clock came 128 ps after the reference.
- Hold repair of the record inputs on the global routes, or padding only
  the ends that miss, left the record paths of lanes 4 and 7 with +1.2 to
  +13.5 ps of setup, against +30.6 and +27.2 ps as frozen.
- Taking out spare hold buffers (below) gave the only gain. With one hold
  margin of guard FF hold fell to 4.2 ps, with two it stayed at 7.9 ps.

Change
------

After the second setup repair on the global routes,
``flow/top/12_global_route.tcl`` takes out a hold buffer between a record
pin and its pin slice where the path through it has less than 60 ps of
setup and both corners keep 10 ps of hold without it, the slowest buffer
first. On the trial above it took out 214 of the 467 hold buffers on record
paths short of setup, and the flow's worst slacks stayed the same.

In the rebuilt top of Top 08 (with the lane of Lane 03, the chains threaded
after the tree and M7 closed to the global route along the lanes' record
pins) the step took out 633 of 1,077 such buffers. The same report on the
routed top, each corner in a session of its own:

==== ================ ============== ============== ============== ==============
lane worst port, SS   SS setup       SS setup       FF hold        FF hold
     after            top-06         Top 08         top-06         Top 08
==== ================ ============== ============== ============== ==============
0    rec0_valid       +90.6          +87.4          +18.7          +22.7
1    rec1_data[123]   +71.2          +94.2          +18.0          +24.1
2    rec2_data[24]    +88.3          +81.7          +15.6          +20.6
3    rec3_valid       +58.0          +40.9          +3.6           +25.4
4    rec4_data[36]    +27.1          +44.3          +0.6           +14.6
5    rec5_valid       +56.6          +59.8          +8.5           +22.5
6    rec6_data[10]    +32.7          +43.9          +16.7          +17.1
7    rec7_data[24]    +13.2          +17.3          +29.1          +27.9
==== ================ ============== ============== ============== ==============

Sign-off on Top 08 reads the worst record input at +16.8 ps of setup at SS
(``rec7_data[24]``) and no record input among its worst hold paths at FF
(+8.1 ps, a ring register). The worst lane-7 path still crosses 148 um of
mostly M7 and one HB4xp67 hold buffer (95 ps at SS), and its register's
clock comes 82 ps before the reference at SS once both derates are counted.

Kit update 01 measured the update's added capacitance on Top 08 too: the
worst record input keeps +8.6 ps of setup at SS with the updated
extraction, against -0.3 ps on top-06.

Open
----

- Lanes 3, 4, 6 and 7 keep their pin slices beside their lane slices, 75 to
  162 um from their pins. The specification places the record slices and
  buses in a strip of about 22 um at each lane's east end, but the die has
  the 11.7 um spine at the east ends of lanes 0 to 4 and 5.6 um east of
  lanes 5 to 7, and its bounding box is within 1 um2 of the area goal.
  Moving the pin slices to their pins needs a floorplan change, which the
  frozen outline does not allow.
- The removal is judged on global-route parasitics. Its 10 ps hold guard
  held at sign-off on Top 08, but it was seen to fall to 4.2 ps with a 5 ps
  guard.
- Each trial is a single draw.
