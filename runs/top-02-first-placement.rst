Top 02: first placement with the lane's views
=============================================

The first full placement used the lane's first views (a 114.048 x 86.4 um
outline and its SS Liberty) and the top's first RTL, 13,244 cells of which
5,441 are flops. It placed in about 25 s, but missed the clock with the
platform's wire estimate:

.. code-block:: text

   worst slack max -80.01
        1.1   27.6   81.0   81.0 ^ u_lane0/spec_valid (spb_lane)
        5.8   25.4   28.8  367.9 ^ rebuffer10887/Y (BUFx3_ASAP7_75t_SL)   10th buffer
        2.4   53.0   25.7  393.6 v _18054_/Y (OAI21xp5_ASAP7_75t_SL)
       15.2  246.2  111.6  608.1 ^ rebuffer9349/Y (HB1xp67_ASAP7_75t_SL)
       14.4   97.8  102.1  710.2 ^ rebuffer9350/Y (BUFx2_ASAP7_75t_L)
             110.6   19.2  729.4 ^ u_spec_merge.gen_group[0].u_stage.select[0]$_DFF_P_/D
                            -80.0   slack (VIOLATED)

The path is the known risk of spectra converging on the hub: lane 0 sits at
the north tip, and its ``spec_valid`` crosses lanes 1 and 2 before the 4:1
grant. The placement estimate priced that wire at the platform's average of
M2 and M3, but the top can only cross a lane on M7, whose resistance is 40% of
that average. The placement estimate was made to take M7 for vertical and M4
for horizontal wires, and the result checked with a trial global route, which
assigns real layers.

======================================= ============ ==========
estimate                                 WNS (ps)     TNS (ps)
======================================= ============ ==========
platform average (M2, M3)                -80.0        -150.7
M4 and M7, placement                     +73.2        0
M4 and M7, then a trial global route     +34.2        0
final grid, placement                    +58.9        0
final grid, then a trial global route    +27.5        0
======================================= ============ ==========

The worst functional paths after the change are again spectra and their
ready: lane 4's ``spec_data`` into the 4:1 stage of lanes 4 to 7 (+65.2 ps
placed, +31.3 ps routed globally) and that stage's ready back to lane 0
(+92.7 ps placed). The record buses to the tip lanes keep over 400 ps.
No RTL change is needed at this stage; a spectrum register slice in front of
the far lanes is the remedy if the clock tree takes the margin.

A bring-up run with stand-in lane views showed a fault of the first scan
stitch: growing each chain from its ``scan_in`` pin alone ended chains next to
lane 0, 580 um from ``scan_out`` at the foot of the spine, and ``scan_out[1]``
missed its 300 ps budget by 100.5 ps. Each chain now grows from both of its
pins at once and meets itself far away, and every scan output meets its
budget (worst +58.9 ps).

Not checked here: clock tree, hold with real clocks, routing and extraction.
The lane's views come from a placed lane with ideal clocks, so lane arcs and
top paths will move once both levels have trees.
