Top 04: placement with the 32-column lane
=========================================

The lane moved from 16 to 32 multiplier columns after trial synthesis, and
its outline grew from 114.048 x 86.4 um to 139.536 x 86.4 um. The top flow
takes every size from the lane's LEF, so it was rerun unchanged on the new
views (``make top-place``, four threads).

The bounding box grew from 250.992 x 589.680 um to 301.968 x 589.680 um and
the L's area from 113,111 um2 to 135,738 um2. Lanes fill 73.8% of the L.
Channels stay at 10.8 um between stacked lanes and 11.664 um in the spine.

.. code-block:: text

   bounding box 301.968 x 589.680 um, L area 135738 um2
   lanes 96447 um2, own cells 3705 um2, utilization of the L 73.8%
   worst slack max 34.32
   tns max 0.00
   worst slack min 14.80

================================ =============== ================
figure                           16-column lane  32-column lane
================================ =============== ================
WNS at SS, placed (ps)           +58.9           +34.3
TNS (ps)                         0               0
hold at SS, ideal clocks (ps)    +15             +14.8
================================ =============== ================

The worst path is now ``scan_en`` into ``u_lane6``, whose view asks for
289.8 ps of setup on that pin, because the lane buffers ``scan_en`` to 6,458
scan flops inside it. The flow times ``scan_en`` as a live input in ``func``
so that shift paths get repaired. Sign-off holds it at 0 there, so the path
is not functional. The next ones are scan outputs against their 300 ps flow
budget (+39.3 ps on ``scan_out[5]``).

Not checked here: clock trees, routing, extraction and the functional paths
after a global route with the new lane. The lane's views come from a placed
lane with ideal clocks.
