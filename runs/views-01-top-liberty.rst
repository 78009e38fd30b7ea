Views 01: the top's Liberty views against flat timing
=====================================================

The top's timing views (``spb_top_ss.lib``, ``spb_top_tt.lib``,
``spb_top_ff.lib``) are written by the layout tool's ``write_timing_model``
from the routed top, with each lane by its own view. Until this run they
had not been timed against the flat design. ``make
top-views-check`` ran on the ECO'd views of release-1.0
(``build-release/handoff/eco``, with ``VIEWS_DIR`` pointing there), at SS,
TT and FF, with 4 threads and one corner a session in ``sta``.

Method
------

Each view is read by the timer as the one instance of a harness whose
ports are taken from the view, and the flat side is the routed top with
the eight lanes read from ``spb_lane.v`` and its parasitics by ``read_spef
-path``. Both sides take the hand-off's SDC without the driving cell, the
scan enable free and propagated clocks, which is how the view was written.
At TT the view was written with the TT LVT and SLVT cell libraries, the
lane's TT view and the one extraction that every corner shares, so the
flat side at TT reads the TT cell libraries and the same parasitics.
Uncertainty and the reset ports' 1,000 ps bound are dropped on both sides.
Input and output delays are zero against one clock at a time, with the
crossings to the other clock cut.

Reading the view in the timer, rather than parsing its tables, matters in
two places:

- The view gives each output two ``rising_edge`` groups, the early times
  in the one with an ``sdf_cond``. The timer takes the larger at setup
  analysis and the smaller at hold analysis, as a chip timer will.
- The view's delay arcs are nominal, while its setup and hold values
  include the 5% derate. On a small probe design the view's output delays
  were the flat delays divided by 1.05 and 0.95, and its setup and hold
  values matched the derated flat checks to 0.01 ps. The timer applies the
  SDC's derate to the delay arcs and not to the checks, so both sides
  compare as the chip will time them.

Results
-------

All 1,399 ports are on both sides. Each corner has 5,128 arcs on both
sides and none on one side only, with no arc from an input to an output.
The 115 tied outputs (``spec_data[255:141]``) have no arc on either side.
The worst difference (view less design) at each corner:

======== ========= ============== ============== ==============
clock    check     SS (ps)        TT (ps)        FF (ps)
======== ========= ============== ============== ==============
clk      setup     -4.95          -3.71          -2.70
clk      hold      +5.21          +3.76          +2.88
clk      max       +7.69          +5.12          +4.05
clk      min       +5.40          +3.88          +2.73
ring_clk setup     +2.08          +1.07          +0.91
ring_clk hold      -1.60          -0.70          -0.63
ring_clk max       +1.30          +0.68          +0.61
ring_clk min       -0.42          -0.20          -0.17
======== ========= ============== ============== ==============

.. code-block:: text

   clock     check          arcs  worst difference   design     view  allowed  port
   clk       max             328             +7.69   747.48   755.17    12.47  scan_out[8]
   PASS views spb_top ss: 0 faults in 5128 arcs and 1399 ports
   PASS views spb_top tt: 0 faults in 5128 arcs and 1399 ports
   PASS views spb_top ff: 0 faults in 5128 arcs and 1399 ports

Every worst case at ``clk`` is on ``scan_in[8]`` or ``scan_out[8]``. The
scan chains that start or end in a lane (``scan_out[5]`` and ``[7]`` to
``[11]``, ``scan_in[7]`` and ``[8]``) are timed in the view through the
lane's own view, and there the view is 3 to 8 ps late at SS on both the
latest and the earliest output time. The functional ports, whose paths
stay in the top, agree far closer:

=================================== ========= ========= =========
ports                               SS (ps)   TT (ps)   FF (ps)
=================================== ========= ========= =========
record inputs, setup and hold       1.37      1.65      0.61
``rec*_ready``, ``spec_*`` outputs  1.32      0.76      0.71
ring inputs and outputs             1.14      0.44      0.61
``rst_n``, ``ring_rst_n``, setup    0.18      0.14      0.10
``scan_en``                         0.48      0.36      0.54
=================================== ========= ========= =========

Tolerance
---------

The proposed tolerance is 5 ps plus 1% of the flat figure. The view holds each arc at
clock and data slews from 0 to 319 ps and at four loads, written to
0.01 ps, and the timer interpolates between those points. The SDC's 5 fF
lies between the points at 2.88 and 11.52 fF, and the ports whose paths
stay in the top differ by at most 1.65 ps at any corner, so 5 ps covers
the interpolation with room for the chip's own slews. A path that enters a
lane is timed through the lane's view, whose error grows with the path's
delay (7.69 ps on 747 ps at SS). The 1% covers that. The largest share of
the allowance used was 62% (``scan_out[8]`` at SS, 7.69 of 12.47 ps). A
view whose delays carried the derate twice would be 5% off, 16 ps or more
on every output, beyond the allowance at every corner, and the 50 ps fault
below is caught with six times the allowance.

Faulty views
------------

``make top-views-check-bad`` wrote two copies of the SS view
(``tests/cases/views_faulty.py``) and timed them against the same flat
report. Both failed, as they must:

.. code-block:: text

   rec3_data[17] clk setup rise: view -220.30, design -270.17, difference +49.87 ps beyond 7.70 ps
   FAIL views spb_top ss shifted: 2 faults in 5128 arcs and 1399 ports
   spec_valid clk max rise: 719.93 ps in the design, no arc in the view
   FAIL views spb_top ss dropped: 4 faults in 5124 arcs and 1399 ports

Run time
--------

A flat session took 3 min 47 s at SS alone, and ``make top-views-check``
with the SS flat session and all three comparisons took 5 min 10 s. Each
view session takes a few seconds.

Not checked
-----------

- The ``clk`` and ``ring_clk`` pins' own arcs in the view: minimum period,
  minimum pulse width and the clock tree delays (``min_clock_tree_path``,
  ``max_clock_tree_path``).
- Pin capacitances, ``max_transition`` and ``max_capacitance`` of the
  view.
- The view at slews other than zero: both sides have ideal port slews, so
  only the tables' zero-slew entries were read, and the load axis alone
  was interpolated.
- The shift mode, which has no view, and the frozen views.
- Paths to or from an SRAM, which rest on its typical-only view at every
  corner (integration notes, Estimates).
