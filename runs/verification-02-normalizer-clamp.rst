Verification 02: the normalizer's upper clamp removed
=====================================================

Verification 01 (Coverage) left two points of the lane uncovered at 32
columns. One of them was the upper clamp in ``unfold_norm``, which replaced
a shifted sum of exactly 65535 by 65535. A record's unfolded sum is at most
8 x 512 x 4095 = 16,773,120 in magnitude, so the rounded value is at most
65,520 and the clamp can never act. Its logic served no function, and the
coverage report gave the reason to remove it rather than exclude it.

Change
------

- ``rtl/unfold_norm.sv`` keeps the rounding and replaces a negative result
  by zero. The branch for a sum of all ones is gone.
- The reference model (``tb/spb_model.sv``) no longer clamps either. It
  stops the bench with an error if a normalized value ever exceeds 65535,
  so a wrong bound in the specification would show as a failing test.
- The specification (Arithmetic) and the interface (Arithmetic) state the
  bound of 65,520 and drop the clamp.

This is the only RTL change since the freeze. The README moves the freeze
to the commit that made it.

Results
-------

Both benches passed on the new RTL (``make sim-lane sim-top``): eleven lane
tests and ten top tests, 500 records per 1,000 cycles in the lane and 4,000
and 1,000 (draining) at the top. The lane's synthesis gave 29,424 cells
(29,177 before). The routed lane netlist is equivalent to the new RTL
(``make lane-equivalence``), and so is the routed top
(``make top-equivalence``).

The lane's full sign-off run (Lane 03) read its coverage from the same
benches:

========= ================== ================== ==========================
level     lines              branches           run
========= ================== ================== ==========================
spb_lane  99.35% (306/308)   98.36% (120/122)   lane-02, before
spb_lane  100% (308/308)     99.17% (120/121)   lane-03, after
========= ================== ================== ==========================

The one uncovered branch is the
implicit ``else`` in ``unfold_array`` (a row without a product in a phase),
which cannot occur at 32 columns and stays counted, as Verification 01
explains. The top's figures are in Top 08.

Not checked
-----------

The clamp removal was not timed on its own. Its effect on the lane's
timing and area is inside the rebuild of Lane 03, together with the scan
chains threaded after the clock tree.
