Top 01: the L as a polygon die
==============================

The top is an L, and the die was meant to be that L rather than its bounding
box with the notch blocked. The placer accepts a polygon for
``initialize_floorplan -die_area`` and ``-core_area`` and cuts its rows to
it, and OpenROAD reads the resulting ``DIEAREA`` of six points back from
DEF, so the picture, the sign-off checks and the floorplan check all see the
same L. Straps given ``-extend_to_boundary`` stop at the notch, and the pin
placer leaves the notch's edges out.

The record pins stand on the notch's two inner edges. On a small test block
with one pin on each inner edge, a pin that touched the edge left router
markers that no wire can mend, because the router counts the notch as an
obstruction:

.. code-block:: text

   [WARNING DRT-9950] 2 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: a). No wire mends them.
   Violations left: 2 Cut Short on V5, 2 Outside Die on M5, 2 Short on M5,
   1 Lef58SpacingEndOfLine on M4, 1 RightWayOnGridOnly on M4, ...

Each notch pin was moved 0.1 um inside the die and onto a track of its layer.

=========================================== ==================
pin on the notch's edge                     router markers
=========================================== ==================
touching the edge, off track                11
0.1 um inside, off track                    2
0.1 um inside, on a track                   0
=========================================== ==================

The full top then placed on the polygon die, and the early sign-off run
judged its taps on every cell (``placement`` passed). Routing, DRC and LVS of
the polygon die have not been run yet, so whether the GDS merge and the decks
take the L as it is stays open.
